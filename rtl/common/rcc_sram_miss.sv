// 64 x 64 two-port register file wrapper
module rcc_sram_miss (
  input  logic clk,
  input  logic test_mode,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata
);

  // keep the array quiet while scan shifts
  logic write_enable;
  logic read_enable;
  assign write_enable = wen & ~test_mode;
  assign read_enable = ren & ~test_mode;

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(write_enable),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .ren_in(read_enable),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
