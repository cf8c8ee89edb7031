`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_ENGINE
  localparam int CHAINS = 44;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SCAN_PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) clk = ~clk;

  // Every functional input is left open and floats, so shifting must not depend on any of them.
`ifdef SCAN_SHIFT_ENGINE
  // cfg_clk stops in shift mode, and the clock multiplexer puts clk on the configuration registers.
  smj_engine dut (
    .clk      (clk),
    .cfg_clk  (1'b0),
    .rst_n    (1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  smj_lane dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // scan_out is read and the next scan_in word applied on each falling edge
  initial begin
    string path;
    int pattern;
    int cycle;
    logic [CHAINS-1:0] word;

    if (!$value$plusargs("pattern=%s", path))
      $fatal(1, "no +pattern");
    pattern = $fopen(path, "r");
    if (pattern == 0)
      $fatal(1, "cannot open %s", path);

    cycle = 0;
    while ($fscanf(pattern, "%b\n", word) == 1) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = word;
      cycle++;
    end
    $fclose(pattern);
    $display("SHIFT END %0d", cycle);
    $finish;
  end

endmodule
