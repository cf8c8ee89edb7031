module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // kit cells, so that synthesis builds no consensus term that passes both clocks
  INVx1_ASAP7_75t_L u_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1(test_mode),
    .A2(clk_test),
    .B1(test_mode_n),
    .B2(clk_functional),
    .Y (clk_out)
  );

endmodule
