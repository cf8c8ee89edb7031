module smj_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import smj_model_pkg::*;
  import smj_bench_pkg::*;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [31:0] ENGINE_ID = 32'h534D_4A31;
  localparam int LATENCY_BOUND = 10;
  localparam int ENGINE_TUPLES_BOUND = 1995;
  localparam int LANE_RECORDS_BOUND = 995;
  localparam int LANE_TUPLES_BOUND = 995;
  localparam int WINDOW = 2000;
  localparam int ERROR_LIMIT = 40;

  // records that the engine may take after the one that halts a lane, held between
  // its port and the head of the lane's input
  localparam int HALT_INPUT_SLACK = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  localparam bit [3:0] SNAPSHOT = 4'b0001;
  localparam bit [3:0] CLEAR_COUNTERS = 4'b0010;
  localparam bit [3:0] CLEAR_HALT = 4'b0100;
  localparam bit [3:0] LOAD_COUNTERS = 4'b1000;

  localparam int REGISTER_UNMAPPED = 0;
  localparam int REGISTER_ID = 1;
  localparam int REGISTER_LANE_STATUS = 2;
  localparam int REGISTER_CONFIG = 3;
  localparam int REGISTER_COMMAND = 4;
  localparam int REGISTER_STATUS = 5;
  localparam int REGISTER_SHADOW = 6;

  logic          clk;
  logic          cfg_clk;
  logic          rst_n;
  logic          cfg_rst_n;

  logic [1023:0] outer_tdata;
  logic [7:0]    outer_tvalid;
  logic [7:0]    outer_tready;
  logic [7:0]    outer_tlast;
  logic [7:0]    outer_tuser;
  logic [1023:0] inner_tdata;
  logic [7:0]    inner_tvalid;
  logic [7:0]    inner_tready;
  logic [7:0]    inner_tlast;
  logic [7:0]    inner_tuser;

  logic [191:0]  res0_tdata;
  logic          res0_tvalid;
  logic          res0_tready;
  logic          res0_tlast;
  logic [3:0]    res0_tuser;
  logic [191:0]  res1_tdata;
  logic          res1_tvalid;
  logic          res1_tready;
  logic          res1_tlast;
  logic [3:0]    res1_tuser;

  logic [11:0]   s_axil_awaddr;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready;

  logic          scan_en;
  logic          test_mode;
  logic [43:0]   scan_in;
  logic [43:0]   scan_out;

  smj_engine dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .outer_tdata   (outer_tdata),
    .outer_tvalid  (outer_tvalid),
    .outer_tready  (outer_tready),
    .outer_tlast   (outer_tlast),
    .outer_tuser   (outer_tuser),
    .inner_tdata   (inner_tdata),
    .inner_tvalid  (inner_tvalid),
    .inner_tready  (inner_tready),
    .inner_tlast   (inner_tlast),
    .inner_tuser   (inner_tuser),
    .res0_tdata    (res0_tdata),
    .res0_tvalid   (res0_tvalid),
    .res0_tready   (res0_tready),
    .res0_tlast    (res0_tlast),
    .res0_tuser    (res0_tuser),
    .res1_tdata    (res1_tdata),
    .res1_tvalid   (res1_tvalid),
    .res1_tready   (res1_tready),
    .res1_tlast    (res1_tlast),
    .res1_tuser    (res1_tuser),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string        test_name;
  string        test_list;
  int           seed;
  int           rounds;
  real          period_ns;
  longint       cycle;
  longint       cfg_cycle;
  longint       watchdog_cycles;
  longint       watchdog_start;
  int           trace_lane;
  bit           finishing;
  lane_model    models[LANES];
  random_source sources_rng;
  random_source axi_rng;
  random_source ready_rng;

  // stream sources, one queue of beats for each input stream
  stream_beat_t outer_queue[LANES][$];
  stream_beat_t inner_queue[LANES][$];
  stream_beat_t outer_current[LANES];
  stream_beat_t inner_current[LANES];
  bit           outer_offering[LANES];
  bit           inner_offering[LANES];
  bit           source_hold[LANES];
  bit           source_junk;
  int           outer_taken[LANES];
  int           inner_taken[LANES];
  int           outer_records[LANES];
  int           inner_records[LANES];
  // joins queued on each lane, counted from zero as the model counts them
  int           joins_queued[LANES];

  // Only the unsorted test may queue a join with an unsorted side. While it runs, each queued join
  // has a flag on each side and on the results, so that the beats of an unsorted join go to the
  // bench's own checks and the model sees the lane's other joins alone.
  bit           unsorted_allowed;
  bit           side_unsorted[LANES][2][$];
  bit           results_unsorted[LANES][$];
  int           unsorted_sides_ended[LANES][2];
  int           unsorted_ends[LANES];
  int           unsorted_tuples[LANES];

  // A lane may follow a partner lane's stream, offering a beat only once the partner has taken its
  // discarded beats before it.
  int           partner[LANES];
  int           discards_taken[LANES][2];

  // result ports
  int           ready_mode[2];
  int           ready_percent[2];
  longint       first_valid[2];
  bit           port_waiting[2];
  logic [196:0] port_held[2];
  int           port_beats[2];
  int           port_tuples[2];
  int           lane_tuples[LANES];
  bit           fairness_on;
  int           last_served[LANES];

  // beats of a lane as they leave, with the cycle of their first valid
  typedef struct {
    longint       cycle;
    logic [196:0] beat;
  } arrival_t;

  bit           recording[LANES];
  arrival_t     arrivals[LANES][$];
  longint       first_take[LANES];

  // measurement windows, captured at exact cycles
  longint       window_begin;
  longint       window_end;
  int           window_port_tuples[2][2];
  int           window_lane_tuples[2][LANES];
  int           window_lane_records[2][LANES];

  // resets
  bit           judging;
  bit           core_seen_high;
  longint       core_fall;
  longint       core_rise;
  longint       tready_first_high[2 * LANES];
  bit           cfg_judging;
  bit           cfg_seen_high;
  longint       cfg_fall;
  longint       cfg_rise;
  int           core_resets_acted;

  // configuration copy and AXI4-Lite master state
  bit [1:0]     config_copy[LANES];
  bit           axi_busy;
  bit           axi_aborted;
  int           bready_percent;
  int           rready_percent;
  int           writes_accepted_address;
  int           writes_accepted_data;
  int           writes_answered;
  int           reads_accepted;
  int           reads_answered;
  bit           b_waiting;
  bit           r_waiting;
  logic [1:0]   b_held;
  logic [33:0]  r_held;
  logic         seen_reset_n;
  bit           seen_awready;
  bit           seen_wready;
  bit           seen_arready;
  bit           seen_bvalid;
  bit           seen_rvalid;
  logic [1:0]   seen_bresp;
  logic [1:0]   seen_rresp;
  logic [31:0]  seen_rdata;

  // the address of the write in progress, which the data channel does not carry
  bit [11:0]    write_target;

  // cycles of the last access's handshakes, as the monitor saw them
  longint       address_taken;
  longint       data_taken;
  longint       write_answered;
  longint       read_taken;
  longint       read_answered;

  function automatic void fail(string message);
    report_error(message);
  endfunction

  // cfg_clk rises with every other rising edge of clk
  real half_high;
  real half_low;

  initial begin
    clk = 0;
    cfg_clk = 0;
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    half_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(half_high);
      clk = 0;
    end
  end

  function automatic bit [11:0] lane_base(int lane);
    return 12'h100 + 12'(lane * 'h40);
  endfunction

  function automatic int register_kind(bit [11:0] address, output int lane, output int word);
    bit [11:0] aligned;
    bit [11:0] offset;
    aligned = {address[11:2], 2'b00};
    lane = 0;
    word = 0;
    if (aligned == 12'h000)
      return REGISTER_ID;
    if (aligned == 12'h004)
      return REGISTER_LANE_STATUS;
    if (aligned < 12'h100 || aligned >= 12'h300)
      return REGISTER_UNMAPPED;
    offset = aligned - 12'h100;
    lane = int'(offset[8:6]);
    offset = offset & 12'h03F;
    if (offset == 12'h00)
      return REGISTER_CONFIG;
    if (offset == 12'h04)
      return REGISTER_COMMAND;
    if (offset == 12'h08)
      return REGISTER_STATUS;
    if (offset >= 12'h0C && offset <= 12'h20) begin
      offset = offset - 12'h0C;
      word = int'(offset[4:2]);
      return REGISTER_SHADOW;
    end
    return REGISTER_UNMAPPED;
  endfunction

  // The partner's takes are counted earlier in the same edge, since lanes are driven in order.
  function automatic bit partner_ready(int lane, bit inner_side, stream_beat_t beat);
    return partner[lane] < 0 || discards_taken[partner[lane]][inner_side] >= beat.partner_discards;
  endfunction

  // stream drivers and result monitors, all sampled on the rising edge
  task automatic drive_source(int lane, bit inner_side);
    bit taken;
    stream_beat_t beat;
    if (inner_side)
      taken = inner_tvalid[lane] === 1'b1 && inner_tready[lane] === 1'b1;
    else
      taken = outer_tvalid[lane] === 1'b1 && outer_tready[lane] === 1'b1;
    if (taken && judging) begin
      if (source_junk) begin
        fail($sformatf("lane %0d took an %s beat while the core was in reset", lane, inner_side ? "inner" : "outer"));
      end
      else begin
        beat = inner_side ? inner_current[lane] : outer_current[lane];
        if (lane == trace_lane)
          $display("cycle %0d: lane %0d took %s key %016h row %016h user %0d last %0d", cycle, lane,
                   inner_side ? "inner" : "outer", beat.key, beat.row, beat.user, beat.last);
        if (side_unsorted[lane][inner_side].size() > 0 && side_unsorted[lane][inner_side][0])
          unsorted_sides_ended[lane][inner_side] += beat.last;
        else
          models[lane].take(inner_side, beat.key, beat.row, beat.user, beat.last, cycle);
        if (beat.last && side_unsorted[lane][inner_side].size() > 0)
          void'(side_unsorted[lane][inner_side].pop_front());
        if (inner_side) begin
          inner_offering[lane] = 0;
          inner_taken[lane]++;
          inner_records[lane] += !beat.user;
        end
        else begin
          outer_offering[lane] = 0;
          outer_taken[lane]++;
          outer_records[lane] += !beat.user;
        end
        discards_taken[lane][inner_side] += beat.user && !beat.last;
        if (recording[lane] && first_take[lane] < 0)
          first_take[lane] = cycle;
      end
    end
    if (source_junk) begin
      if (inner_side) begin
        inner_offering[lane] = 0;
        inner_tvalid[lane] <= 1;
        inner_tuser[lane] <= 0;
        inner_tlast[lane] <= 1;
      end
      else begin
        outer_offering[lane] = 0;
        outer_tvalid[lane] <= 1;
        outer_tuser[lane] <= 0;
        outer_tlast[lane] <= 1;
      end
      return;
    end
    if (inner_side) begin
      if (!inner_offering[lane] && !source_hold[lane] && inner_queue[lane].size() > 0
          && partner_ready(lane, 1, inner_queue[lane][0])) begin
        if (inner_queue[lane][0].gap > 0) begin
          inner_queue[lane][0].gap--;
        end
        else begin
          inner_current[lane] = inner_queue[lane].pop_front();
          inner_offering[lane] = 1;
        end
      end
      beat = inner_current[lane];
      inner_tvalid[lane] <= inner_offering[lane];
      inner_tdata[128 * lane +: 128] <= {beat.key, beat.row};
      inner_tuser[lane] <= beat.user;
      inner_tlast[lane] <= beat.last;
    end
    else begin
      if (!outer_offering[lane] && !source_hold[lane] && outer_queue[lane].size() > 0
          && partner_ready(lane, 0, outer_queue[lane][0])) begin
        if (outer_queue[lane][0].gap > 0) begin
          outer_queue[lane][0].gap--;
        end
        else begin
          outer_current[lane] = outer_queue[lane].pop_front();
          outer_offering[lane] = 1;
        end
      end
      beat = outer_current[lane];
      outer_tvalid[lane] <= outer_offering[lane];
      outer_tdata[128 * lane +: 128] <= {beat.key, beat.row};
      outer_tuser[lane] <= beat.user;
      outer_tlast[lane] <= beat.last;
    end
  endtask

  // A join with an unsorted side gives any tuples, then one end beat once both its sides have ended.
  function automatic void observe_unsorted(int lane, logic [196:0] beat);
    if (!beat[196]) begin
      unsorted_tuples[lane]++;
      return;
    end
    if (beat[192:0] !== '0)
      fail($sformatf("lane %0d: the end beat of unsorted join %0d carries %s", lane, unsorted_ends[lane],
                     beat_text(beat[191:0], beat[192], beat[196])));
    if (unsorted_ends[lane] >= unsorted_sides_ended[lane][0] || unsorted_ends[lane] >= unsorted_sides_ended[lane][1])
      fail($sformatf("lane %0d gave the end beat of unsorted join %0d before both its sides had ended", lane,
                     unsorted_ends[lane]));
    unsorted_ends[lane]++;
  endfunction

  task automatic monitor_port(int port);
    logic valid;
    logic ready;
    logic [196:0] beat;
    int lane;
    valid = port == 0 ? res0_tvalid : res1_tvalid;
    ready = port == 0 ? res0_tready : res1_tready;
    beat = port == 0 ? {res0_tlast, res0_tuser, res0_tdata} : {res1_tlast, res1_tuser, res1_tdata};
    if (judging && !in_core_reset()) begin
      if ($isunknown(valid)) begin
        fail($sformatf("res%0d_tvalid is unknown", port));
      end
      else if (port_waiting[port] && core_seen_high && (valid !== 1'b1 || beat !== port_held[port])) begin
        fail($sformatf("res%0d dropped or changed a beat before it was taken", port));
      end
      if (valid === 1'b1) begin
        if (first_valid[port] < 0)
          first_valid[port] = cycle;
        if ($isunknown(beat))
          fail($sformatf("res%0d carries unknown bits on a valid beat", port));
      end
      if (valid === 1'b1 && ready === 1'b1 && !$isunknown(beat)) begin
        lane = int'(beat[195:193]);
        if (lane / 4 != port) begin
          fail($sformatf("res%0d gave a beat of lane %0d", port, lane));
        end
        else begin
          if (fairness_on && cycle >= window_begin && cycle < window_end
              && port_beats[port] - last_served[lane] > 4)
            fail($sformatf("lane %0d waited %0d beats of res%0d", lane, port_beats[port] - last_served[lane], port));
          last_served[lane] = port_beats[port] + 1;
          if (lane == trace_lane)
            $display("cycle %0d: lane %0d result %s, valid since cycle %0d", cycle, lane,
                     beat_text(beat[191:0], beat[192], beat[196]), first_valid[port]);
          if (results_unsorted[lane].size() > 0 && results_unsorted[lane][0])
            observe_unsorted(lane, beat);
          else
            models[lane].observe(beat[191:0], beat[192], beat[196], first_valid[port], cycle);
          if (beat[196] && results_unsorted[lane].size() > 0)
            void'(results_unsorted[lane].pop_front());
          if (recording[lane])
            arrivals[lane].push_back('{first_valid[port], beat});
          if (!beat[196]) begin
            port_tuples[port]++;
            lane_tuples[lane]++;
          end
        end
        port_beats[port]++;
        first_valid[port] = -1;
      end
      port_waiting[port] = valid === 1'b1 && ready !== 1'b1;
      port_held[port] = beat;
    end
    else begin
      port_waiting[port] = 0;
      first_valid[port] = -1;
    end
    case (ready_mode[port])
      READY_ALWAYS: ready = 1;
      READY_RANDOM: ready = ready_rng.chance(ready_percent[port]);
      default:      ready = 0;
    endcase
    if (port == 0)
      res0_tready <= ready;
    else
      res1_tready <= ready;
  endtask

  // test mode bypasses the two synchronizer stages, so the reset ends two cycles sooner
  function automatic bit in_core_reset();
    return core_fall >= 0 && cycle >= core_fall + 5
           && (core_rise < 0 || cycle <= core_rise + (test_mode === 1'b1 ? 0 : 2));
  endfunction

  function automatic bit in_cfg_reset();
    return cfg_fall >= 0 && cfg_cycle >= cfg_fall + 4 && (cfg_rise < 0 || cfg_cycle <= cfg_rise + 1);
  endfunction

  task automatic capture_window(int index);
    for (int port = 0; port < 2; port++)
      window_port_tuples[index][port] = port_tuples[port];
    for (int lane = 0; lane < LANES; lane++) begin
      window_lane_tuples[index][lane] = lane_tuples[lane];
      window_lane_records[index][lane] = outer_records[lane] + inner_records[lane];
      last_served[lane] = port_beats[lane / 4];
    end
  endtask

  // The core reset is synchronized, so it acts some cycles after rst_n falls. Nothing may move
  // from the fifth edge after the fall to the third edge after the rise.
  task automatic check_core_reset();
    logic [15:0] ready_bits;
    if (rst_n === 1'b0 && core_seen_high) begin
      core_seen_high = 0;
      core_fall = cycle;
      core_rise = -1;
    end
    else if (rst_n === 1'b1 && !core_seen_high) begin
      core_seen_high = 1;
      core_rise = cycle;
      for (int i = 0; i < 2 * LANES; i++)
        tready_first_high[i] = -1;
    end
    ready_bits = {inner_tready, outer_tready};
    if (core_fall >= 0 && cycle == core_fall + 5) begin
      $display("cycle %0d: core reset acted", cycle);
      judging = 1;
      core_resets_acted++;
      for (int lane = 0; lane < LANES; lane++)
        models[lane].core_reset();
    end
    if (!judging)
      return;
    if ($isunknown(ready_bits))
      fail($sformatf("tready is unknown: outer %b inner %b", outer_tready, inner_tready));
    if (in_core_reset()) begin
      if (ready_bits !== 16'd0)
        fail($sformatf("tready high in core reset: outer %b inner %b", outer_tready, inner_tready));
      if (res0_tvalid !== 1'b0 || res1_tvalid !== 1'b0)
        fail("a result tvalid is high in core reset");
    end
    if (core_rise >= 0 && cycle <= core_rise + 8) begin
      for (int i = 0; i < 2 * LANES; i++) begin
        if (ready_bits[i] === 1'b1 && tready_first_high[i] < 0)
          tready_first_high[i] = cycle;
      end
      if (cycle == core_rise + 8) begin
        for (int i = 0; i < 2 * LANES; i++) begin
          if (tready_first_high[i] < 0)
            fail($sformatf("lane %0d %s tready did not rise within eight cycles of reset", i % 8, i < 8 ? "outer" : "inner"));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    current_cycle = cycle;
    check_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      drive_source(lane, 0);
      drive_source(lane, 1);
    end
    monitor_port(0);
    monitor_port(1);
    if (cycle == window_begin)
      capture_window(0);
    if (cycle == window_end)
      capture_window(1);
    if (error_count >= ERROR_LIMIT && !finishing) begin
      finishing = 1;
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
    cycle <= cycle + 1;
  end

  // COMMAND, STATUS, the counter words and LANE_STATUS are behind the core reset
  function automatic bit core_register(bit [11:0] address);
    int lane;
    int word;
    int kind;
    kind = register_kind(address, lane, word);
    return kind == REGISTER_LANE_STATUS || kind == REGISTER_COMMAND || kind == REGISTER_STATUS
           || kind == REGISTER_SHADOW;
  endfunction

  // The core domain is in reset from the cycle in which the reset has acted to the first cycle in
  // which every tready is high again. A tready that the clk monitor has not yet seen high is read
  // here, since both monitors may run at one edge in either order. A tready later than the eighth
  // cycle is reported by the clk monitor and ends the reset here.
  function automatic bit core_closed();
    logic [15:0] ready_bits;
    if (core_fall < 0 || cycle < core_fall + 5)
      return 0;
    if (core_rise < 0)
      return 1;
    if (cycle > core_rise + 8)
      return 0;
    ready_bits = {inner_tready, outer_tready};
    for (int i = 0; i < 2 * LANES; i++) begin
      if (tready_first_high[i] < 0 && ready_bits[i] !== 1'b1)
        return 1;
    end
    return 0;
  endfunction

  task automatic check_core_access();
    bit closed;
    closed = core_closed();
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      address_taken = cycle;
      if (closed && core_register(s_axil_awaddr))
        fail($sformatf("the address of a write to %03h was taken %0d cycles after rst_n fell, before every tready was high again",
                       s_axil_awaddr, cycle - core_fall));
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
      data_taken = cycle;
      if (closed && core_register(write_target))
        fail($sformatf("the data of a write to %03h was taken %0d cycles after rst_n fell, before every tready was high again",
                       write_target, cycle - core_fall));
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      read_taken = cycle;
      if (closed && core_register(s_axil_araddr))
        fail($sformatf("a read of %03h was taken %0d cycles after rst_n fell, before every tready was high again",
                       s_axil_araddr, cycle - core_fall));
    end
    if (s_axil_bvalid === 1'b1 && s_axil_bready)
      write_answered = cycle;
    if (s_axil_rvalid === 1'b1 && s_axil_rready)
      read_answered = cycle;
  endtask

  // AXI4-Lite monitor on cfg_clk
  task automatic check_cfg_reset();
    if (cfg_rst_n === 1'b0 && cfg_seen_high) begin
      cfg_seen_high = 0;
      cfg_fall = cfg_cycle;
      cfg_rise = -1;
    end
    else if (cfg_rst_n === 1'b1 && !cfg_seen_high) begin
      cfg_seen_high = 1;
      cfg_rise = cfg_cycle;
    end
    if (cfg_fall >= 0 && cfg_cycle == cfg_fall + 3) begin
      cfg_judging = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        note_config(lane, 0);
        models[lane].config_landed();
      end
      writes_accepted_address = 0;
      writes_accepted_data = 0;
      writes_answered = 0;
      reads_accepted = 0;
      reads_answered = 0;
      b_waiting = 0;
      r_waiting = 0;
    end
  endtask

  always @(posedge cfg_clk) begin
    check_cfg_reset();
    if (cfg_judging && in_cfg_reset()) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0)
        fail($sformatf("AXI4-Lite ready or valid high in configuration reset: aw %b w %b ar %b b %b r %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      b_waiting = 0;
      r_waiting = 0;
    end
    else if (cfg_judging) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("an AXI4-Lite ready or valid is unknown");
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        writes_accepted_address++;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        writes_accepted_data++;
      if (b_waiting && cfg_seen_high && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held))
        fail("the write response dropped or changed before it was taken");
      if (r_waiting && cfg_seen_high && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held))
        fail("the read response dropped or changed before it was taken");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        fail("the write response is unknown");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        fail($sformatf("the read response carries unknown bits: %b %h", s_axil_rresp, s_axil_rdata));
      if (s_axil_bvalid === 1'b1 && !b_waiting
          && (writes_accepted_address <= writes_answered || writes_accepted_data <= writes_answered))
        fail("a write response came without a write");
      if (s_axil_rvalid === 1'b1 && !r_waiting && reads_accepted <= reads_answered)
        fail("a read response came without a read");
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        reads_accepted++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready)
        writes_answered++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready)
        reads_answered++;
      b_waiting = s_axil_bvalid === 1'b1 && !s_axil_bready;
      r_waiting = s_axil_rvalid === 1'b1 && !s_axil_rready;
      b_held = s_axil_bresp;
      r_held = {s_axil_rresp, s_axil_rdata};
      check_core_access();
    end
    cfg_cycle <= cfg_cycle + 1;
  end

  // AXI4-Lite master
  // The master samples on the rising edge of cfg_clk and drives an eighth of a period
  // later, so that no simulator can order its drive against the edge.
  task automatic cfg_sync();
    @(posedge cfg_clk);
    seen_reset_n = cfg_rst_n;
    seen_awready = s_axil_awvalid && s_axil_awready === 1'b1;
    seen_wready = s_axil_wvalid && s_axil_wready === 1'b1;
    seen_arready = s_axil_arvalid && s_axil_arready === 1'b1;
    seen_bvalid = s_axil_bready && s_axil_bvalid === 1'b1;
    seen_rvalid = s_axil_rready && s_axil_rvalid === 1'b1;
    seen_bresp = s_axil_bresp;
    seen_rresp = s_axil_rresp;
    seen_rdata = s_axil_rdata;
    #(period_ns / 8.0);
  endtask

  task automatic axi_acquire();
    while (axi_busy)
      @(posedge cfg_clk);
    axi_busy = 1;
  endtask

  task automatic axi_release();
    axi_busy = 0;
  endtask

  task automatic axi_idle_signals();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  function automatic void note_config(int lane, bit [1:0] value);
    config_copy[lane] = value;
    models[lane].configure(value);
  endfunction

  task automatic apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    int lane;
    int word;
    case (register_kind(address, lane, word))
      REGISTER_CONFIG:
        if (strobe[0])
          note_config(lane, data[1:0]);
      REGISTER_COMMAND:
        if (strobe[0])
          models[lane].command(data[3:0]);
      REGISTER_SHADOW:
        models[lane].write_shadow(word, data, strobe);
      default: ;
    endcase
  endtask

  // a CONFIG write has landed once it is answered
  task automatic answer_write(bit [11:0] address);
    int lane;
    int word;
    if (register_kind(address, lane, word) == REGISTER_CONFIG)
      models[lane].config_landed();
  endtask

  // order 0 presents address and data together, 1 address first, 2 data first
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output logic [1:0] response, input int order = -1, input bit apply = 1);
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit done;
    bit applied;
    int waited;
    axi_acquire();
    cfg_sync();
    write_target = address;
    if (order < 0)
      order = axi_rng.below(3);
    address_delay = order == 2 ? axi_rng.range(1, 3) : 0;
    data_delay = order == 1 ? axi_rng.range(1, 3) : 0;
    address_done = 0;
    data_done = 0;
    done = 0;
    applied = 0;
    waited = 0;
    response = 2'bxx;
    axi_aborted = 0;
    while (!done) begin
      if (!address_done && !s_axil_awvalid) begin
        if (address_delay == 0) begin
          s_axil_awvalid = 1;
          s_axil_awaddr = address;
        end
        else begin
          address_delay--;
        end
      end
      if (!data_done && !s_axil_wvalid) begin
        if (data_delay == 0) begin
          s_axil_wvalid = 1;
          s_axil_wdata = data;
          s_axil_wstrb = strobe;
        end
        else begin
          data_delay--;
        end
      end
      if (address_done && data_done)
        s_axil_bready = axi_rng.chance(bready_percent);
      cfg_sync();
      if (seen_reset_n !== 1'b1) begin
        axi_idle_signals();
        axi_aborted = 1;
        axi_release();
        return;
      end
      if (seen_awready) begin
        address_done = 1;
        s_axil_awvalid = 0;
      end
      if (seen_wready) begin
        data_done = 1;
        s_axil_wvalid = 0;
      end
      // the model follows the write as it is accepted, before a command can act
      if (address_done && data_done && !applied) begin
        applied = 1;
        if (apply)
          apply_write(address, data, strobe);
      end
      if (seen_bvalid) begin
        response = seen_bresp;
        done = 1;
        s_axil_bready = 0;
        answer_write(address);
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %03h got no response", address));
        axi_idle_signals();
        axi_aborted = 1;
        axi_release();
        return;
      end
    end
    axi_release();
  endtask

  task automatic axi_read(input bit [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit done;
    int waited;
    axi_acquire();
    cfg_sync();
    address_done = 0;
    done = 0;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    axi_aborted = 0;
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    while (!done) begin
      cfg_sync();
      if (seen_reset_n !== 1'b1) begin
        axi_idle_signals();
        axi_aborted = 1;
        axi_release();
        return;
      end
      if (seen_arready) begin
        address_done = 1;
        s_axil_arvalid = 0;
      end
      if (seen_rvalid) begin
        data = seen_rdata;
        response = seen_rresp;
        done = 1;
        s_axil_rready = 0;
      end
      else if (address_done) begin
        s_axil_rready = axi_rng.chance(rready_percent);
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %03h got no response", address));
        axi_idle_signals();
        axi_aborted = 1;
        axi_release();
        return;
      end
    end
    axi_release();
  endtask

  // Presents a write, a read or both in one cycle and waits for their responses. The caller
  // holds the bus, and no response is taken while the configuration reset is asserted.
  task automatic axi_together(input bit write, input bit [11:0] write_address, input bit [31:0] data,
                              input bit read, input bit [11:0] read_address, output logic [1:0] write_response,
                              output logic [1:0] read_response, output logic [31:0] read_data,
                              output bit complete);
    bit write_done;
    bit read_done;
    int waited;
    write_target = write_address;
    s_axil_awvalid = write;
    s_axil_awaddr = write_address;
    s_axil_wvalid = write;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = read;
    s_axil_araddr = read_address;
    write_done = !write;
    read_done = !read;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    waited = 0;
    while (!(write_done && read_done) && waited < 100) begin
      s_axil_bready = !write_done && cfg_rst_n === 1'b1 && axi_rng.chance(bready_percent);
      s_axil_rready = !read_done && cfg_rst_n === 1'b1 && axi_rng.chance(rready_percent);
      cfg_sync();
      waited++;
      if (seen_awready)
        s_axil_awvalid = 0;
      if (seen_wready)
        s_axil_wvalid = 0;
      if (seen_arready)
        s_axil_arvalid = 0;
      if (seen_bvalid) begin
        write_done = 1;
        write_response = seen_bresp;
      end
      if (seen_rvalid) begin
        read_done = 1;
        read_response = seen_rresp;
        read_data = seen_rdata;
      end
    end
    axi_idle_signals();
    complete = write_done && read_done;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                bit [1:0] want = OKAY);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (!axi_aborted && response !== want)
      fail($sformatf("write of %08h to %03h responded %b, expected %b", data, address, response, want));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] want, bit [1:0] want_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (axi_aborted)
      return;
    if (response !== want_response || data !== want)
      fail($sformatf("read of %03h gave %08h %b, expected %08h %b", address, data, response, want, want_response));
  endtask

  task automatic check_shadows(int lane);
    logic [31:0] data;
    logic [1:0] response;
    for (int word = 0; word < 6; word++) begin
      axi_read(lane_base(lane) + 12'h0C + 12'(4 * word), data, response);
      if (response !== OKAY || $isunknown(data) || !models[lane].shadow_word_fits(word, data))
        fail($sformatf("lane %0d shadow word %0d read %08h %b, expected %08h (slack %0d)", lane, word, data,
                       response, models[lane].shadow_word(word), models[lane].shadow_slack[word / 2]));
    end
  endtask

  task automatic check_counters(int lane);
    write_register(lane_base(lane) + 12'h04, {28'd0, SNAPSHOT});
    check_shadows(lane);
  endtask

  task automatic set_config(int lane, bit [1:0] kind);
    write_register(lane_base(lane), {30'd0, kind});
  endtask

  task automatic expect_status(int lane, bit busy, bit overflow);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(lane_base(lane) + 12'h08, data, response);
    if (response !== OKAY || data !== {30'd0, overflow, busy})
      fail($sformatf("lane %0d STATUS read %08h %b, expected busy %0d overflow %0d", lane, data, response, busy, overflow));
    axi_read(12'h004, data, response);
    if (response !== OKAY || data[lane] !== overflow || data[8 + lane] !== busy)
      fail($sformatf("LANE_STATUS read %08h, expected lane %0d busy %0d overflow %0d", data, lane, busy, overflow));
  endtask

  // traffic helpers
  function automatic bit inputs_idle(int lane);
    return !outer_offering[lane] && !inner_offering[lane] && outer_queue[lane].size() == 0
           && inner_queue[lane].size() == 0;
  endfunction

  function automatic bit lane_quiet(int lane);
    return inputs_idle(lane) && models[lane].idle() && models[lane].pending_beats() == 0
           && models[lane].observed.size() == 0 && results_unsorted[lane].size() == 0;
  endfunction

  function automatic int unsorted_end_beats_due(int lane);
    int count;
    count = 0;
    foreach (results_unsorted[lane][i])
      count += results_unsorted[lane][i];
    return count;
  endfunction

  task automatic wait_lane_quiet(int lane, int limit = 20000);
    int waited;
    waited = 0;
    while (!lane_quiet(lane)) begin
      clk_sync();
      waited++;
      if (waited > limit) begin
        fail($sformatf("lane %0d did not finish: %0d beats expected, join started %0d, inputs idle %0d, %0d end beats of unsorted joins due",
                       lane, models[lane].pending_beats(), models[lane].started, inputs_idle(lane),
                       unsorted_end_beats_due(lane)));
        finish_run();
      end
    end
  endtask

  task automatic wait_all_quiet(int limit = 40000);
    for (int lane = 0; lane < LANES; lane++)
      wait_lane_quiet(lane, limit);
    repeat (8)
      clk_sync();
  endtask

  // The tuples of a join with an unsorted side are unspecified, so every join is checked for order
  // unless the unsorted test queues it as unsorted.
  function automatic void check_sorted(int lane, join_spec spec, bit inner_side);
    stream_beat_t beat;
    bit [63:0] previous;
    bit seen;
    int size;
    seen = 0;
    size = inner_side ? spec.inner.size() : spec.outer.size();
    for (int i = 0; i < size; i++) begin
      beat = inner_side ? spec.inner[i] : spec.outer[i];
      // keys of beats with tuser set are ignored
      if (!beat.user) begin
        if (seen && beat.key < previous) begin
          fail($sformatf("lane %0d queued join %0d is not sorted: %s beat %0d has key %016h after key %016h",
                         lane, joins_queued[lane], inner_side ? "inner" : "outer", i, beat.key, previous));
          return;
        end
        previous = beat.key;
        seen = 1;
      end
    end
  endfunction

  task automatic push_join(int lane, join_spec spec, bit unsorted = 0);
    if (unsorted && !unsorted_allowed)
      fail($sformatf("lane %0d: join %0d is queued as unsorted outside the unsorted test", lane, joins_queued[lane]));
    if (!unsorted) begin
      check_sorted(lane, spec, 0);
      check_sorted(lane, spec, 1);
    end
    if (unsorted_allowed) begin
      side_unsorted[lane][0].push_back(unsorted);
      side_unsorted[lane][1].push_back(unsorted);
      results_unsorted[lane].push_back(unsorted);
    end
    joins_queued[lane]++;
    foreach (spec.outer[i])
      outer_queue[lane].push_back(spec.outer[i]);
    foreach (spec.inner[i])
      inner_queue[lane].push_back(spec.inner[i]);
  endtask

  // a new join type is written only once the lane has finished every join before it
  task automatic send_join(int lane, join_spec spec, bit unsorted = 0);
    if (spec.join_type != config_copy[lane]) begin
      wait_lane_quiet(lane);
      set_config(lane, spec.join_type);
    end
    push_join(lane, spec, unsorted);
  endtask

  // Tests act an eighth of a period after the rising edge of clk, after the drivers and
  // monitors, so that both simulators run the same stimulus.
  task automatic clk_sync();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic set_ready(int port, int mode, int percent = 100);
    ready_mode[port] = mode;
    ready_percent[port] = percent;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    repeat (cycles)
      @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    cfg_rst_n = 0;
    repeat (cycles)
      @(posedge cfg_clk);
    #(period_ns / 4.0);
    cfg_rst_n = 1;
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    if (judging) begin
      for (int lane = 0; lane < LANES; lane++)
        models[lane].final_check();
    end
    else begin
      fail("the core reset never acted");
    end
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d tuples and %0d end beats checked, %0d outer and %0d inner records taken", lane,
               models[lane].tuples_checked, models[lane].end_beats_checked, outer_records[lane], inner_records[lane]);
    $display("%0d cycles", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  `include "smj_engine_tests.svh"

  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    outer_tvalid = '0;
    outer_tdata = '0;
    outer_tlast = '0;
    outer_tuser = '0;
    inner_tvalid = '0;
    inner_tdata = '0;
    inner_tlast = '0;
    inner_tuser = '0;
    res0_tready = 0;
    res1_tready = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    cycle = 0;
    cfg_cycle = 0;
    finishing = 0;
    judging = 0;
    cfg_judging = 0;
    core_seen_high = 1;
    cfg_seen_high = 1;
    core_fall = -1;
    core_rise = -1;
    cfg_fall = -1;
    cfg_rise = -1;
    core_resets_acted = 0;
    source_junk = 0;
    fairness_on = 0;
    window_begin = -1;
    window_end = -1;
    axi_busy = 0;
    axi_aborted = 0;
    bready_percent = 60;
    rready_percent = 60;
    writes_accepted_address = 0;
    writes_accepted_data = 0;
    writes_answered = 0;
    reads_accepted = 0;
    reads_answered = 0;
    b_waiting = 0;
    r_waiting = 0;
    write_target = '0;
    address_taken = -1;
    data_taken = -1;
    write_answered = -1;
    read_taken = -1;
    read_answered = -1;
    error_count = 0;
    for (int port = 0; port < 2; port++) begin
      ready_mode[port] = READY_ALWAYS;
      ready_percent[port] = 100;
      first_valid[port] = -1;
      port_waiting[port] = 0;
      port_beats[port] = 0;
      port_tuples[port] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      models[lane] = new(lane);
      outer_offering[lane] = 0;
      inner_offering[lane] = 0;
      source_hold[lane] = 0;
      outer_taken[lane] = 0;
      inner_taken[lane] = 0;
      outer_records[lane] = 0;
      inner_records[lane] = 0;
      joins_queued[lane] = 0;
      unsorted_sides_ended[lane] = '{0, 0};
      unsorted_ends[lane] = 0;
      unsorted_tuples[lane] = 0;
      partner[lane] = -1;
      discards_taken[lane] = '{0, 0};
      recording[lane] = 0;
      lane_tuples[lane] = 0;
      last_served[lane] = 0;
      config_copy[lane] = 0;
    end
    unsorted_allowed = 0;
    test_list = "joins";
    seed = 1;
    if ($value$plusargs("test=%s", test_list))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    rounds = 1;
    if ($value$plusargs("rounds=%d", rounds))
      ;
    trace_lane = -1;
    if ($value$plusargs("trace_lane=%d", trace_lane))
      ;
    watchdog_start = 0;
    watchdog_cycles = 200000;
    test_name = "reset";

    // both resets at their minimum length from whatever state the design starts in
    fork
      pulse_core_reset(8);
      pulse_cfg_reset(8);
    join
    repeat (12)
      clk_sync();

    // A run may name several tests, separated by commas, and repeat them with the seeds that follow.
    for (int round = 0; round < rounds; round++) begin
      if (round > 0)
        seed++;
      sources_rng = new(64'(seed) * 3 + 1);
      axi_rng = new(64'(seed) * 3 + 2);
      ready_rng = new(64'(seed) * 3 + 3);
      test_name = "";
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i < test_list.len() && test_list[i] != ",") begin
          test_name = {test_name, test_list.substr(i, i)};
          continue;
        end
        run_test();
        test_name = "";
      end
    end
    finish_run();
  end

  task automatic run_test();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    watchdog_start = cycle;
    watchdog_cycles = 200000;
    case (test_name)
      "workload":     test_workload();
      "joins":        test_joins();
      "groups":       test_groups();
      "unsorted":     test_unsorted();
      "latency":      test_latency();
      "rate":         test_rate();
      "discards":     test_discards();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "counters":     test_counters();
      "resets":       test_resets();
      "reset_access": test_reset_access();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_all_quiet();
  endtask

  initial begin
    #1;
    while (cycle < watchdog_start + watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
