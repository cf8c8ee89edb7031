module lane_input
  import smj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [RECORD_WIDTH-1:0] tdata,
  input  logic                    tvalid,
  input  logic                    tlast,
  input  logic                    tuser,
  output logic                    tready,

  input  logic                    pop,
  input  logic                    stop,
  input  logic                    join_done,

  output logic                    head_valid,
  output logic [KEY_WIDTH-1:0]    head_key,
  output logic [ROW_ID_WIDTH-1:0] head_row,
  output logic                    head_last,
  output logic                    head_empty,

  output logic                    beat_taken,
  output logic                    record_taken
);

  logic                    skid_valid;
  logic [RECORD_WIDTH-1:0] skid_data;
  logic                    skid_last;
  logic                    skid_empty;
  logic                    skid_clk;
  logic                    closed;
  logic                    keep;
  logic                    head_free;
  logic                    skid_valid_next;
  logic                    closed_next;

  assign beat_taken = tvalid && tready;
  assign record_taken = beat_taken && !tuser;

  // a tuser beat without tlast is taken and dropped
  assign keep = beat_taken && (tlast || !tuser);

  assign head_free = !head_valid || pop;

  // tready is high only while the skid entry is empty
  assign skid_valid_next = !head_free && (skid_valid || keep);

  assign closed_next = !join_done && (closed || (beat_taken && tlast));

  // skid entry
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (beat_taken),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= tdata;
    skid_last <= tlast;
    skid_empty <= tuser;
  end

  // head
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_key <= skid_data[RECORD_WIDTH-1:ROW_ID_WIDTH];
        head_row <= skid_data[ROW_ID_WIDTH-1:0];
        head_last <= skid_last;
        head_empty <= skid_empty;
      end else begin
        head_key <= tdata[RECORD_WIDTH-1:ROW_ID_WIDTH];
        head_row <= tdata[ROW_ID_WIDTH-1:0];
        head_last <= tlast;
        head_empty <= tuser;
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      closed <= 1'b0;
      tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || keep;
      end
      skid_valid <= skid_valid_next;
      closed <= closed_next;
      tready <= !stop && !closed_next && !skid_valid_next;
    end
  end

endmodule
