module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // the array stays idle while scan shifts through the flops around it
  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (enable && !test_mode),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
