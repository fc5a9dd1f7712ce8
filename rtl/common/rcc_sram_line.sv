// 256 x 128 single-port SRAM wrapper
module rcc_sram_line (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // keep the array quiet while scan shifts
  logic enable;
  assign enable = ce & ~test_mode;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
