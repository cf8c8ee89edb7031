module smj_engine
  import smj_pkg::*;
(
  input  logic                          clk,
  input  logic                          cfg_clk,
  input  logic                          rst_n,
  input  logic                          cfg_rst_n,

  input  logic [LANES*RECORD_WIDTH-1:0] outer_tdata,
  input  logic [LANES-1:0]              outer_tvalid,
  output logic [LANES-1:0]              outer_tready,
  input  logic [LANES-1:0]              outer_tlast,
  input  logic [LANES-1:0]              outer_tuser,

  input  logic [LANES*RECORD_WIDTH-1:0] inner_tdata,
  input  logic [LANES-1:0]              inner_tvalid,
  output logic [LANES-1:0]              inner_tready,
  input  logic [LANES-1:0]              inner_tlast,
  input  logic [LANES-1:0]              inner_tuser,

  output logic [TUPLE_WIDTH-1:0]        res0_tdata,
  output logic                          res0_tvalid,
  input  logic                          res0_tready,
  output logic                          res0_tlast,
  output logic [3:0]                    res0_tuser,

  output logic [TUPLE_WIDTH-1:0]        res1_tdata,
  output logic                          res1_tvalid,
  input  logic                          res1_tready,
  output logic                          res1_tlast,
  output logic [3:0]                    res1_tuser,

  input  logic [11:0]                   s_axil_awaddr,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  output logic [1:0]                    s_axil_bresp,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  input  logic [11:0]                   s_axil_araddr,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  logic                                   cfg_clock;
  logic                                   core_reset_n;
  logic                                   cfg_reset_n;
  logic [LANES-1:0]                       lane_reset_n;
  logic [LANES-1:0]                       slice_reset_n;
  logic                                   merge_reset_n;
  logic                                   regs_reset_n;
  logic                                   core_reset_held_n;
  logic                                   fanout_reset_n;

  logic [LANES-1:0][RECORD_WIDTH-1:0]     lane_outer_tdata;
  logic [LANES-1:0]                       lane_outer_tvalid;
  logic [LANES-1:0]                       lane_outer_tready;
  logic [LANES-1:0]                       lane_outer_tlast;
  logic [LANES-1:0]                       lane_outer_tuser;
  logic [LANES-1:0][RECORD_WIDTH-1:0]     lane_inner_tdata;
  logic [LANES-1:0]                       lane_inner_tvalid;
  logic [LANES-1:0]                       lane_inner_tready;
  logic [LANES-1:0]                       lane_inner_tlast;
  logic [LANES-1:0]                       lane_inner_tuser;

  logic [LANES-1:0][TUPLE_WIDTH-1:0]      lane_res_tdata;
  logic [LANES-1:0]                       lane_res_tvalid;
  logic [LANES-1:0]                       lane_res_tready;
  logic [LANES-1:0]                       lane_res_tlast;
  logic [LANES-1:0]                       lane_res_tuser;

  logic [LANES-1:0][1:0]                  lane_join_type;
  logic [LANES-1:0][COMMAND_BITS-1:0]     lane_command;
  logic [2:0]                             lane_select;
  logic [LANES-1:0]                       lane_write;
  logic [31:0]                            lane_write_data;
  logic [LANES-1:0][31:0]                 lane_stat_data;
  logic [LANES-1:0]                       lane_busy;
  logic [LANES-1:0]                       lane_overflow;

  logic                                   request_valid;
  logic                                   request_write;
  logic [11:2]                            request_address;
  logic [31:0]                            request_write_data;
  logic [3:0]                             request_write_strobe;
  logic                                   response_valid;
  logic                                   response_error;
  logic [31:0]                            response_read_data;

  // clocks and resets
  clock_mux u_cfg_clock_mux (
    .clk_functional(cfg_clk),
    .clk_test      (clk),
    .test_mode     (test_mode),
    .clk_out       (cfg_clock)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (cfg_clock),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(cfg_reset_n)
  );

  // The core reset fans out through registers placed near the logic they reset. The fan-out enters reset a cycle
  // after the synchronizer and leaves it with the synchronizer, so that the configuration slave, which reads the
  // synchronizer, takes no core-domain access from the first cycle in which any core register is in reset.
  always_ff @(posedge clk) begin
    core_reset_held_n <= core_reset_n;
  end

  assign fanout_reset_n = core_reset_n | core_reset_held_n;

  always_ff @(posedge clk) begin
    lane_reset_n <= {LANES{fanout_reset_n}};
    slice_reset_n <= {LANES{fanout_reset_n}};
    merge_reset_n <= fanout_reset_n;
    regs_reset_n <= fanout_reset_n;
  end

  // fabric stream slices
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stream
    stream_slice #(
      .DROP_EMPTY_BEATS(1'b1)
    ) u_outer_slice (
      .clk       (clk),
      .rst_n     (slice_reset_n[lane]),
      .scan_en   (scan_en),
      .in_tdata  (outer_tdata[lane*RECORD_WIDTH +: RECORD_WIDTH]),
      .in_tvalid (outer_tvalid[lane]),
      .in_tready (outer_tready[lane]),
      .in_tlast  (outer_tlast[lane]),
      .in_tuser  (outer_tuser[lane]),
      .halted    (lane_overflow[lane]),
      .out_tdata (lane_outer_tdata[lane]),
      .out_tvalid(lane_outer_tvalid[lane]),
      .out_tready(lane_outer_tready[lane]),
      .out_tlast (lane_outer_tlast[lane]),
      .out_tuser (lane_outer_tuser[lane])
    );

    stream_slice #(
      .DROP_EMPTY_BEATS(1'b1)
    ) u_inner_slice (
      .clk       (clk),
      .rst_n     (slice_reset_n[lane]),
      .scan_en   (scan_en),
      .in_tdata  (inner_tdata[lane*RECORD_WIDTH +: RECORD_WIDTH]),
      .in_tvalid (inner_tvalid[lane]),
      .in_tready (inner_tready[lane]),
      .in_tlast  (inner_tlast[lane]),
      .in_tuser  (inner_tuser[lane]),
      .halted    (lane_overflow[lane]),
      .out_tdata (lane_inner_tdata[lane]),
      .out_tvalid(lane_inner_tvalid[lane]),
      .out_tready(lane_inner_tready[lane]),
      .out_tlast (lane_inner_tlast[lane]),
      .out_tuser (lane_inner_tuser[lane])
    );
  end

  // lanes, named one by one for the floorplan
  smj_lane u_lane_0 (
    .clk           (clk),
    .rst_n         (lane_reset_n[0]),
    .outer_tdata   (lane_outer_tdata[0]),
    .outer_tvalid  (lane_outer_tvalid[0]),
    .outer_tready  (lane_outer_tready[0]),
    .outer_tlast   (lane_outer_tlast[0]),
    .outer_tuser   (lane_outer_tuser[0]),
    .inner_tdata   (lane_inner_tdata[0]),
    .inner_tvalid  (lane_inner_tvalid[0]),
    .inner_tready  (lane_inner_tready[0]),
    .inner_tlast   (lane_inner_tlast[0]),
    .inner_tuser   (lane_inner_tuser[0]),
    .res_tdata     (lane_res_tdata[0]),
    .res_tvalid    (lane_res_tvalid[0]),
    .res_tready    (lane_res_tready[0]),
    .res_tlast     (lane_res_tlast[0]),
    .res_tuser     (lane_res_tuser[0]),
    .cfg_join_type (lane_join_type[0]),
    .cfg_command   (lane_command[0]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[0]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[0]),
    .stat_busy     (lane_busy[0]),
    .stat_overflow (lane_overflow[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  smj_lane u_lane_1 (
    .clk           (clk),
    .rst_n         (lane_reset_n[1]),
    .outer_tdata   (lane_outer_tdata[1]),
    .outer_tvalid  (lane_outer_tvalid[1]),
    .outer_tready  (lane_outer_tready[1]),
    .outer_tlast   (lane_outer_tlast[1]),
    .outer_tuser   (lane_outer_tuser[1]),
    .inner_tdata   (lane_inner_tdata[1]),
    .inner_tvalid  (lane_inner_tvalid[1]),
    .inner_tready  (lane_inner_tready[1]),
    .inner_tlast   (lane_inner_tlast[1]),
    .inner_tuser   (lane_inner_tuser[1]),
    .res_tdata     (lane_res_tdata[1]),
    .res_tvalid    (lane_res_tvalid[1]),
    .res_tready    (lane_res_tready[1]),
    .res_tlast     (lane_res_tlast[1]),
    .res_tuser     (lane_res_tuser[1]),
    .cfg_join_type (lane_join_type[1]),
    .cfg_command   (lane_command[1]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[1]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[1]),
    .stat_busy     (lane_busy[1]),
    .stat_overflow (lane_overflow[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  smj_lane u_lane_2 (
    .clk           (clk),
    .rst_n         (lane_reset_n[2]),
    .outer_tdata   (lane_outer_tdata[2]),
    .outer_tvalid  (lane_outer_tvalid[2]),
    .outer_tready  (lane_outer_tready[2]),
    .outer_tlast   (lane_outer_tlast[2]),
    .outer_tuser   (lane_outer_tuser[2]),
    .inner_tdata   (lane_inner_tdata[2]),
    .inner_tvalid  (lane_inner_tvalid[2]),
    .inner_tready  (lane_inner_tready[2]),
    .inner_tlast   (lane_inner_tlast[2]),
    .inner_tuser   (lane_inner_tuser[2]),
    .res_tdata     (lane_res_tdata[2]),
    .res_tvalid    (lane_res_tvalid[2]),
    .res_tready    (lane_res_tready[2]),
    .res_tlast     (lane_res_tlast[2]),
    .res_tuser     (lane_res_tuser[2]),
    .cfg_join_type (lane_join_type[2]),
    .cfg_command   (lane_command[2]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[2]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[2]),
    .stat_busy     (lane_busy[2]),
    .stat_overflow (lane_overflow[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  smj_lane u_lane_3 (
    .clk           (clk),
    .rst_n         (lane_reset_n[3]),
    .outer_tdata   (lane_outer_tdata[3]),
    .outer_tvalid  (lane_outer_tvalid[3]),
    .outer_tready  (lane_outer_tready[3]),
    .outer_tlast   (lane_outer_tlast[3]),
    .outer_tuser   (lane_outer_tuser[3]),
    .inner_tdata   (lane_inner_tdata[3]),
    .inner_tvalid  (lane_inner_tvalid[3]),
    .inner_tready  (lane_inner_tready[3]),
    .inner_tlast   (lane_inner_tlast[3]),
    .inner_tuser   (lane_inner_tuser[3]),
    .res_tdata     (lane_res_tdata[3]),
    .res_tvalid    (lane_res_tvalid[3]),
    .res_tready    (lane_res_tready[3]),
    .res_tlast     (lane_res_tlast[3]),
    .res_tuser     (lane_res_tuser[3]),
    .cfg_join_type (lane_join_type[3]),
    .cfg_command   (lane_command[3]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[3]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[3]),
    .stat_busy     (lane_busy[3]),
    .stat_overflow (lane_overflow[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  smj_lane u_lane_4 (
    .clk           (clk),
    .rst_n         (lane_reset_n[4]),
    .outer_tdata   (lane_outer_tdata[4]),
    .outer_tvalid  (lane_outer_tvalid[4]),
    .outer_tready  (lane_outer_tready[4]),
    .outer_tlast   (lane_outer_tlast[4]),
    .outer_tuser   (lane_outer_tuser[4]),
    .inner_tdata   (lane_inner_tdata[4]),
    .inner_tvalid  (lane_inner_tvalid[4]),
    .inner_tready  (lane_inner_tready[4]),
    .inner_tlast   (lane_inner_tlast[4]),
    .inner_tuser   (lane_inner_tuser[4]),
    .res_tdata     (lane_res_tdata[4]),
    .res_tvalid    (lane_res_tvalid[4]),
    .res_tready    (lane_res_tready[4]),
    .res_tlast     (lane_res_tlast[4]),
    .res_tuser     (lane_res_tuser[4]),
    .cfg_join_type (lane_join_type[4]),
    .cfg_command   (lane_command[4]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[4]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[4]),
    .stat_busy     (lane_busy[4]),
    .stat_overflow (lane_overflow[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  smj_lane u_lane_5 (
    .clk           (clk),
    .rst_n         (lane_reset_n[5]),
    .outer_tdata   (lane_outer_tdata[5]),
    .outer_tvalid  (lane_outer_tvalid[5]),
    .outer_tready  (lane_outer_tready[5]),
    .outer_tlast   (lane_outer_tlast[5]),
    .outer_tuser   (lane_outer_tuser[5]),
    .inner_tdata   (lane_inner_tdata[5]),
    .inner_tvalid  (lane_inner_tvalid[5]),
    .inner_tready  (lane_inner_tready[5]),
    .inner_tlast   (lane_inner_tlast[5]),
    .inner_tuser   (lane_inner_tuser[5]),
    .res_tdata     (lane_res_tdata[5]),
    .res_tvalid    (lane_res_tvalid[5]),
    .res_tready    (lane_res_tready[5]),
    .res_tlast     (lane_res_tlast[5]),
    .res_tuser     (lane_res_tuser[5]),
    .cfg_join_type (lane_join_type[5]),
    .cfg_command   (lane_command[5]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[5]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[5]),
    .stat_busy     (lane_busy[5]),
    .stat_overflow (lane_overflow[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  smj_lane u_lane_6 (
    .clk           (clk),
    .rst_n         (lane_reset_n[6]),
    .outer_tdata   (lane_outer_tdata[6]),
    .outer_tvalid  (lane_outer_tvalid[6]),
    .outer_tready  (lane_outer_tready[6]),
    .outer_tlast   (lane_outer_tlast[6]),
    .outer_tuser   (lane_outer_tuser[6]),
    .inner_tdata   (lane_inner_tdata[6]),
    .inner_tvalid  (lane_inner_tvalid[6]),
    .inner_tready  (lane_inner_tready[6]),
    .inner_tlast   (lane_inner_tlast[6]),
    .inner_tuser   (lane_inner_tuser[6]),
    .res_tdata     (lane_res_tdata[6]),
    .res_tvalid    (lane_res_tvalid[6]),
    .res_tready    (lane_res_tready[6]),
    .res_tlast     (lane_res_tlast[6]),
    .res_tuser     (lane_res_tuser[6]),
    .cfg_join_type (lane_join_type[6]),
    .cfg_command   (lane_command[6]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[6]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[6]),
    .stat_busy     (lane_busy[6]),
    .stat_overflow (lane_overflow[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  smj_lane u_lane_7 (
    .clk           (clk),
    .rst_n         (lane_reset_n[7]),
    .outer_tdata   (lane_outer_tdata[7]),
    .outer_tvalid  (lane_outer_tvalid[7]),
    .outer_tready  (lane_outer_tready[7]),
    .outer_tlast   (lane_outer_tlast[7]),
    .outer_tuser   (lane_outer_tuser[7]),
    .inner_tdata   (lane_inner_tdata[7]),
    .inner_tvalid  (lane_inner_tvalid[7]),
    .inner_tready  (lane_inner_tready[7]),
    .inner_tlast   (lane_inner_tlast[7]),
    .inner_tuser   (lane_inner_tuser[7]),
    .res_tdata     (lane_res_tdata[7]),
    .res_tvalid    (lane_res_tvalid[7]),
    .res_tready    (lane_res_tready[7]),
    .res_tlast     (lane_res_tlast[7]),
    .res_tuser     (lane_res_tuser[7]),
    .cfg_join_type (lane_join_type[7]),
    .cfg_command   (lane_command[7]),
    .cfg_select    (lane_select),
    .cfg_write     (lane_write[7]),
    .cfg_write_data(lane_write_data),
    .stat_data     (lane_stat_data[7]),
    .stat_busy     (lane_busy[7]),
    .stat_overflow (lane_overflow[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // result merge
  result_merge u_result_merge (
    .clk        (clk),
    .rst_n      (merge_reset_n),
    .scan_en    (scan_en),
    .lane_tdata (lane_res_tdata),
    .lane_tvalid(lane_res_tvalid),
    .lane_tready(lane_res_tready),
    .lane_tlast (lane_res_tlast),
    .lane_tuser (lane_res_tuser),
    .res0_tdata (res0_tdata),
    .res0_tvalid(res0_tvalid),
    .res0_tready(res0_tready),
    .res0_tlast (res0_tlast),
    .res0_tuser (res0_tuser),
    .res1_tdata (res1_tdata),
    .res1_tvalid(res1_tvalid),
    .res1_tready(res1_tready),
    .res1_tlast (res1_tlast),
    .res1_tuser (res1_tuser)
  );

  // configuration
  axil_slave u_axil_slave (
    .clk                 (cfg_clock),
    .rst_n               (cfg_reset_n),
    .core_reset_n        (core_reset_n),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .request_write_strobe(request_write_strobe),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_read_data  (response_read_data)
  );

  engine_regs u_engine_regs (
    .cfg_clk             (cfg_clock),
    .cfg_rst_n           (cfg_reset_n),
    .clk                 (clk),
    .rst_n               (regs_reset_n),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .request_write_strobe(request_write_strobe),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_read_data  (response_read_data),
    .lane_join_type      (lane_join_type),
    .lane_command        (lane_command),
    .lane_select         (lane_select),
    .lane_write          (lane_write),
    .lane_write_data     (lane_write_data),
    .lane_stat_data      (lane_stat_data),
    .lane_busy           (lane_busy),
    .lane_overflow       (lane_overflow)
  );

  // top chains, tied low until stitched
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
