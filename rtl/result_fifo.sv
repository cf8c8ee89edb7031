module result_fifo
  import smj_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   issue,
  input  logic                   in_valid,
  input  logic [TUPLE_WIDTH-1:0] in_data,
  input  logic                   in_flag,
  input  logic                   in_last,
  output logic                   space,

  output logic [TUPLE_WIDTH-1:0] res_tdata,
  output logic                   res_tvalid,
  output logic                   res_tlast,
  output logic                   res_tuser,
  input  logic                   res_tready
);

  // the head register is one of the RESULT_FIFO_DEPTH places
  localparam int STORAGE = RESULT_FIFO_DEPTH - 1;
  localparam int ENTRY_WIDTH = TUPLE_WIDTH + 2;

  // four bits cover the accepted depths of 4 to 10
  localparam int POINTER_WIDTH = 4;

  logic [ENTRY_WIDTH-1:0]   entry [STORAGE];
  logic [STORAGE-1:0]       entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] stored;
  logic [POINTER_WIDTH-1:0] occupancy;
  logic                     head_clk;
  logic                     dequeue;
  logic                     head_open;
  logic                     stored_any;
  logic                     bypass;
  logic                     push;
  logic                     pull;
  logic [ENTRY_WIDTH-1:0]   in_entry;
  logic [ENTRY_WIDTH-1:0]   out_entry;

  assign in_entry = {in_last, in_flag, in_data};
  always_comb begin
    out_entry = entry[0];
    for (int i = 1; i < STORAGE; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        out_entry = entry[i];
      end
    end
  end

  assign dequeue = res_tvalid && res_tready;
  assign head_open = !res_tvalid || dequeue;
  assign stored_any = stored != '0;

  // with nothing stored the emitter's beat goes straight to the head
  assign bypass = in_valid && head_open && !stored_any;
  assign push = in_valid && !bypass;
  assign pull = head_open && stored_any;

  // storage
  for (genvar i = 0; i < STORAGE; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] held;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      held <= in_entry;
    end

    assign entry[i] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(STORAGE - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(STORAGE - 1) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + POINTER_WIDTH'(push) - POINTER_WIDTH'(pull);
    end
  end

  // head
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_open),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {res_tlast, res_tuser, res_tdata} <= stored_any ? out_entry : in_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
    end else if (head_open) begin
      res_tvalid <= stored_any || in_valid;
    end
  end

  // Space for the next cycle's decision, counting the emitter's beat. The
  // three comparisons use registers only, and the late issue and dequeue
  // only choose among them.
  assign occupancy = stored + POINTER_WIDTH'(res_tvalid) + POINTER_WIDTH'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b1;
    end else if (issue && !dequeue) begin
      space <= occupancy < POINTER_WIDTH'(RESULT_FIFO_DEPTH - 1);
    end else if (issue || !dequeue) begin
      space <= occupancy < POINTER_WIDTH'(RESULT_FIFO_DEPTH);
    end else begin
      space <= 1'b1;
    end
  end

endmodule
