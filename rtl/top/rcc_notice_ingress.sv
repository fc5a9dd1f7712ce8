// Transmit notice ingress
module rcc_notice_ingress
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // south pins
  input  logic notice_valid,
  input  logic [NOTICE_W-1:0] notice_data,
  output logic notice_credit,

  // slice requests
  output logic [SLICES-1:0] req_valid,
  output logic [REQ_W-1:0] req_data_west,
  output logic [REQ_W-1:0] req_data_east,
  input  logic [SLICES-1:0] req_credit
);

  localparam int PTR_W = $clog2(NOTICE_DEPTH);

  logic in_valid;
  logic [NOTICE_W-1:0] in_data;

  logic [NOTICE_W-1:0] entry [NOTICE_DEPTH];
  logic [NOTICE_DEPTH-1:0] entry_clk;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] used;
  logic push;

  logic [NOTICE_W-1:0] head;
  logic [1:0] head_kind;
  logic [QPN_W-1:0] head_qpn;
  logic [1:0] head_slice;
  logic [REQ_W-1:0] head_word;
  logic head_drop;
  logic pop;
  logic send;

  logic [SLICES-1:0] credit_seen;
  logic [3:0] credit_count [SLICES];
  logic [SLICES-1:0] send_slice;
  logic [PTR_W:0] owed;

  // capture at the pins, dropping a notice that arrives during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= notice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_valid) begin
      in_data <= notice_data;
    end
  end

  // queue entries, each behind its own clock gate
  assign push = in_valid & (used != NOTICE_DEPTH[PTR_W:0]);

  for (genvar i = 0; i < NOTICE_DEPTH; i++) begin : g_entry
    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == i[PTR_W-1:0]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [NOTICE_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
  end

  // decode the head
  assign head = entry[read_ptr];
  assign head_kind = head[47:46];
  assign head_qpn = head[45:30];
  assign head_slice = qpn_slice(head_qpn);
  assign head_word = {head_kind + 2'd1, head_qpn, head[29:6], 16'd0, head[5:0]};
  assign head_drop = (head_kind == 2'd3);
  assign send = (used != '0) & ~head_drop & (credit_count[head_slice] != 4'd0);
  assign pop = send | ((used != '0) & head_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      used <= '0;
    end else begin
      write_ptr <= write_ptr + {{(PTR_W-1){1'b0}}, push};
      read_ptr <= read_ptr + {{(PTR_W-1){1'b0}}, pop};
      used <= used + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};
    end
  end

  // south repeaters toward the slices
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      send_slice[i] = send & (head_slice == i[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= send_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (send && !head_slice[1]) begin
      req_data_west <= head_word;
    end
    if (send && head_slice[1]) begin
      req_data_east <= head_word;
    end
  end

  // count notice credits of each slice
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_seen <= '0;
      for (int i = 0; i < SLICES; i++) begin
        credit_count[i] <= 4'd0;
      end
    end else begin
      credit_seen <= req_credit;
      for (int i = 0; i < SLICES; i++) begin
        credit_count[i] <= credit_count[i] + {3'd0, credit_seen[i]} - {3'd0, send_slice[i]};
      end
    end
  end

  // grant the full queue after reset, then one credit per notice that leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= NOTICE_DEPTH[PTR_W:0];
      notice_credit <= 1'b0;
    end else begin
      owed <= owed + {{PTR_W{1'b0}}, pop} - {{PTR_W{1'b0}}, owed != '0};
      notice_credit <= (owed != '0);
    end
  end

endmodule
