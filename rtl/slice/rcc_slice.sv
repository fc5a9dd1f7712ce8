// Realgar-RCC slice
module rcc_slice
  import rcc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // north
  input  logic sack_req_valid,
  input  logic [REQ_W-1:0] sack_req_data,
  input  logic fill_valid,
  input  logic fill_last,
  input  logic [2:0] fill_id,
  input  logic [63:0] fill_data,
  input  logic sweep_valid,
  input  logic [7:0] sweep_set,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,

  // south
  output logic sack_req_credit,
  input  logic notice_req_valid,
  input  logic [REQ_W-1:0] notice_req_data,
  output logic notice_req_credit,
  output logic fill_credit,
  output logic sweep_credit,
  output logic cfg_resp_valid,
  output logic [31:0] cfg_resp_data,
  output logic hole_valid,
  output logic [HOLE_W-1:0] hole_data,
  input  logic hole_credit,
  output logic memreq_valid,
  output logic memreq_kind,
  output logic memreq_last,
  output logic [QPN_W-1:0] memreq_qpn,
  output logic [2:0] memreq_id,
  output logic [63:0] memreq_data,
  input  logic memreq_credit
);

  // port list only; the body is being written

endmodule
