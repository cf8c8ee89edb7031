`timescale 1ns / 100fs

`define EXPECT_KNOWN(signal) \
  if ($isunknown(signal)) begin \
    $display("%t: %s is %b", $realtime, `"signal`", signal); \
    unknown_count++; \
  end

module four_state_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam int CHECKED_CYCLES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int unknown_count = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial $timeformat(-9, 3, " ns", 0);

`ifdef FOUR_STATE_ENGINE

  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [7:0] outer_tready;
  logic [7:0] inner_tready;
  logic res0_tvalid;
  logic res0_tlast;
  logic res1_tvalid;
  logic res1_tlast;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;

  // cfg_clk rises with every other rising edge of clk
  initial begin
    #(CORE_PERIOD / 2);
    forever #(CORE_PERIOD) cfg_clk = ~cfg_clk;
  end

  // stream data, addresses and write data stay unknown throughout
  smj_engine dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .outer_tdata   ('x),
    .outer_tvalid  (8'h00),
    .outer_tready  (outer_tready),
    .outer_tlast   (8'h00),
    .outer_tuser   (8'h00),
    .inner_tdata   ('x),
    .inner_tvalid  (8'h00),
    .inner_tready  (inner_tready),
    .inner_tlast   (8'h00),
    .inner_tuser   (8'h00),
    .res0_tdata    (),
    .res0_tvalid   (res0_tvalid),
    .res0_tready   (1'b1),
    .res0_tlast    (res0_tlast),
    .res0_tuser    (),
    .res1_tdata    (),
    .res1_tvalid   (res1_tvalid),
    .res1_tready   (1'b1),
    .res1_tlast    (res1_tlast),
    .res1_tuser    (),
    .s_axil_awaddr ('x),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  ('x),
    .s_axil_wstrb  ('x),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b1),
    .s_axil_araddr ('x),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      ()
  );

  initial begin
    fork
      begin
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      `EXPECT_KNOWN(outer_tready)
      `EXPECT_KNOWN(inner_tready)
      `EXPECT_KNOWN(res0_tvalid)
      `EXPECT_KNOWN(res0_tlast)
      `EXPECT_KNOWN(res1_tvalid)
      `EXPECT_KNOWN(res1_tlast)
      `EXPECT_KNOWN(s_axil_awready)
      `EXPECT_KNOWN(s_axil_wready)
      `EXPECT_KNOWN(s_axil_bvalid)
      `EXPECT_KNOWN(s_axil_arready)
      `EXPECT_KNOWN(s_axil_rvalid)
    end
    finish_run();
  end

`else

  logic outer_tready;
  logic inner_tready;
  logic res_tvalid;
  logic res_tlast;
  logic stat_busy;
  logic stat_overflow;

  // stream data and configuration data stay unknown throughout
  smj_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .outer_tdata   ('x),
    .outer_tvalid  (1'b0),
    .outer_tlast   (1'b0),
    .outer_tuser   (1'b0),
    .outer_tready  (outer_tready),
    .inner_tdata   ('x),
    .inner_tvalid  (1'b0),
    .inner_tlast   (1'b0),
    .inner_tuser   (1'b0),
    .inner_tready  (inner_tready),
    .res_tdata     (),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tuser     (),
    .res_tready    (1'b1),
    .cfg_join_type (2'b00),
    .cfg_command   (4'b0000),
    .cfg_select    (3'b000),
    .cfg_write     (1'b0),
    .cfg_write_data('x),
    .stat_data     (),
    .stat_busy     (stat_busy),
    .stat_overflow (stat_overflow),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      ()
  );

  initial begin
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      `EXPECT_KNOWN(outer_tready)
      `EXPECT_KNOWN(inner_tready)
      `EXPECT_KNOWN(res_tvalid)
      `EXPECT_KNOWN(res_tlast)
      `EXPECT_KNOWN(stat_busy)
      `EXPECT_KNOWN(stat_overflow)
    end
    finish_run();
  end

`endif

  task automatic finish_run();
    if (unknown_count > 0) begin
      $error("FOUR-STATE FAIL: %0d unknown control outputs in %0d cycles after reset", unknown_count, CHECKED_CYCLES);
    end
    else begin
      $display("FOUR-STATE PASS: every control output known in %0d cycles after reset", CHECKED_CYCLES);
    end
    $finish;
  endtask

endmodule
