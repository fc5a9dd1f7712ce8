// Realgar-RCC top level
module rcc_top
  import rcc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,

  // north: SACK records and configuration packets
  input  logic sack_valid,
  output logic sack_ready,
  input  logic [SACK_W-1:0] sack_data,

  // south: transmit notices and retransmit requests
  input  logic notice_valid,
  input  logic [NOTICE_W-1:0] notice_data,
  output logic notice_credit,
  output logic rtx_valid,
  input  logic rtx_ready,
  output logic [RTX_W-1:0] rtx_data,

  // west: AXI4 to context memory
  output logic [AXI_ID_W-1:0] axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [AXI_DATA_W/8-1:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,
  input  logic [AXI_ID_W-1:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,
  output logic [AXI_ID_W-1:0] axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [AXI_ID_W-1:0] axi_rid,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,

  // east: scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // port list only; the body is being written

endmodule
