// Register file stub for the proofs
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic wclk,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // The miss queue passes rdata straight to replay_word, so folding every
  // macro input into it makes the miter compare the macro inputs.
  assign rdata_out = wdata_in ^ wmask_in ^ {50'd0, wen_in, ren_in, raddr_in, waddr_in};

endmodule
