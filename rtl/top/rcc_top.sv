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

  // resets
  logic rst;
  logic [SLICES-1:0] slice_rst;
  logic fabric_rst;

  // slice requests
  logic [SLICES-1:0] sack_req_valid;
  logic [REQ_W-1:0] sack_req_data_west;
  logic [REQ_W-1:0] sack_req_data_east;
  logic [SLICES-1:0] sack_req_credit;
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0] notice_req_valid;
  logic [REQ_W-1:0] notice_req_data_west;
  logic [REQ_W-1:0] notice_req_data_east;
  logic [SLICES-1:0] notice_req_credit;

  // holes
  logic [SLICES-1:0] hole_valid;
  logic [SLICES-1:0][HOLE_W-1:0] hole_data;
  logic [SLICES-1:0] hole_credit;

  // memreq streams and fills
  logic [SLICES-1:0] memreq_valid;
  logic [SLICES-1:0] memreq_kind;
  logic [SLICES-1:0] memreq_last;
  logic [SLICES-1:0][QPN_W-1:0] memreq_qpn;
  logic [SLICES-1:0][2:0] memreq_id;
  logic [SLICES-1:0][63:0] memreq_data;
  logic [SLICES-1:0] memreq_credit;
  logic [SLICES-1:0] fill_valid;
  logic [SLICES-1:0] fill_last;
  logic [SLICES-1:0][2:0] fill_id;
  logic [SLICES-1:0][63:0] fill_data;
  logic [SLICES-1:0] fill_credit;

  // sweep
  logic [SLICES-1:0] sweep_valid;
  logic [SLICES-1:0][7:0] sweep_set;
  logic [SLICES-1:0] sweep_credit;

  // configuration
  logic cfg_valid;
  logic cfg_write;
  logic [2:0] cfg_target;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0] cfg_tag;
  logic cfg_busy;
  logic [SLICES-1:0] slice_cfg_valid;
  logic slice_cfg_write;
  logic [11:0] slice_cfg_addr;
  logic [31:0] slice_cfg_wdata;
  logic [SLICES-1:0] slice_resp_valid;
  logic [SLICES-1:0][31:0] slice_resp_data;
  logic resp_valid;
  logic [7:0] resp_tag;
  logic [31:0] resp_data;
  logic resp_ready;
  logic sweep_enable;
  logic [15:0] sweep_interval;
  logic [AXI_ADDR_W-1:4] ctx_base;

  // retransmit SRAMs
  logic [1:0] rtx_wen;
  logic [1:0][6:0] rtx_waddr;
  logic [1:0][RTX_W-1:0] rtx_wdata;
  logic [1:0] rtx_ren;
  logic [1:0][6:0] rtx_raddr;
  logic [1:0][RTX_W-1:0] rtx_rdata;

  // victim buffer
  logic insert_valid;
  logic [QPN_W-1:0] insert_qpn;
  logic [LINE_W-1:0] insert_line;
  logic insert_ready;
  logic lookup_valid;
  logic [QPN_W-1:0] lookup_qpn;
  logic [1:0] lookup_slice;
  logic [2:0] lookup_id;
  logic lookup_done;
  logic lookup_hit;
  logic [1:0] lookup_done_slice;
  logic [2:0] lookup_done_id;
  logic [QPN_W-1:0] lookup_done_qpn;
  logic hit_valid;
  logic [LINE_W-1:0] hit_line;
  logic [1:0] hit_slice;
  logic [2:0] hit_id;
  logic victim_ce;
  logic victim_we;
  logic [5:0] victim_addr;
  logic [2*LINE_W-1:0] victim_wdata;
  logic [2*LINE_W-1:0] victim_rdata;
  logic [7:0] victim_slots;

  // context memory
  logic read_req_valid;
  logic [4:0] read_req_id;
  logic [QPN_W-1:0] read_req_qpn;
  logic read_valid;
  logic [4:0] read_id;
  logic [LINE_W-1:0] read_data;
  logic read_take;
  logic [SLICES-1:0] read_waiting;
  logic wb_valid;
  logic [6:0] wb_slot;
  logic [QPN_W-1:0] wb_qpn;
  logic [LINE_W-1:0] wb_data;
  logic wb_taken;
  logic write_done;
  logic [6:0] write_done_slot;
  logic link_down;
  logic [5:0] reads_outstanding;
  logic axi_error_set;
  logic fill_served;
  logic victim_hit;
  logic writeback_done;

  rcc_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_rst(rst),
    .slice_rst(slice_rst),
    .fabric_rst(fabric_rst)
  );

  // north strip
  rcc_ingress u_ingress (
    .clk(core_clk),
    .rst(rst),
    .sack_valid(sack_valid),
    .sack_ready(sack_ready),
    .sack_data(sack_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_tag(cfg_tag),
    .cfg_busy(cfg_busy),
    .req_valid(sack_req_valid),
    .req_data_west(sack_req_data_west),
    .req_data_east(sack_req_data_east),
    .req_credit(sack_req_credit),
    .slice_ready(slice_ready)
  );

  rcc_config u_config (
    .clk(core_clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_tag(cfg_tag),
    .cfg_busy(cfg_busy),
    .slice_ready(slice_ready),
    .slice_cfg_valid(slice_cfg_valid),
    .slice_cfg_write(slice_cfg_write),
    .slice_cfg_addr(slice_cfg_addr),
    .slice_cfg_wdata(slice_cfg_wdata),
    .slice_resp_valid(slice_resp_valid),
    .slice_resp_data(slice_resp_data),
    .resp_valid(resp_valid),
    .resp_tag(resp_tag),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .sweep_enable(sweep_enable),
    .sweep_interval(sweep_interval),
    .ctx_base(ctx_base),
    .victim_slots(victim_slots),
    .reads_outstanding(reads_outstanding),
    .axi_error_set(axi_error_set),
    .fill_served(fill_served),
    .victim_hit(victim_hit),
    .writeback_done(writeback_done)
  );

  // south strip
  rcc_notice_ingress u_notice_ingress (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .notice_valid(notice_valid),
    .notice_data(notice_data),
    .notice_credit(notice_credit),
    .req_valid(notice_req_valid),
    .req_data_west(notice_req_data_west),
    .req_data_east(notice_req_data_east),
    .req_credit(notice_req_credit)
  );

  rcc_retransmit_queue u_retransmit_queue (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .hole_valid(hole_valid),
    .hole_data(hole_data),
    .hole_credit(hole_credit),
    .resp_valid(resp_valid),
    .resp_tag(resp_tag),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_data(rtx_data),
    .sram_wen(rtx_wen),
    .sram_waddr(rtx_waddr),
    .sram_wdata(rtx_wdata),
    .sram_ren(rtx_ren),
    .sram_raddr(rtx_raddr),
    .sram_rdata(rtx_rdata)
  );

  rcc_sram_rtx u_rtx_sram_a (
    .clk(core_clk),
    .test_mode(test_mode),
    .wen(rtx_wen[0]),
    .waddr(rtx_waddr[0]),
    .wdata(rtx_wdata[0]),
    .ren(rtx_ren[0]),
    .raddr(rtx_raddr[0]),
    .rdata(rtx_rdata[0])
  );

  rcc_sram_rtx u_rtx_sram_b (
    .clk(core_clk),
    .test_mode(test_mode),
    .wen(rtx_wen[1]),
    .waddr(rtx_waddr[1]),
    .wdata(rtx_wdata[1]),
    .ren(rtx_ren[1]),
    .raddr(rtx_raddr[1]),
    .rdata(rtx_rdata[1])
  );

  // west end
  rcc_sweep u_sweep (
    .clk(core_clk),
    .rst(rst),
    .enable(sweep_enable),
    .interval(sweep_interval),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .sweep_credit(sweep_credit)
  );

  rcc_fill_engine u_fill_engine (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .memreq_valid(memreq_valid),
    .memreq_kind(memreq_kind),
    .memreq_last(memreq_last),
    .memreq_qpn(memreq_qpn),
    .memreq_id(memreq_id),
    .memreq_data(memreq_data),
    .memreq_credit(memreq_credit),
    .fill_valid(fill_valid),
    .fill_last(fill_last),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .insert_valid(insert_valid),
    .insert_qpn(insert_qpn),
    .insert_line(insert_line),
    .insert_ready(insert_ready),
    .lookup_valid(lookup_valid),
    .lookup_qpn(lookup_qpn),
    .lookup_slice(lookup_slice),
    .lookup_id(lookup_id),
    .lookup_done(lookup_done),
    .lookup_hit(lookup_hit),
    .lookup_done_slice(lookup_done_slice),
    .lookup_done_id(lookup_done_id),
    .lookup_done_qpn(lookup_done_qpn),
    .hit_valid(hit_valid),
    .hit_line(hit_line),
    .hit_slice(hit_slice),
    .hit_id(hit_id),
    .read_req_valid(read_req_valid),
    .read_req_id(read_req_id),
    .read_req_qpn(read_req_qpn),
    .read_valid(read_valid),
    .read_id(read_id),
    .read_data(read_data),
    .read_take(read_take),
    .read_waiting(read_waiting),
    .fill_served(fill_served),
    .victim_hit(victim_hit)
  );

  rcc_victim_buffer u_victim_buffer (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .insert_valid(insert_valid),
    .insert_qpn(insert_qpn),
    .insert_line(insert_line),
    .insert_ready(insert_ready),
    .lookup_valid(lookup_valid),
    .lookup_qpn(lookup_qpn),
    .lookup_slice(lookup_slice),
    .lookup_id(lookup_id),
    .lookup_done(lookup_done),
    .lookup_hit(lookup_hit),
    .lookup_done_slice(lookup_done_slice),
    .lookup_done_id(lookup_done_id),
    .lookup_done_qpn(lookup_done_qpn),
    .hit_valid(hit_valid),
    .hit_line(hit_line),
    .hit_slice(hit_slice),
    .hit_id(hit_id),
    .sram_ce(victim_ce),
    .sram_we(victim_we),
    .sram_addr(victim_addr),
    .sram_wdata(victim_wdata),
    .sram_rdata(victim_rdata),
    .wb_valid(wb_valid),
    .wb_slot(wb_slot),
    .wb_qpn(wb_qpn),
    .wb_data(wb_data),
    .wb_taken(wb_taken),
    .write_done(write_done),
    .write_done_slot(write_done_slot),
    .link_down(link_down),
    .writeback_done(writeback_done),
    .slots_used(victim_slots)
  );

  rcc_sram_victim u_victim_sram (
    .clk(core_clk),
    .test_mode(test_mode),
    .ce(victim_ce),
    .we(victim_we),
    .addr(victim_addr),
    .wdata(victim_wdata),
    .rdata(victim_rdata)
  );

  rcc_axi_master u_axi_master (
    .core_clk(core_clk),
    .core_rst(rst),
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .scan_en(scan_en),
    .ctx_base(ctx_base),
    .read_req_valid(read_req_valid),
    .read_req_id(read_req_id),
    .read_req_qpn(read_req_qpn),
    .read_valid(read_valid),
    .read_id(read_id),
    .read_data(read_data),
    .read_take(read_take),
    .read_waiting(read_waiting),
    .wb_valid(wb_valid),
    .wb_slot(wb_slot),
    .wb_qpn(wb_qpn),
    .wb_data(wb_data),
    .wb_taken(wb_taken),
    .write_done(write_done),
    .write_done_slot(write_done_slot),
    .link_down(link_down),
    .reads_outstanding(reads_outstanding),
    .axi_error_set(axi_error_set),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // slices, west to east
  rcc_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst(slice_rst[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .sack_req_valid(sack_req_valid[0]),
    .sack_req_data(sack_req_data_west),
    .fill_valid(fill_valid[0]),
    .fill_last(fill_last[0]),
    .fill_id(fill_id[0]),
    .fill_data(fill_data[0]),
    .sweep_valid(sweep_valid[0]),
    .sweep_set(sweep_set[0]),
    .cfg_valid(slice_cfg_valid[0]),
    .cfg_write(slice_cfg_write),
    .cfg_addr(slice_cfg_addr),
    .cfg_wdata(slice_cfg_wdata),
    .sack_req_credit(sack_req_credit[0]),
    .notice_req_valid(notice_req_valid[0]),
    .notice_req_data(notice_req_data_west),
    .notice_req_credit(notice_req_credit[0]),
    .fill_credit(fill_credit[0]),
    .sweep_credit(sweep_credit[0]),
    .cfg_resp_valid(slice_resp_valid[0]),
    .cfg_resp_data(slice_resp_data[0]),
    .hole_valid(hole_valid[0]),
    .hole_data(hole_data[0]),
    .hole_credit(hole_credit[0]),
    .memreq_valid(memreq_valid[0]),
    .memreq_kind(memreq_kind[0]),
    .memreq_last(memreq_last[0]),
    .memreq_qpn(memreq_qpn[0]),
    .memreq_id(memreq_id[0]),
    .memreq_data(memreq_data[0]),
    .memreq_credit(memreq_credit[0])
  );

  rcc_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst(slice_rst[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .sack_req_valid(sack_req_valid[1]),
    .sack_req_data(sack_req_data_west),
    .fill_valid(fill_valid[1]),
    .fill_last(fill_last[1]),
    .fill_id(fill_id[1]),
    .fill_data(fill_data[1]),
    .sweep_valid(sweep_valid[1]),
    .sweep_set(sweep_set[1]),
    .cfg_valid(slice_cfg_valid[1]),
    .cfg_write(slice_cfg_write),
    .cfg_addr(slice_cfg_addr),
    .cfg_wdata(slice_cfg_wdata),
    .sack_req_credit(sack_req_credit[1]),
    .notice_req_valid(notice_req_valid[1]),
    .notice_req_data(notice_req_data_west),
    .notice_req_credit(notice_req_credit[1]),
    .fill_credit(fill_credit[1]),
    .sweep_credit(sweep_credit[1]),
    .cfg_resp_valid(slice_resp_valid[1]),
    .cfg_resp_data(slice_resp_data[1]),
    .hole_valid(hole_valid[1]),
    .hole_data(hole_data[1]),
    .hole_credit(hole_credit[1]),
    .memreq_valid(memreq_valid[1]),
    .memreq_kind(memreq_kind[1]),
    .memreq_last(memreq_last[1]),
    .memreq_qpn(memreq_qpn[1]),
    .memreq_id(memreq_id[1]),
    .memreq_data(memreq_data[1]),
    .memreq_credit(memreq_credit[1])
  );

  rcc_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst(slice_rst[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .sack_req_valid(sack_req_valid[2]),
    .sack_req_data(sack_req_data_east),
    .fill_valid(fill_valid[2]),
    .fill_last(fill_last[2]),
    .fill_id(fill_id[2]),
    .fill_data(fill_data[2]),
    .sweep_valid(sweep_valid[2]),
    .sweep_set(sweep_set[2]),
    .cfg_valid(slice_cfg_valid[2]),
    .cfg_write(slice_cfg_write),
    .cfg_addr(slice_cfg_addr),
    .cfg_wdata(slice_cfg_wdata),
    .sack_req_credit(sack_req_credit[2]),
    .notice_req_valid(notice_req_valid[2]),
    .notice_req_data(notice_req_data_east),
    .notice_req_credit(notice_req_credit[2]),
    .fill_credit(fill_credit[2]),
    .sweep_credit(sweep_credit[2]),
    .cfg_resp_valid(slice_resp_valid[2]),
    .cfg_resp_data(slice_resp_data[2]),
    .hole_valid(hole_valid[2]),
    .hole_data(hole_data[2]),
    .hole_credit(hole_credit[2]),
    .memreq_valid(memreq_valid[2]),
    .memreq_kind(memreq_kind[2]),
    .memreq_last(memreq_last[2]),
    .memreq_qpn(memreq_qpn[2]),
    .memreq_id(memreq_id[2]),
    .memreq_data(memreq_data[2]),
    .memreq_credit(memreq_credit[2])
  );

  rcc_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst(slice_rst[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .sack_req_valid(sack_req_valid[3]),
    .sack_req_data(sack_req_data_east),
    .fill_valid(fill_valid[3]),
    .fill_last(fill_last[3]),
    .fill_id(fill_id[3]),
    .fill_data(fill_data[3]),
    .sweep_valid(sweep_valid[3]),
    .sweep_set(sweep_set[3]),
    .cfg_valid(slice_cfg_valid[3]),
    .cfg_write(slice_cfg_write),
    .cfg_addr(slice_cfg_addr),
    .cfg_wdata(slice_cfg_wdata),
    .sack_req_credit(sack_req_credit[3]),
    .notice_req_valid(notice_req_valid[3]),
    .notice_req_data(notice_req_data_east),
    .notice_req_credit(notice_req_credit[3]),
    .fill_credit(fill_credit[3]),
    .sweep_credit(sweep_credit[3]),
    .cfg_resp_valid(slice_resp_valid[3]),
    .cfg_resp_data(slice_resp_data[3]),
    .hole_valid(hole_valid[3]),
    .hole_data(hole_data[3]),
    .hole_credit(hole_credit[3]),
    .memreq_valid(memreq_valid[3]),
    .memreq_kind(memreq_kind[3]),
    .memreq_last(memreq_last[3]),
    .memreq_qpn(memreq_qpn[3]),
    .memreq_id(memreq_id[3]),
    .memreq_data(memreq_data[3]),
    .memreq_credit(memreq_credit[3])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[19:16] = 4'd0;

endmodule
