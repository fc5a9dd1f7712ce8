// Reset synchronizers
module rcc_reset
  import rcc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  output logic core_rst,
  output logic [SLICES-1:0] slice_rst,
  output logic fabric_rst
);

  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  // synchronize the core reset
  rcc_sync u_core_sync (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_sync_n)
  );

  // drive the top logic and each slice from its own flop
  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_sync_n;
    for (int i = 0; i < SLICES; i++) begin
      slice_rst[i] <= ~core_rst_sync_n;
    end
  end

  // synchronize the fabric reset
  rcc_sync u_fabric_sync (
    .clk(fabric_clk),
    .async_in(fabric_rst_n),
    .sync_out(fabric_rst_sync_n)
  );

  assign fabric_rst = ~fabric_rst_sync_n;

endmodule
