// 64 x 256 single-port SRAM wrapper
module rcc_sram_victim (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // keep the array quiet while scan shifts
  logic enable;
  assign enable = ce & ~test_mode;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
