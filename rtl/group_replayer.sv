module group_replayer
  import smj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    act,
  input  logic                    clear,
  input  logic                    outer_valid,
  input  logic                    match_replay,
  input  logic                    head_live,
  input  logic                    live_finish,

  input  logic                    group_valid,
  input  logic                    group_full,
  input  logic [8:0]              group_count,
  input  logic                    oldest_bank,

  input  logic [1:0]              bank_write,
  input  logic [7:0]              bank_write_index [2],
  input  logic [KEY_WIDTH-1:0]    bank_read_key [2],
  input  logic [ROW_ID_WIDTH-1:0] bank_read_row [2],

  output logic                    replay_idle,
  output logic                    replaying,
  output logic                    live,
  output logic                    pause,
  output logic                    replay_issue,
  output logic                    replay_pop,
  output logic [KEY_WIDTH-1:0]    replay_key,
  output logic [ROW_ID_WIDTH-1:0] replay_row,

  output logic [1:0]              bank_enable,
  output logic [7:0]              bank_address [2]
);

  typedef enum logic [1:0] {
    REPLAY_IDLE = 2'd0,
    REPLAY_READ = 2'd1,
    REPLAY_LIVE = 2'd2
  } replay_state_t;

  replay_state_t state;
  logic          replay_bank;
  logic [7:0]    replay_index;
  logic [7:0]    final_index;
  logic          from_loading;
  logic          final_tuple;
  logic          group_multiple;
  logic          read_enable;
  logic          read_bank;
  logic [7:0]    read_index;

  assign replay_idle = state == REPLAY_IDLE;
  assign replaying = state == REPLAY_READ;
  assign live = state == REPLAY_LIVE;

  assign group_multiple = group_count > 9'd1;
  assign final_tuple = replay_index == final_index;

  assign replay_issue = replaying && act;
  assign replay_pop = (replay_issue && final_tuple && !from_loading) || live_finish;

  // the loader waits while a group that is still loading is replayed
  assign pause = (replaying && from_loading) || (match_replay && !group_full);

  // tuple j comes from the read of index j in the cycle before
  assign replay_key = bank_read_key[replay_bank];
  assign replay_row = bank_read_row[replay_bank];

  // Index 1 of a full oldest group is read in every idle cycle, so that a match finds
  // its second record ready without the compare on the read path. A stalled
  // replay reads its index again, because the array's output is unknown after
  // a cycle without a read.
  always_comb begin
    read_enable = 1'b0;
    read_bank = oldest_bank;
    read_index = 8'd1;
    if (replaying) begin
      read_enable = !act || !final_tuple;
      read_bank = replay_bank;
      read_index = act ? replay_index + 8'd1 : replay_index;
    end else if (replay_idle) begin
      read_enable = outer_valid && group_valid && group_multiple && (group_full || match_replay);
    end
  end

  // port of each bank, where a write wins
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_enable[b] = bank_write[b] || (read_enable && read_bank == b);
    assign bank_address[b] = bank_write[b] ? bank_write_index[b] : read_index;
  end

  // replay state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= REPLAY_IDLE;
    end else begin
      case (state)
        REPLAY_IDLE: begin
          if (match_replay && group_multiple) begin
            state <= REPLAY_READ;
          end else if ((match_replay && !group_full) || head_live) begin
            state <= REPLAY_LIVE;
          end
        end
        REPLAY_READ: begin
          if (act && final_tuple) begin
            state <= from_loading ? REPLAY_LIVE : REPLAY_IDLE;
          end
        end
        REPLAY_LIVE: begin
          if (live_finish) begin
            state <= REPLAY_IDLE;
          end
        end
        default: begin
          state <= REPLAY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (replay_idle) begin
      replay_bank <= oldest_bank;
      replay_index <= 8'd1;
      final_index <= 8'(group_count - 9'd1);
      from_loading <= !group_full;
    end else if (replay_issue) begin
      replay_index <= replay_index + 8'd1;
    end
  end

endmodule
