module lane_emitter
  import smj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    compare_issue,
  input  logic                    compare_flag,
  input  logic                    join_done,
  input  logic                    replay_issue,
  input  logic                    live_issue,
  input  logic                    replaying,
  input  logic                    live,
  input  logic                    from_head,

  input  logic [KEY_WIDTH-1:0]    outer_key,
  input  logic [ROW_ID_WIDTH-1:0] outer_row,
  input  logic [ROW_ID_WIDTH-1:0] group_first_row,
  input  logic [KEY_WIDTH-1:0]    replay_key,
  input  logic [ROW_ID_WIDTH-1:0] replay_row,
  input  logic [ROW_ID_WIDTH-1:0] inner_row,

  output logic                    issue,
  output logic                    tuple_valid,
  output logic [TUPLE_WIDTH-1:0]  tuple_data,
  output logic                    tuple_flag,
  output logic                    tuple_last
);

  logic [KEY_WIDTH-1:0]    key;
  logic [ROW_ID_WIDTH-1:0] outer_row_held;
  logic [ROW_ID_WIDTH-1:0] inner_row_held;

  assign issue = compare_issue || replay_issue || live_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_valid <= 1'b0;
      tuple_flag <= 1'b0;
      tuple_last <= 1'b0;
    end else begin
      tuple_valid <= issue;
      tuple_flag <= compare_issue && compare_flag;
      tuple_last <= join_done;
    end
  end

  // The data fields load in every cycle from sources chosen by the replay
  // state and the key comparisons alone, and the flag and end beat clear them
  // on the way out, which keeps the 192-bit register off the decision path.
  // Tuple 0 comes from the inner head when the outer key is not the oldest
  // group's, since then only a group that the head opens can match it.
  always_ff @(posedge clk) begin
    key <= replaying ? replay_key : outer_key;
    outer_row_held <= outer_row;
    if (replaying) begin
      inner_row_held <= replay_row;
    end else if (live || from_head) begin
      inner_row_held <= inner_row;
    end else begin
      inner_row_held <= group_first_row;
    end
  end

  always_comb begin
    tuple_data = {key, outer_row_held, inner_row_held};
    if (tuple_last) begin
      tuple_data = '0;
    end else if (tuple_flag) begin
      tuple_data[ROW_ID_WIDTH-1:0] = '0;
    end
  end

endmodule
