package smj_pkg;

  localparam int KEY_WIDTH = 64;
  localparam int ROW_ID_WIDTH = 64;
  localparam int RECORD_WIDTH = KEY_WIDTH + ROW_ID_WIDTH;
  localparam int TUPLE_WIDTH = KEY_WIDTH + 2 * ROW_ID_WIDTH;
  localparam int COUNTER_WIDTH = 48;

  localparam int LANES = 8;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // result fifo depth within 4 to 10, set to 10 because the lane stays far below its planned 22,000 cells
`ifdef SMJ_RESULT_FIFO_DEPTH
  localparam int RESULT_FIFO_DEPTH = `SMJ_RESULT_FIFO_DEPTH;
`else
  localparam int RESULT_FIFO_DEPTH = 10;
`endif

  localparam int GROUP_RECORDS = 256;

  typedef enum logic [1:0] {
    JOIN_INNER = 2'd0,
    JOIN_LEFT_OUTER = 2'd1,
    JOIN_SEMI = 2'd2,
    JOIN_ANTI = 2'd3
  } join_type_t;

  // command bits, as in the COMMAND register
  localparam int COMMAND_SNAPSHOT = 0;
  localparam int COMMAND_CLEAR_COUNTERS = 1;
  localparam int COMMAND_CLEAR_HALT = 2;
  localparam int COMMAND_LOAD_COUNTERS = 3;
  localparam int COMMAND_BITS = 4;

  // shadow words, as cfg_select
  localparam logic [2:0] SELECT_MATCH_LOW = 3'd0;
  localparam logic [2:0] SELECT_MATCH_HIGH = 3'd1;
  localparam logic [2:0] SELECT_OUTER_LOW = 3'd2;
  localparam logic [2:0] SELECT_OUTER_HIGH = 3'd3;
  localparam logic [2:0] SELECT_INNER_LOW = 3'd4;
  localparam logic [2:0] SELECT_INNER_HIGH = 3'd5;

endpackage
