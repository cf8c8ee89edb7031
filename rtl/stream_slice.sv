module stream_slice #(
  parameter int DATA_WIDTH = smj_pkg::RECORD_WIDTH,
  parameter int USER_WIDTH = 1,
  parameter bit DROP_EMPTY_BEATS = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [DATA_WIDTH-1:0] in_tdata,
  input  logic                  in_tvalid,
  output logic                  in_tready,
  input  logic                  in_tlast,
  input  logic [USER_WIDTH-1:0] in_tuser,
  input  logic                  halted,

  output logic [DATA_WIDTH-1:0] out_tdata,
  output logic                  out_tvalid,
  input  logic                  out_tready,
  output logic                  out_tlast,
  output logic [USER_WIDTH-1:0] out_tuser
);

  localparam int ENTRY_WIDTH = DATA_WIDTH + USER_WIDTH;

  logic [ENTRY_WIDTH-1:0] in_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic                   head_last;
  logic                   skid_last;
  logic                   head_valid;
  logic                   skid_valid;
  logic                   ready;
  logic                   in_taken;
  logic                   in_stored;
  logic                   drop_allowed;
  logic                   head_free;
  logic                   head_load;
  logic                   skid_load;
  logic                   head_valid_next;
  logic                   skid_valid_next;
  logic                   head_clk;
  logic                   skid_clk;

  assign in_entry = {in_tuser, in_tdata};
  assign in_taken = in_tvalid & ready;
  assign head_free = !head_valid | out_tready;

  // An input slice drops a beat with tuser set and tlast clear of the join that the lane is taking, so that the beat
  // leaves no empty cycle at the lane's head. drop_allowed comes from registers alone, to keep the port's path short.
  assign in_stored = in_taken & !(drop_allowed & in_tuser[0] & !in_tlast);

  // head takes the skid entry first, so order is kept
  // An entry loads a dropped beat as well and stays invalid, so that tuser and tlast stay off the load enables.
  assign head_load = head_free & (skid_valid | in_taken);
  assign skid_load = in_taken & !head_free;

  assign head_valid_next = head_free ? (skid_valid | in_stored) : 1'b1;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid | in_stored);

  // ready is its own register, so that it is low during reset
  // tlast is kept apart from the gated entries and reset, so that it is never unknown at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      head_last <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next;
      if (head_load) begin
        head_last <= skid_valid ? skid_last : in_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_last <= in_tlast;
    end
  end

  // started is set while the lane's input is open in a join of which it has taken a beat. Every other beat is stored,
  // so that a beat of the next join counts in the two entries, and the first beat of a join starts the lane's join.
  // A halted lane's beats are stored too, so that its port stops taking beats once the two entries are full.
  if (DROP_EMPTY_BEATS) begin : g_drop
    logic started;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        started <= 1'b0;
      end else if (head_valid & out_tready) begin
        started <= !head_last;
      end
    end

    assign drop_allowed = started & !halted & !(head_valid & head_last) & !(skid_valid & skid_last);
  end else begin : g_keep
    assign drop_allowed = 1'b0;
  end

  // entries
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= skid_valid ? skid_entry : in_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= in_entry;
  end

  assign in_tready = ready;
  assign out_tvalid = head_valid;
  assign out_tlast = head_last;
  assign {out_tuser, out_tdata} = head_entry;

endmodule
