// Four-state reset check of rcc_top
`timescale 1ns/1ps

module rcc_xprop_tb;

  import rcc_pkg::*;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic sack_valid = 1'b0;
  logic [SACK_W-1:0] sack_data = '0;
  logic notice_valid = 1'b0;
  logic [NOTICE_W-1:0] notice_data = '0;
  logic rtx_ready = 1'b1;
  logic axi_awready = 1'b1;
  logic axi_wready = 1'b1;
  logic [AXI_ID_W-1:0] axi_bid = '0;
  logic [1:0] axi_bresp = 2'b00;
  logic axi_bvalid = 1'b0;
  logic axi_arready = 1'b1;
  logic [AXI_ID_W-1:0] axi_rid = '0;
  logic [AXI_DATA_W-1:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 2'b00;
  logic axi_rlast = 1'b1;
  logic axi_rvalid = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;

  logic sack_ready;
  logic notice_credit;
  logic rtx_valid;
  logic [RTX_W-1:0] rtx_data;
  logic [AXI_ID_W-1:0] axi_awid;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic [AXI_DATA_W-1:0] axi_wdata;
  logic [AXI_DATA_W/8-1:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_bready;
  logic [AXI_ID_W-1:0] axi_arid;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_rready;
  logic [19:0] scan_out;

  rcc_top dut (.*);

  // clocks: fabric at half rate, rising edges aligned
  always #0.5555 core_clk = ~core_clk;
  always @(posedge core_clk) fabric_clk <= ~fabric_clk;

  int errors = 0;
  int checked = 0;
  bit skip_reset;
  bit checking = 1'b0;

  // control outputs that must never be unknown once reset has acted
  task automatic check_controls(input string when_text);
    logic [7:0] controls;
    controls = {sack_ready, notice_credit, rtx_valid, axi_awvalid, axi_wvalid,
                axi_bready, axi_arvalid, axi_rready};
    checked++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10) begin
        $display("XPROP: unknown control output %b at %0t (%s)", controls, $time, when_text);
      end
    end

    // stop early once the failure is clear
    if (errors == 50) begin
      $display("XPROP: %0d cycles checked, %0d with an unknown control output", checked, errors);
      $display("XPROP FAIL");
      $finish;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_controls("after reset");
    end
  end

  // answer AXI reads with zero lines
  always @(posedge fabric_clk) begin
    axi_rvalid <= axi_arvalid & axi_arready;
    axi_rid <= axi_arid;
    axi_bvalid <= axi_awvalid & axi_awready;
    axi_bid <= axi_awid;
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    $display("XPROP: reset %s", skip_reset ? "skipped (negative test)" : "applied for 16 core cycles");
    if (skip_reset) begin
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    $display("XPROP: checking control outputs every cycle");

    // idle through the tag clear
    repeat (400) @(posedge core_clk);

    // a few SACKs and notices for spread QPs
    for (int index = 0; index < 16; index++) begin
      @(negedge core_clk);
      sack_valid = 1'b1;
      sack_data = '0;
      sack_data[85:70] = 16'(index * 7);
      sack_data[63:40] = 24'd10;
      while (1) begin
        @(posedge core_clk);
        if (sack_ready) break;
      end
    end
    @(negedge core_clk);
    sack_valid = 1'b0;
    repeat (600) @(posedge core_clk);

    $display("XPROP: %0d cycles checked, %0d with an unknown control output", checked, errors);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
