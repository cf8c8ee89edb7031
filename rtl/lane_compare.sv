module lane_compare
  import smj_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 outer_valid,
  input  logic [KEY_WIDTH-1:0] outer_key,
  input  logic                 outer_last,
  input  logic                 outer_empty,
  input  logic                 outer_beat_taken,

  input  logic                 inner_pop,
  input  logic [KEY_WIDTH-1:0] inner_key,
  input  logic                 inner_last,
  input  logic                 inner_beat_taken,

  input  logic                 group_valid,
  input  logic                 group_full,
  input  logic                 group_single,
  input  logic [KEY_WIDTH-1:0] group_key,
  input  logic                 oldest_closing,
  input  logic                 closing_new_key,

  input  logic                 replay_idle,
  input  logic                 replay_pop,
  input  logic                 result_space,
  input  logic                 halt_set,

  input  logic [1:0]           cfg_join_type,
  input  logic                 clear_halt_command,

  output logic                 act,
  output logic                 outer_pop,
  output logic                 retire,
  output logic                 match_replay,
  output logic                 issue,
  output logic                 issue_flag,
  output logic                 join_done,
  output logic                 clear,
  output logic                 halted,
  output logic                 busy,
  output logic                 discarding,
  output logic                 outer_ended,
  output logic                 match_event
);

  join_type_t join_type;
  logic       inner_ended;
  logic       key_less;
  logic       key_equal;
  logic       key_greater;
  logic       below_inner;
  logic       passed;
  logic       decide;
  logic       outer_record;
  logic       unmatched;
  logic       matched;
  logic       unmatched_tuple;
  logic       match_pop;

  // three-way compare
  assign key_less = outer_key < group_key;
  assign key_equal = outer_key == group_key;
  assign key_greater = !key_less && !key_equal;
  assign below_inner = outer_key < inner_key;

  // decisions
  assign act = result_space && !halted;
  assign decide = act && replay_idle && !discarding;
  assign outer_record = outer_valid && !outer_empty;

  // An oldest group that closes in this cycle retires at once, and the outer head is decided against the
  // inner head that closes it. This saves two cycles where unmatched outer records wait for a group's end.
  assign passed = key_greater && oldest_closing && (!closing_new_key || below_inner);

  assign unmatched = decide && outer_record && (group_valid ? key_less || passed : inner_ended);
  assign matched = decide && outer_record && group_valid && key_equal;
  assign retire = decide && outer_record && group_valid && key_greater && (group_full || oldest_closing);
  assign join_done = act && replay_idle && outer_ended && inner_ended;

  assign match_replay = matched && (join_type == JOIN_INNER || join_type == JOIN_LEFT_OUTER);
  assign match_pop = matched && (!match_replay || (group_full && group_single));

  assign unmatched_tuple = join_type == JOIN_LEFT_OUTER || join_type == JOIN_ANTI;

  // tuple 0 of a replay, a flagged tuple, or the end beat
  assign issue = (unmatched && unmatched_tuple) || (matched && join_type != JOIN_ANTI) || join_done;
  assign issue_flag = unmatched || (matched && join_type == JOIN_SEMI);

  // an empty tlast beat ends the outer side at once
  assign outer_pop = replay_pop || unmatched || match_pop || (decide && outer_valid && outer_empty)
                     || (discarding && outer_valid);

  // After CLEAR_HALT the rest of the halted join is taken and dropped on both
  // sides, and its end beat is queued as for any join.
  assign clear = clear_halt_command && halted;

  // join state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      discarding <= 1'b0;
      busy <= 1'b0;
      outer_ended <= 1'b0;
      inner_ended <= 1'b0;
    end else begin
      halted <= !clear && (halted || halt_set);
      discarding <= !join_done && (discarding || clear);
      busy <= !join_done && (busy || outer_beat_taken || inner_beat_taken);
      outer_ended <= !join_done && (outer_ended || (outer_pop && outer_last));
      inner_ended <= !join_done && (inner_ended || (inner_pop && inner_last));
    end
  end

  // join type, sampled with the first beat of a join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_type <= JOIN_INNER;
    end else if (!busy && (outer_beat_taken || inner_beat_taken)) begin
      join_type <= join_type_t'(cfg_join_type);
    end
  end

  // an outer record is counted in match when it pops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_event <= 1'b0;
    end else begin
      match_event <= match_pop || replay_pop;
    end
  end

endmodule
