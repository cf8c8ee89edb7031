module smj_lane
  import smj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [RECORD_WIDTH-1:0] outer_tdata,
  input  logic                    outer_tvalid,
  input  logic                    outer_tlast,
  input  logic                    outer_tuser,
  output logic                    outer_tready,

  input  logic [RECORD_WIDTH-1:0] inner_tdata,
  input  logic                    inner_tvalid,
  input  logic                    inner_tlast,
  input  logic                    inner_tuser,
  output logic                    inner_tready,

  output logic [TUPLE_WIDTH-1:0]  res_tdata,
  output logic                    res_tvalid,
  output logic                    res_tlast,
  output logic                    res_tuser,
  input  logic                    res_tready,

  input  logic [1:0]              cfg_join_type,
  input  logic [COMMAND_BITS-1:0] cfg_command,
  input  logic [2:0]              cfg_select,
  input  logic                    cfg_write,
  input  logic [31:0]             cfg_write_data,
  output logic [31:0]             stat_data,
  output logic                    stat_busy,
  output logic                    stat_overflow,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  logic                    outer_valid;
  logic [KEY_WIDTH-1:0]    outer_key;
  logic [ROW_ID_WIDTH-1:0] outer_row;
  logic                    outer_last;
  logic                    outer_empty;
  logic                    outer_pop;
  logic                    outer_beat_taken;
  logic                    outer_record_taken;

  logic                    inner_valid;
  logic [KEY_WIDTH-1:0]    inner_key;
  logic [ROW_ID_WIDTH-1:0] inner_row;
  logic                    inner_last;
  logic                    inner_empty;
  logic                    inner_pop;
  logic                    inner_beat_taken;
  logic                    inner_record_taken;

  logic                    act;
  logic                    retire;
  logic                    retire_second;
  logic                    head_closing;
  logic                    head_opening;
  logic                    closing_new_key;
  logic                    match_replay;
  logic                    head_live;
  logic                    from_head;
  logic                    compare_issue;
  logic                    compare_flag;
  logic                    join_done;
  logic                    clear;
  logic                    halted;
  logic                    discarding;
  logic                    halt_set;
  logic                    outer_ended;
  logic                    match_event;

  logic                    group_valid;
  logic                    group_full;
  logic [KEY_WIDTH-1:0]    group_key;
  logic [ROW_ID_WIDTH-1:0] group_first_row;
  logic [8:0]              group_count;
  logic                    oldest_bank;
  logic                    second_valid;
  logic                    second_full;
  logic [KEY_WIDTH-1:0]    second_key;
  logic                    live_issue;
  logic                    live_finish;

  logic                    replay_idle;
  logic                    replaying;
  logic                    live;
  logic                    pause;
  logic                    replay_issue;
  logic                    replay_pop;
  logic [KEY_WIDTH-1:0]    replay_key;
  logic [ROW_ID_WIDTH-1:0] replay_row;

  logic [1:0]              bank_write;
  logic [7:0]              bank_write_index [2];
  logic [1:0]              bank_enable;
  logic [7:0]              bank_address [2];
  logic [KEY_WIDTH-1:0]    bank_read_key [2];
  logic [ROW_ID_WIDTH-1:0] bank_read_row [2];

  logic                    issue;
  logic                    tuple_valid;
  logic [TUPLE_WIDTH-1:0]  tuple_data;
  logic                    tuple_flag;
  logic                    tuple_last;
  logic                    result_space;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // inputs
  lane_input u_outer_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tdata       (outer_tdata),
    .tvalid      (outer_tvalid),
    .tlast       (outer_tlast),
    .tuser       (outer_tuser),
    .tready      (outer_tready),
    .pop         (outer_pop),
    .stop        (halted || halt_set),
    .join_done   (join_done),
    .head_valid  (outer_valid),
    .head_key    (outer_key),
    .head_row    (outer_row),
    .head_last   (outer_last),
    .head_empty  (outer_empty),
    .beat_taken  (outer_beat_taken),
    .record_taken(outer_record_taken)
  );

  lane_input u_inner_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tdata       (inner_tdata),
    .tvalid      (inner_tvalid),
    .tlast       (inner_tlast),
    .tuser       (inner_tuser),
    .tready      (inner_tready),
    .pop         (inner_pop),
    .stop        (halted || halt_set),
    .join_done   (join_done),
    .head_valid  (inner_valid),
    .head_key    (inner_key),
    .head_row    (inner_row),
    .head_last   (inner_last),
    .head_empty  (inner_empty),
    .beat_taken  (inner_beat_taken),
    .record_taken(inner_record_taken)
  );

  // compare and advance
  lane_compare u_compare (
    .clk               (clk),
    .rst_n             (rst_n),
    .outer_valid       (outer_valid),
    .outer_key         (outer_key),
    .outer_last        (outer_last),
    .outer_empty       (outer_empty),
    .outer_beat_taken  (outer_beat_taken),
    .inner_pop         (inner_pop),
    .inner_key         (inner_key),
    .inner_last        (inner_last),
    .inner_beat_taken  (inner_beat_taken),
    .group_valid       (group_valid),
    .group_full        (group_full),
    .group_single      (group_count == 9'd1),
    .group_key         (group_key),
    .second_valid      (second_valid),
    .second_full       (second_full),
    .second_key        (second_key),
    .head_closing      (head_closing),
    .head_opening      (head_opening),
    .closing_new_key   (closing_new_key),
    .replay_idle       (replay_idle),
    .replay_pop        (replay_pop),
    .result_space      (result_space),
    .halt_set          (halt_set),
    .cfg_join_type     (cfg_join_type),
    .clear_halt_command(cfg_command[COMMAND_CLEAR_HALT]),
    .act               (act),
    .outer_pop         (outer_pop),
    .retire            (retire),
    .retire_second     (retire_second),
    .match_replay      (match_replay),
    .head_live         (head_live),
    .from_head         (from_head),
    .issue             (compare_issue),
    .issue_flag        (compare_flag),
    .join_done         (join_done),
    .clear             (clear),
    .halted            (halted),
    .busy              (stat_busy),
    .discarding        (discarding),
    .outer_ended       (outer_ended),
    .match_event       (match_event)
  );

  assign stat_overflow = halted;

  // group buffer
  group_loader u_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .inner_valid     (inner_valid),
    .inner_key       (inner_key),
    .inner_row       (inner_row),
    .inner_last      (inner_last),
    .inner_empty     (inner_empty),
    .inner_pop       (inner_pop),
    .act             (act),
    .halted          (halted),
    .clear           (clear),
    .discarding      (discarding),
    .outer_ended     (outer_ended),
    .retire          (retire),
    .retire_second   (retire_second),
    .pause           (pause),
    .live            (live),
    .halt_set        (halt_set),
    .live_issue      (live_issue),
    .live_finish     (live_finish),
    .head_closing    (head_closing),
    .head_opening    (head_opening),
    .closing_new_key (closing_new_key),
    .group_valid     (group_valid),
    .group_full      (group_full),
    .group_key       (group_key),
    .group_first_row (group_first_row),
    .group_count     (group_count),
    .oldest_bank     (oldest_bank),
    .second_valid    (second_valid),
    .second_full     (second_full),
    .second_key      (second_key),
    .bank_write      (bank_write),
    .bank_write_index(bank_write_index)
  );

  group_replayer u_replayer (
    .clk             (clk),
    .rst_n           (rst_n),
    .act             (act),
    .clear           (clear),
    .outer_valid     (outer_valid),
    .match_replay    (match_replay),
    .head_live       (head_live),
    .live_finish     (live_finish),
    .group_valid     (group_valid),
    .group_full      (group_full),
    .group_count     (group_count),
    .oldest_bank     (oldest_bank),
    .bank_write      (bank_write),
    .bank_write_index(bank_write_index),
    .bank_read_key   (bank_read_key),
    .bank_read_row   (bank_read_row),
    .replay_idle     (replay_idle),
    .replaying       (replaying),
    .live            (live),
    .pause           (pause),
    .replay_issue    (replay_issue),
    .replay_pop      (replay_pop),
    .replay_key      (replay_key),
    .replay_row      (replay_row),
    .bank_enable     (bank_enable),
    .bank_address    (bank_address)
  );

  sram_256x64 u_bank_a_key (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(inner_key),
    .read_data (bank_read_key[0])
  );

  sram_256x64 u_bank_a_row (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(inner_row),
    .read_data (bank_read_row[0])
  );

  sram_256x64 u_bank_b_key (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(inner_key),
    .read_data (bank_read_key[1])
  );

  sram_256x64 u_bank_b_row (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(inner_row),
    .read_data (bank_read_row[1])
  );

  // results
  lane_emitter u_emitter (
    .clk            (clk),
    .rst_n          (rst_n),
    .compare_issue  (compare_issue),
    .compare_flag   (compare_flag),
    .join_done      (join_done),
    .replay_issue   (replay_issue),
    .live_issue     (live_issue),
    .replaying      (replaying),
    .live           (live),
    .from_head      (from_head),
    .outer_key      (outer_key),
    .outer_row      (outer_row),
    .group_first_row(group_first_row),
    .replay_key     (replay_key),
    .replay_row     (replay_row),
    .inner_row      (inner_row),
    .issue          (issue),
    .tuple_valid    (tuple_valid),
    .tuple_data     (tuple_data),
    .tuple_flag     (tuple_flag),
    .tuple_last     (tuple_last)
  );

  result_fifo u_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .in_valid  (tuple_valid),
    .in_data   (tuple_data),
    .in_flag   (tuple_flag),
    .in_last   (tuple_last),
    .space     (result_space),
    .res_tdata (res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast (res_tlast),
    .res_tuser (res_tuser),
    .res_tready(res_tready)
  );

  // counters and status
  lane_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .match_event   (match_event),
    .outer_record  (outer_record_taken),
    .inner_record  (inner_record_taken),
    .cfg_command   (cfg_command),
    .cfg_select    (cfg_select),
    .cfg_write     (cfg_write),
    .cfg_write_data(cfg_write_data),
    .stat_data     (stat_data)
  );

endmodule
