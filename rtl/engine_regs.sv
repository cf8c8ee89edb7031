module engine_regs
  import smj_pkg::*;
(
  input  logic                               cfg_clk,
  input  logic                               cfg_rst_n,
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               request_valid,
  input  logic                               request_write,
  input  logic [11:2]                        request_address,
  input  logic [31:0]                        request_write_data,
  input  logic [3:0]                         request_write_strobe,
  output logic                               response_valid,
  output logic                               response_error,
  output logic [31:0]                        response_read_data,

  output logic [LANES-1:0][1:0]              lane_join_type,
  output logic [LANES-1:0][COMMAND_BITS-1:0] lane_command,
  output logic [2:0]                         lane_select,
  output logic [LANES-1:0]                   lane_write,
  output logic [31:0]                        lane_write_data,
  input  logic [LANES-1:0][31:0]             lane_stat_data,
  input  logic [LANES-1:0]                   lane_busy,
  input  logic [LANES-1:0]                   lane_overflow
);

  localparam logic [31:0] ENGINE_ID = 32'h534D_4A31;

  localparam logic [3:0] OFFSET_CONFIG = 4'd0;
  localparam logic [3:0] OFFSET_COMMAND = 4'd1;
  localparam logic [3:0] OFFSET_STATUS = 4'd2;
  localparam logic [3:0] OFFSET_FIRST_SHADOW = 4'd3;
  localparam logic [3:0] OFFSET_LAST_SHADOW = 4'd8;

  // stat_data changes on the core edge that comes with the first cfg edge
  // after the select, so it is taken on the second
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SELECT_WAIT,
    STATE_SELECT_TAKE,
    STATE_WRITE_PULSE,
    STATE_PULSE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t                            state;

  logic [LANES-1:0][COMMAND_BITS-1:0] command_level;
  logic [LANES-1:0]                   write_level;
  logic [LANES-1:0][COMMAND_BITS-1:0] command_previous;
  logic [LANES-1:0]                   write_previous;

  logic                              top_block;
  logic                              lane_block;
  logic [2:0]                        request_lane;
  logic [3:0]                        request_offset;
  logic                              request_shadow;
  logic                              request_mapped;
  logic [31:0]                       selected_stat_data;
  logic [31:0]                       shadow_read_data;
  logic [31:0]                       shadow_write_data;
  logic [31:0]                       direct_read_data;

  // address decode
  assign top_block = request_address[11:8] == 4'h0;
  assign lane_block = request_address[11:10] == 2'b00 && request_address[9] != request_address[8];
  assign request_lane = {request_address[9], request_address[7:6]};
  assign request_offset = request_address[5:2];
  assign request_shadow = lane_block && request_offset >= OFFSET_FIRST_SHADOW && request_offset <= OFFSET_LAST_SHADOW;

  always_comb begin
    request_mapped = 1'b0;
    if (top_block) begin
      request_mapped = request_address[7:3] == 5'd0;
    end else if (lane_block) begin
      request_mapped = request_offset <= OFFSET_LAST_SHADOW;
    end
  end

  always_comb begin
    direct_read_data = '0;
    if (top_block) begin
      if (request_address[2]) begin
        direct_read_data = {16'd0, lane_busy, lane_overflow};
      end else begin
        direct_read_data = ENGINE_ID;
      end
    end else begin
      case (request_offset)
        OFFSET_CONFIG: direct_read_data = {30'd0, lane_join_type[request_lane]};
        OFFSET_STATUS: direct_read_data = {30'd0, lane_overflow[request_lane], lane_busy[request_lane]};
        default: direct_read_data = '0;
      endcase
    end
  end

  // shadow words
  assign selected_stat_data = lane_stat_data[request_lane];

  // high words have select bit 0 set
  always_comb begin
    shadow_read_data = selected_stat_data;
    if (lane_select[0]) begin
      shadow_read_data[31:16] = '0;
    end
  end

  // a shadow write merges its strobed bytes into the word read back from the lane
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (request_write_strobe[byte_index]) begin
        shadow_write_data[8*byte_index +: 8] = request_write_data[8*byte_index +: 8];
      end else begin
        shadow_write_data[8*byte_index +: 8] = shadow_read_data[8*byte_index +: 8];
      end
    end
  end

  // access sequence
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= STATE_IDLE;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      lane_join_type <= '0;
      lane_select <= SELECT_MATCH_LOW;
      command_level <= '0;
      write_level <= '0;
    end else begin
      response_valid <= 1'b0;
      command_level <= '0;
      write_level <= '0;

      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            response_error <= !request_mapped;
            if (request_shadow) begin
              lane_select <= 3'(request_offset - OFFSET_FIRST_SHADOW);
              state <= STATE_SELECT_WAIT;
            end else if (request_write && lane_block && request_offset == OFFSET_COMMAND) begin
              command_level[request_lane] <= request_write_strobe[0] ? request_write_data[COMMAND_BITS-1:0] : '0;
              state <= STATE_PULSE_WAIT;
            end else begin
              response_valid <= 1'b1;
              if (request_write && lane_block && request_offset == OFFSET_CONFIG && request_write_strobe[0]) begin
                lane_join_type[request_lane] <= request_write_data[1:0];
              end
            end
          end
        end

        STATE_SELECT_WAIT: begin
          state <= STATE_SELECT_TAKE;
        end

        STATE_SELECT_TAKE: begin
          if (request_write) begin
            state <= STATE_WRITE_PULSE;
          end else begin
            response_valid <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_WRITE_PULSE: begin
          write_level[request_lane] <= 1'b1;
          state <= STATE_PULSE_WAIT;
        end

        // the response waits one more cfg cycle after the core pulse, so that
        // the lane has acted on it before the master can issue the next access
        STATE_PULSE_WAIT: begin
          state <= STATE_RESPOND;
        end

        STATE_RESPOND: begin
          response_valid <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // the request fields hold until the response, so they are not copied
  always_ff @(posedge cfg_clk) begin
    if (state == STATE_IDLE && request_valid) begin
      response_read_data <= (request_write || !request_mapped) ? 32'd0 : direct_read_data;
    end else if (state == STATE_SELECT_TAKE) begin
      response_read_data <= request_write ? 32'd0 : shadow_read_data;
      lane_write_data <= shadow_write_data;
    end
  end

  // command edge detectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_previous <= '0;
      write_previous <= '0;
      lane_command <= '0;
      lane_write <= '0;
    end else begin
      command_previous <= command_level;
      write_previous <= write_level;
      lane_command <= command_level & ~command_previous;
      lane_write <= write_level & ~write_previous;
    end
  end

endmodule
