module lane_counters
  import smj_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     match_event,
  input  logic                     outer_record,
  input  logic                     inner_record,

  input  logic [COMMAND_BITS-1:0]  cfg_command,
  input  logic [2:0]               cfg_select,
  input  logic                     cfg_write,
  input  logic [31:0]              cfg_write_data,
  output logic [31:0]              stat_data
);

  logic [COUNTER_WIDTH-1:0] counter [3];
  logic [COUNTER_WIDTH-1:0] shadow [3];
  logic [2:0]               shadow_clk;
  logic [2:0]               event_seen;
  logic                     snapshot;
  logic                     clear_counters;
  logic                     load_counters;
  logic [2:0]               select;

  // counters in the order of the shadow words: match, outer, inner
  assign event_seen = {inner_record, outer_record, match_event};

  assign snapshot = cfg_command[COMMAND_SNAPSHOT];
  assign clear_counters = cfg_command[COMMAND_CLEAR_COUNTERS];
  assign load_counters = cfg_command[COMMAND_LOAD_COUNTERS];

  for (genvar c = 0; c < 3; c++) begin : g_counter
    logic                     write_low;
    logic                     write_high;
    logic [COUNTER_WIDTH-1:0] held;

    assign write_low = cfg_write && cfg_select == 3'(2 * c);
    assign write_high = cfg_write && cfg_select == 3'(2 * c + 1);

    // an event in the cycle of a clear or load is not counted
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (load_counters) begin
        counter[c] <= shadow[c];
      end else if (clear_counters) begin
        counter[c] <= '0;
      end else if (event_seen[c]) begin
        counter[c] <= counter[c] + 1'b1;
      end
    end

    // the gate also opens in reset, so that the shadows clear
    clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (!rst_n || snapshot || write_low || write_high),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk[c])
    );

    always_ff @(posedge shadow_clk[c]) begin
      if (!rst_n) begin
        held <= '0;
      end else if (snapshot) begin
        held <= counter[c];
      end else if (write_low) begin
        held[31:0] <= cfg_write_data;
      end else if (write_high) begin
        held[COUNTER_WIDTH-1:32] <= cfg_write_data[COUNTER_WIDTH-33:0];
      end
    end

    assign shadow[c] = held;
  end

  // status read, two cycles from select to data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      stat_data <= '0;
    end else begin
      select <= cfg_select;
      case (select)
        SELECT_MATCH_LOW: stat_data <= shadow[0][31:0];
        SELECT_MATCH_HIGH: stat_data <= 32'(shadow[0][COUNTER_WIDTH-1:32]);
        SELECT_OUTER_LOW: stat_data <= shadow[1][31:0];
        SELECT_OUTER_HIGH: stat_data <= 32'(shadow[1][COUNTER_WIDTH-1:32]);
        SELECT_INNER_LOW: stat_data <= shadow[2][31:0];
        SELECT_INNER_HIGH: stat_data <= 32'(shadow[2][COUNTER_WIDTH-1:32]);
        default: stat_data <= '0;
      endcase
    end
  end

endmodule
