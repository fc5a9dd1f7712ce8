// AXI4 master for context memory
module rcc_axi_master
  import rcc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic fabric_clk,
  input  logic fabric_rst,
  input  logic scan_en,
  input  logic [AXI_ADDR_W-1:4] ctx_base,

  // read requests
  input  logic read_req_valid,
  input  logic [4:0] read_req_id,
  input  logic [QPN_W-1:0] read_req_qpn,

  // read data
  output logic read_valid,
  output logic [4:0] read_id,
  output logic [LINE_W-1:0] read_data,
  input  logic read_take,
  output logic [SLICES-1:0] read_waiting,

  // write-back
  input  logic wb_valid,
  input  logic [6:0] wb_slot,
  input  logic [QPN_W-1:0] wb_qpn,
  input  logic [LINE_W-1:0] wb_data,
  output logic wb_taken,
  output logic write_done,
  output logic [6:0] write_done_slot,

  // status
  output logic link_down,
  output logic [5:0] reads_outstanding,
  output logic axi_error_set,

  // west pins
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
  output logic axi_rready
);

  localparam int READ_IDS = 32;

  // fabric domain state
  logic fabric_toggle;
  logic core_down;
  logic draining;
  logic hold;
  logic ar_take;
  logic ar_took;
  logic wb_take;
  logic aw_took;
  logic strobe_on;
  logic [AXI_ADDR_W-1:4] fabric_base;
  logic [5:0] fabric_reads_out;
  logic [7:0] fabric_writes_out;
  logic ar_handshake;
  logic aw_handshake;
  logic r_handshake;
  logic b_handshake;
  logic [1:0] r_entry_valid;
  logic [AXI_ID_W-1:0] r_entry_id [2];
  logic [AXI_DATA_W-1:0] r_entry_data [2];
  logic [1:0] r_entry_error;
  logic [1:0] b_entry_valid;
  logic [AXI_ID_W-1:0] b_entry_id [2];
  logic [1:0] b_entry_error;

  // core domain state
  logic phase_sample;
  logic fabric_start;
  logic fabric_down;
  logic link_start;
  logic r_pop;
  logic b_pop;
  logic [READ_IDS-1:0] read_busy;
  logic [READ_IDS-1:0] read_sent;
  logic [QPN_W-1:0] read_qpn [READ_IDS];
  logic ar_offer_valid;
  logic [4:0] ar_offer_id;
  logic [QPN_W-1:0] ar_offer_qpn;
  logic ar_taken;
  logic [READ_IDS-1:0] read_candidates;
  logic [4:0] read_pick;
  logic read_load;
  logic r_head_known;
  logic r_stale;
  logic read_done;

  // fabric clock domain

  // phase toggle sampled by the core side
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      fabric_toggle <= 1'b0;
    end else begin
      fabric_toggle <= ~fabric_toggle;
    end
  end

  // finish started bursts through a core reset, then idle until it ends
  always_ff @(posedge fabric_clk) begin
    core_down <= core_rst;
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      draining <= 1'b0;
    end else if (core_down) begin
      draining <= 1'b1;
    end else if (fabric_reads_out == '0 && fabric_writes_out == '0 && !axi_arvalid && !axi_awvalid && !axi_wvalid) begin
      draining <= 1'b0;
    end
  end

  assign hold = draining | core_down;

  // count bursts that wait for a response
  assign ar_handshake = axi_arvalid & axi_arready;
  assign aw_handshake = axi_awvalid & axi_awready;
  assign r_handshake = axi_rvalid & axi_rready & axi_rlast;
  assign b_handshake = axi_bvalid & axi_bready;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      fabric_reads_out <= '0;
      fabric_writes_out <= '0;
    end else begin
      fabric_reads_out <= fabric_reads_out + {5'd0, ar_handshake} - {5'd0, r_handshake};
      fabric_writes_out <= fabric_writes_out + {7'd0, aw_handshake} - {7'd0, b_handshake};
    end
  end

  // copy the context base into the fabric domain
  // The base changes only while no burst is outstanding, so the copy gives both address adders a
  // full fabric cycle instead of a core-to-fabric transfer.
  always_ff @(posedge fabric_clk) begin
    fabric_base <= ctx_base;
  end

  // load the read address channel
  assign ar_take = ar_offer_valid & (~axi_arvalid | axi_arready) & ~hold;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
      axi_arsize <= '0;
      axi_arburst <= '0;
      ar_took <= 1'b0;
    end else begin
      ar_took <= ar_take;
      if (ar_take) begin
        axi_arvalid <= 1'b1;
        axi_arid <= {3'd0, ar_offer_id};
        axi_araddr <= {fabric_base + {20'd0, ar_offer_qpn}, 4'd0};
        axi_arlen <= 8'd0;
        axi_arsize <= 3'd4;
        axi_arburst <= 2'd1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  // load the write address and data channels together
  assign wb_take = wb_valid & (~axi_awvalid | axi_awready) & (~axi_wvalid | axi_wready) & ~hold;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      axi_awsize <= '0;
      axi_awburst <= '0;
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wlast <= 1'b0;
      strobe_on <= 1'b0;
      aw_took <= 1'b0;
    end else begin
      aw_took <= wb_take;
      if (wb_take) begin
        axi_awvalid <= 1'b1;
        axi_awid <= {1'b0, wb_slot};
        axi_awaddr <= {fabric_base + {20'd0, wb_qpn}, 4'd0};
        axi_awlen <= 8'd0;
        axi_awsize <= 3'd4;
        axi_awburst <= 2'd1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (wb_take) begin
        axi_wvalid <= 1'b1;
        axi_wdata <= wb_data;
        axi_wlast <= 1'b1;
        strobe_on <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  assign axi_wstrb = {(AXI_DATA_W/8){strobe_on}};

  // queue read data in two entries, so that a registered rready keeps the full rate
  logic r_push;
  logic r_pop_now;
  logic [1:0] r_after_pop;
  logic [1:0] r_next_valid;

  assign r_push = axi_rvalid & axi_rready & ~hold;
  assign r_pop_now = r_pop & r_entry_valid[0];
  assign r_after_pop = r_pop_now ? {1'b0, r_entry_valid[1]} : r_entry_valid;
  assign r_next_valid = hold ? 2'b00 : (r_push ? {r_after_pop[0], 1'b1} : r_after_pop);

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      r_entry_valid <= 2'b00;
      axi_rready <= 1'b0;
    end else begin
      r_entry_valid <= r_next_valid;
      axi_rready <= ~r_next_valid[1];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (r_pop_now && r_entry_valid[1]) begin
      r_entry_id[0] <= r_entry_id[1];
      r_entry_data[0] <= r_entry_data[1];
      r_entry_error[0] <= r_entry_error[1];
    end
    if (r_push && !r_after_pop[0]) begin
      r_entry_id[0] <= axi_rid;
      r_entry_data[0] <= axi_rdata;
      r_entry_error[0] <= (axi_rresp != 2'b00);
    end
    if (r_push && r_after_pop[0]) begin
      r_entry_id[1] <= axi_rid;
      r_entry_data[1] <= axi_rdata;
      r_entry_error[1] <= (axi_rresp != 2'b00);
    end
  end

  // queue write responses
  logic b_push;
  logic b_pop_now;
  logic [1:0] b_after_pop;
  logic [1:0] b_next_valid;

  assign b_push = axi_bvalid & axi_bready & ~hold;
  assign b_pop_now = b_pop & b_entry_valid[0];
  assign b_after_pop = b_pop_now ? {1'b0, b_entry_valid[1]} : b_entry_valid;
  assign b_next_valid = hold ? 2'b00 : (b_push ? {b_after_pop[0], 1'b1} : b_after_pop);

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      b_entry_valid <= 2'b00;
      axi_bready <= 1'b0;
    end else begin
      b_entry_valid <= b_next_valid;
      axi_bready <= ~b_next_valid[1];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (b_pop_now && b_entry_valid[1]) begin
      b_entry_id[0] <= b_entry_id[1];
      b_entry_error[0] <= b_entry_error[1];
    end
    if (b_push && !b_after_pop[0]) begin
      b_entry_id[0] <= axi_bid;
      b_entry_error[0] <= (axi_bresp != 2'b00);
    end
    if (b_push && b_after_pop[0]) begin
      b_entry_id[1] <= axi_bid;
      b_entry_error[1] <= (axi_bresp != 2'b00);
    end
  end

  // core clock domain

  // the toggle differs from its sample only in the first core cycle of a fabric cycle
  always_ff @(posedge core_clk) begin
    phase_sample <= fabric_toggle;
    fabric_down <= fabric_rst;
  end

  assign fabric_start = fabric_toggle ^ phase_sample;
  assign link_down = fabric_rst | fabric_down;
  assign link_start = fabric_start & ~link_down;

  // track reads by id {slice, mshr}
  assign ar_taken = link_start & ar_took;

  always_comb begin
    read_candidates = read_busy & ~read_sent;
    if (ar_offer_valid) begin
      read_candidates[ar_offer_id] = 1'b0;
    end
  end

  always_comb begin
    read_pick = 5'd0;
    for (int i = READ_IDS - 1; i >= 0; i--) begin
      if (read_candidates[i]) begin
        read_pick = i[4:0];
      end
    end
  end

  assign read_load = (~ar_offer_valid | ar_taken) & (read_candidates != '0) & ~link_down;

  // offer the head of the read data queue
  assign r_head_known = read_busy[r_entry_id[0][4:0]] & (r_entry_id[0][7:5] == 3'd0);
  assign read_valid = link_start & r_entry_valid[0] & r_head_known;
  assign read_id = r_entry_id[0][4:0];
  assign read_data = r_entry_data[0];
  assign r_stale = link_start & r_entry_valid[0] & ~r_head_known;
  assign read_done = read_valid & read_take;

  // flag the head entry's slice, taken or not
  // The fill engine's pick reads these flags instead of read_take, whose path from the head's id through
  // the read-return logic left the pick too little of its core cycle.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_waiting[s] = r_entry_valid[0] & (r_entry_id[0][4:3] == s[1:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_busy <= '0;
      read_sent <= '0;
      ar_offer_valid <= 1'b0;
      ar_offer_id <= '0;
      ar_offer_qpn <= '0;
      reads_outstanding <= '0;
    end else begin
      if (read_req_valid) begin
        read_busy[read_req_id] <= 1'b1;
      end
      if (read_done) begin
        read_busy[read_id] <= 1'b0;
        read_sent[read_id] <= 1'b0;
      end
      reads_outstanding <= reads_outstanding + {5'd0, read_req_valid} - {5'd0, read_done};

      // a fabric reset loses every request that had no response, so all of them go again
      if (link_down) begin
        read_sent <= '0;
        ar_offer_valid <= 1'b0;
      end else begin
        if (ar_taken) begin
          read_sent[ar_offer_id] <= 1'b1;
        end
        if (read_load) begin
          ar_offer_valid <= 1'b1;
          ar_offer_id <= read_pick;
          ar_offer_qpn <= read_qpn[read_pick];
        end else if (ar_taken) begin
          ar_offer_valid <= 1'b0;
        end
      end
    end
  end

  // QPN of each read id behind a clock gate, kept for a re-issue
  for (genvar i = 0; i < READ_IDS; i++) begin : g_read_qpn
    logic gated_clk;
    logic [QPN_W-1:0] stored;

    rcc_clock_gate u_gate (
      .clk(core_clk),
      .enable(read_req_valid && read_req_id == i[4:0]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= read_req_qpn;
    end

    assign read_qpn[i] = stored;
  end

  // pass write-back handshakes and responses
  assign wb_taken = link_start & aw_took;
  assign write_done = link_start & b_entry_valid[0];
  assign write_done_slot = b_entry_id[0][6:0];

  // pops reach the fabric side in the second core cycle of the fabric cycle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      r_pop <= 1'b0;
      b_pop <= 1'b0;
      axi_error_set <= 1'b0;
    end else begin
      r_pop <= read_done | r_stale;
      b_pop <= write_done;
      axi_error_set <= ((read_done | r_stale) & r_entry_error[0]) | (write_done & b_entry_error[0]);
    end
  end

endmodule
