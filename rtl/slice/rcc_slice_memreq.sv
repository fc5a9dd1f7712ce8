// Slice memory request port
module rcc_slice_memreq
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // evicted dirty line from S2
  input  logic evict_valid,
  input  logic [QPN_W-1:0] evict_qpn,
  input  logic [LINE_W-1:0] evict_line,
  output logic evict_room,

  // fill requests of the MSHRs
  input  logic fill_request_valid,
  input  logic [2:0] fill_request_id,
  input  logic [QPN_W-1:0] fill_request_qpn,
  output logic fill_request_take,
  input  logic fill_returned,

  // port
  output logic memreq_valid,
  output logic memreq_kind,
  output logic memreq_last,
  output logic [QPN_W-1:0] memreq_qpn,
  output logic [2:0] memreq_id,
  output logic [63:0] memreq_data,
  input  logic memreq_credit
);

  localparam int SLOTS = 2;

  // buffer evicted lines
  logic [QPN_W-1:0] slot_qpn [SLOTS];
  logic [LINE_W-1:0] slot_line [SLOTS];
  logic slot_read;
  logic slot_write;
  logic [1:0] slot_count;
  logic beat;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic slot_load;

    assign slot_load = evict_valid & (slot_write == 1'(slot));

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    logic [QPN_W-1:0] qpn_data;
    logic [LINE_W-1:0] line_data;

    always_ff @(posedge slot_clk) begin
      qpn_data <= evict_qpn;
      line_data <= evict_line;
    end

    assign slot_qpn[slot] = qpn_data;
    assign slot_line[slot] = line_data;
  end

  assign evict_room = (slot_count != 2'd2);

  // count memreq credits
  logic credit_return;
  logic [2:0] credits;
  logic send;
  logic send_evict;

  // send a fill request only once the previous fill has left the fill
  // buffer. The top takes a fill request only with the slice's fill credit,
  // so an earlier one would block the evictions behind it while the install
  // that frees the credit waits for an eviction slot.
  logic fill_outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_outstanding <= 1'b0;
    end else if (fill_request_take) begin
      fill_outstanding <= 1'b1;
    end else if (fill_returned) begin
      fill_outstanding <= 1'b0;
    end
  end

  assign send_evict = (slot_count != 2'd0);
  assign send = (credits != 3'd0) & (send_evict | (fill_request_valid & ~fill_outstanding));
  assign fill_request_take = send & ~send_evict;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits <= 3'(MEMREQ_CREDITS);
    end else begin
      credit_return <= memreq_credit;
      credits <= credits - {2'd0, send} + {2'd0, credit_return};
    end
  end

  // send evictions as two beats, ahead of any waiting fill request
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read <= 1'b0;
      slot_write <= 1'b0;
      slot_count <= '0;
      beat <= 1'b0;
    end else begin
      if (evict_valid) begin
        slot_write <= ~slot_write;
      end
      if (send && send_evict) begin
        beat <= ~beat;
        if (beat) begin
          slot_read <= ~slot_read;
        end
      end
      slot_count <= slot_count + {1'b0, evict_valid} - {1'b0, send & send_evict & beat};
    end
  end

  // load the port register
  always_ff @(posedge clk) begin
    if (rst) begin
      memreq_valid <= 1'b0;
      memreq_kind <= 1'b0;
      memreq_last <= 1'b0;
      memreq_qpn <= '0;
      memreq_id <= '0;
      memreq_data <= '0;
    end else begin
      memreq_valid <= send;
      if (send && send_evict) begin
        memreq_kind <= 1'b1;
        memreq_last <= beat;
        memreq_qpn <= slot_qpn[slot_read];
        memreq_id <= '0;
        memreq_data <= beat ? slot_line[slot_read][127:64] : slot_line[slot_read][63:0];
      end else if (send) begin
        memreq_kind <= 1'b0;
        memreq_last <= 1'b1;
        memreq_qpn <= fill_request_qpn;
        memreq_id <= fill_request_id;
        memreq_data <= '0;
      end
    end
  end

endmodule
