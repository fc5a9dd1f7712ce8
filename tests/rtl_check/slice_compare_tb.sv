// Slice RTL against the synthesized netlist
module slice_compare_tb;
  import rcc_pkg::*;

  logic core_clk = 0;
  logic core_rst, scan_en, test_mode;
  logic [3:0] scan_in;
  logic sack_req_valid;
  logic [REQ_W-1:0] sack_req_data;
  logic fill_valid, fill_last;
  logic [2:0] fill_id;
  logic [63:0] fill_data;
  logic sweep_valid;
  logic [7:0] sweep_set;
  logic cfg_valid, cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic notice_req_valid;
  logic [REQ_W-1:0] notice_req_data;
  logic hole_credit, memreq_credit;

  localparam int OUT_W = 4 + 1 + 1 + 1 + 1 + 1 + 32 + 1 + HOLE_W + 1 + 1 + 1 + QPN_W + 3 + 64;
  localparam int TAG_W = 1 + 1 + 8 + 64;
  localparam int MISS_W = 1 + 1 + 6 + 6 + 64;

  // both designs on the same inputs
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0] scan_out;
    logic sack_req_credit, notice_req_credit, fill_credit, sweep_credit;
    logic cfg_resp_valid;
    logic [31:0] cfg_resp_data;
    logic hole_valid;
    logic [HOLE_W-1:0] hole_data;
    logic memreq_valid, memreq_kind, memreq_last;
    logic [QPN_W-1:0] memreq_qpn;
    logic [2:0] memreq_id;
    logic [63:0] memreq_data;
    logic [OUT_W-1:0] out;
    logic [TAG_W-1:0] tag_pins;
    logic [MISS_W-1:0] miss_pins;
    logic [3:0] line_ce;

    assign out = {scan_out, sack_req_credit, notice_req_credit, fill_credit, sweep_credit,
                  cfg_resp_valid, cfg_resp_data, hole_valid, hole_data, memreq_valid,
                  memreq_kind, memreq_last, memreq_qpn, memreq_id, memreq_data};

    if (side == 0) begin : g_rtl
      rcc_slice u_dut (.*);
      assign tag_pins = {u_dut.u_tag.u_macro.ce_in, u_dut.u_tag.u_macro.we_in,
                         u_dut.u_tag.u_macro.addr_in, u_dut.u_tag.u_macro.wd_in};
      assign miss_pins = {u_dut.u_miss.u_sram.u_macro.wen_in, u_dut.u_miss.u_sram.u_macro.ren_in,
                          u_dut.u_miss.u_sram.u_macro.raddr_in, u_dut.u_miss.u_sram.u_macro.waddr_in,
                          u_dut.u_miss.u_sram.u_macro.wdata_in};
      assign line_ce = {u_dut.g_way[3].u_line.u_macro.ce_in, u_dut.g_way[2].u_line.u_macro.ce_in,
                        u_dut.g_way[1].u_line.u_macro.ce_in, u_dut.g_way[0].u_line.u_macro.ce_in};
    end else begin : g_gate
      rcc_slice_gate u_dut (.*);
      assign tag_pins = {u_dut.\u_tag.u_macro .ce_in, u_dut.\u_tag.u_macro .we_in,
                         u_dut.\u_tag.u_macro .addr_in, u_dut.\u_tag.u_macro .wd_in};
      assign miss_pins = {u_dut.\u_miss.u_sram.u_macro .wen_in, u_dut.\u_miss.u_sram.u_macro .ren_in,
                          u_dut.\u_miss.u_sram.u_macro .raddr_in, u_dut.\u_miss.u_sram.u_macro .waddr_in,
                          u_dut.\u_miss.u_sram.u_macro .wdata_in};
      assign line_ce = {u_dut.\g_way[3].u_line.u_macro .ce_in, u_dut.\g_way[2].u_line.u_macro .ce_in,
                        u_dut.\g_way[1].u_line.u_macro .ce_in, u_dut.\g_way[0].u_line.u_macro .ce_in};
    end
  end

  int cycles, seed;
  int out_differs, tag_differs, miss_differs, line_differs;
  int tag_enables, miss_reads;
  int installs_one, holes, memreqs;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    out_differs = 0;
    tag_differs = 0;
    miss_differs = 0;
    line_differs = 0;
    tag_enables = 0;
    miss_reads = 0;
    installs_one = 0;
    holes = 0;
    memreqs = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // random inputs, functional mode
      core_rst = (cycle < 4) || ($urandom_range(0, 19999) == 0);
      sack_req_valid = $urandom_range(0, 2) == 0;
      sack_req_data = {$urandom, $urandom};
      sack_req_data[61:46] = 16'($urandom_range(0, 31));
      notice_req_valid = $urandom_range(0, 3) == 0;
      notice_req_data = {$urandom, $urandom};
      notice_req_data[61:46] = 16'($urandom_range(0, 31));
      fill_valid = $urandom_range(0, 2) == 0;
      fill_last = $urandom_range(0, 1);
      fill_id = ($urandom_range(0, 1) == 0) ? 3'd1 : 3'($urandom);
      fill_data = {$urandom, $urandom};
      sweep_valid = $urandom_range(0, 15) == 0;
      sweep_set = 8'($urandom);
      cfg_valid = $urandom_range(0, 15) == 0;
      cfg_write = $urandom_range(0, 1);
      cfg_addr = 12'($urandom);
      cfg_wdata = $urandom;
      hole_credit = $urandom_range(0, 1);
      memreq_credit = $urandom_range(0, 1);
      #1;
      if (g_side[0].out !== g_side[1].out) begin
        out_differs++;
        if (out_differs <= 3) $display("cycle %0d: outputs differ", cycle);
      end
      if (g_side[0].tag_pins !== g_side[1].tag_pins) begin
        tag_differs++;
        if (tag_differs <= 4) $display("cycle %0d: tag macro inputs differ: rtl %h gate %h", cycle, g_side[0].tag_pins, g_side[1].tag_pins);
      end
      if (g_side[0].miss_pins !== g_side[1].miss_pins) begin
        miss_differs++;
        if (miss_differs <= 3 || (cycle >= 5 && cycle < 8)) $display("cycle %0d: miss macro inputs differ: rtl %h gate %h", cycle, g_side[0].miss_pins, g_side[1].miss_pins);
      end
      if (g_side[0].line_ce !== g_side[1].line_ce) line_differs++;
      if (g_side[0].tag_pins[TAG_W-1]) tag_enables++;
      if (g_side[0].miss_pins[MISS_W-2]) miss_reads++;
      if (g_side[0].g_rtl.u_dut.u_miss.install_result && g_side[0].g_rtl.u_dut.u_miss.install_placed
          && g_side[0].g_rtl.u_dut.u_miss.install_id == 3'd1 && !core_rst) installs_one++;
      if (g_side[0].hole_valid) holes++;
      if (g_side[0].memreq_valid) memreqs++;
      core_clk = 1;
      #1;
      core_clk = 0;
      if (cycle % 20000 == 0) $display("cycle %0d: outputs %0d, tag %0d, miss %0d, line %0d differ",
                                       cycle, out_differs, tag_differs, miss_differs, line_differs);
    end
    $display("cycles %0d, tag enables %0d, miss reads %0d, installs to MSHR 1 %0d, hole cycles %0d, memreq cycles %0d",
             cycles, tag_enables, miss_reads, installs_one, holes, memreqs);
    $display("differ: outputs %0d, tag macro %0d, miss macro %0d, line ce %0d",
             out_differs, tag_differs, miss_differs, line_differs);
    if ((out_differs + tag_differs + miss_differs + line_differs) == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
