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
  input  logic                 second_valid,
  input  logic                 second_full,
  input  logic [KEY_WIDTH-1:0] second_key,
  input  logic                 head_closing,
  input  logic                 head_opening,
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
  output logic                 retire_second,
  output logic                 match_replay,
  output logic                 head_live,
  output logic                 from_head,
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
  logic       equal_inner;
  logic       below_second;
  logic       above_second;
  logic       oldest_closing;
  logic       retire_oldest;
  logic       all_retire;
  logic       nothing_follows;
  logic       decide;
  logic       outer_record;
  logic       unmatched;
  logic       matched;
  logic       matched_group;
  logic       matched_head;
  logic       unmatched_tuple;
  logic       match_pop;

  // three-way compare
  assign key_less = outer_key < group_key;
  assign key_equal = outer_key == group_key;
  assign key_greater = !key_less && !key_equal;
  assign below_inner = outer_key < inner_key;
  assign equal_inner = outer_key == inner_key;
  assign below_second = outer_key < second_key;
  assign above_second = !below_second && outer_key != second_key;

  // decisions
  assign act = result_space && !halted;
  assign decide = act && replay_idle && !discarding;
  assign outer_record = outer_valid && !outer_empty;

  // Every group below the outer key that is full, or closes in this cycle, retires at once, both banks
  // together, and the outer head is decided against what follows them in the same cycle. That is the
  // newer group, or else the inner head, which opens a group in this cycle. A group is never passed
  // without its records, so the overflow halt still sees every record.
  assign oldest_closing = !group_full && head_closing;
  assign retire_oldest = group_valid && key_greater && (group_full || oldest_closing);
  assign retire_second = retire && second_valid && above_second && (second_full || head_closing);
  assign all_retire = !group_valid || (retire_oldest && !second_valid) || retire_second;

  // nothing at or below the outer key can follow
  assign nothing_follows = inner_ended || (head_closing && (inner_last || (closing_new_key && below_inner))
                                           && !(closing_new_key && equal_inner));

  assign matched_group = decide && outer_record && group_valid && key_equal;
  assign matched_head = decide && outer_record && all_retire && head_opening && equal_inner;
  assign matched = matched_group || matched_head;
  assign unmatched = decide && outer_record && ((group_valid && key_less)
                                                || (retire_oldest && second_valid && below_second)
                                                || (all_retire && nothing_follows));
  assign retire = decide && outer_record && retire_oldest;
  assign join_done = act && replay_idle && outer_ended && inner_ended;

  // A head match issues tuple 0 from the inner head, and the rest of its group follows in live join.
  assign match_replay = matched_group && (join_type == JOIN_INNER || join_type == JOIN_LEFT_OUTER);
  assign head_live = matched_head && !inner_last && (join_type == JOIN_INNER || join_type == JOIN_LEFT_OUTER);
  assign from_head = !(group_valid && key_equal);
  assign match_pop = (matched_group && (!match_replay || (group_full && group_single)))
                     || (matched_head && !head_live);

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
