// Victim buffer with slot CAM
module rcc_victim_buffer
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // evicted lines
  input  logic insert_valid,
  input  logic [QPN_W-1:0] insert_qpn,
  input  logic [LINE_W-1:0] insert_line,
  output logic insert_ready,

  // fill lookups
  input  logic lookup_valid,
  input  logic [QPN_W-1:0] lookup_qpn,
  input  logic [1:0] lookup_slice,
  input  logic [2:0] lookup_id,
  output logic lookup_done,
  output logic lookup_hit,
  output logic [1:0] lookup_done_slice,
  output logic [2:0] lookup_done_id,
  output logic [QPN_W-1:0] lookup_done_qpn,
  output logic hit_valid,
  output logic [LINE_W-1:0] hit_line,
  output logic [1:0] hit_slice,
  output logic [2:0] hit_id,

  // victim SRAM
  output logic sram_ce,
  output logic sram_we,
  output logic [5:0] sram_addr,
  output logic [2*LINE_W-1:0] sram_wdata,
  input  logic [2*LINE_W-1:0] sram_rdata,

  // write-back
  output logic wb_valid,
  output logic [6:0] wb_slot,
  output logic [QPN_W-1:0] wb_qpn,
  output logic [LINE_W-1:0] wb_data,
  input  logic wb_taken,
  input  logic write_done,
  input  logic [6:0] write_done_slot,
  input  logic link_down,
  output logic writeback_done,
  output logic [7:0] slots_used
);

  localparam int SLOTS = VICTIM_SLOTS;
  localparam int WORDS = VICTIM_WORDS;

  // slot state
  logic [QPN_W-1:0] cam_qpn [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_newest;
  logic [SLOTS-1:0] slot_returned;
  logic [SLOTS-1:0] slot_sent;
  logic [SLOTS-1:0] slot_done;
  logic [WORDS-1:0] word_ordered;

  // eviction register
  logic eviction_valid;
  logic [QPN_W-1:0] eviction_qpn;
  logic [LINE_W-1:0] eviction_line;

  // word ring
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] words_used;
  logic [6:0] words_written;
  logic [1:0] staging_lines;
  logic [3:0] staging_wait;
  logic [LINE_W-1:0] staging_line [2];
  logic [6:0] insert_slot;
  logic staging_due;
  logic staging_write;
  logic lone_write;
  logic head_free;

  // lookup pipeline
  logic search_valid;
  logic search_insert;
  logic [QPN_W-1:0] search_qpn;
  logic [6:0] search_slot;
  logic [1:0] search_slice;
  logic [2:0] search_id;
  logic [SLOTS-1:0] search_match;
  logic [SLOTS-1:0] search_hits;
  logic [6:0] search_hit_slot;
  logic search_any_older_returned;
  logic result_hit;
  logic [6:0] result_slot;
  logic result_from_staging;
  logic result_take;
  logic fill_read;
  logic hit_half;
  logic hit_from_staging;

  // write-back
  logic [5:0] wb_ptr;
  logic [6:0] wb_unissued;
  logic [7:0] writes_inflight;
  logic wb_read;
  logic wb_read_pending;
  logic [1:0] hold_need;
  logic [1:0] hold_need_q;
  logic [1:0] hold_pending;
  logic [5:0] hold_word;
  logic hold_ordered;
  logic [QPN_W-1:0] hold_qpn [2];
  logic [2*LINE_W-1:0] hold_data;
  logic hold_clk;
  logic wb_half;
  logic wb_take_now;
  logic write_accept;

  // register each eviction

  // The slot store fans out to every slot, so an accepted eviction waits here a cycle before
  // stage A writes it. Ready therefore looks one cycle ahead and allows for the held eviction.
  always_ff @(posedge clk) begin
    if (rst) begin
      eviction_valid <= 1'b0;
    end else begin
      eviction_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      eviction_qpn <= insert_qpn;
      eviction_line <= insert_line;
    end
  end

  always_comb begin
    if (eviction_valid) begin
      insert_ready = (staging_lines == 2'd0);
    end else begin
      insert_ready = ((staging_lines == 2'd0) & (words_used != WORDS[6:0])) | ((staging_lines == 2'd1) & (staging_wait < 4'd14));
    end
  end

  // stage A, take an eviction or a lookup

  assign insert_slot = {tail, staging_lines[0]};

  for (genvar h = 0; h < 2; h++) begin : g_staging
    logic gated_clk;
    logic [LINE_W-1:0] stored;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(eviction_valid && insert_slot[0] == h[0]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= eviction_line;
    end

    assign staging_line[h] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= eviction_valid | lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (eviction_valid) begin
      search_insert <= 1'b1;
      search_qpn <= eviction_qpn;
      search_slot <= insert_slot;
    end else if (lookup_valid) begin
      search_insert <= 1'b0;
      search_qpn <= lookup_qpn;
      search_slice <= lookup_slice;
      search_id <= lookup_id;
    end
  end

  // stage B, search the CAM

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      search_match[i] = slot_valid[i] & (cam_qpn[i] == search_qpn);
    end
  end

  assign search_hits = search_match & slot_newest;

  // an older slot of an inserted QP must reach memory before the new one
  always_comb begin
    search_any_older_returned = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      search_any_older_returned = search_any_older_returned | (search_match[i] & slot_returned[i] & (search_slot != i[6:0]));
    end
  end

  always_comb begin
    search_hit_slot = 7'd0;
    for (int i = 0; i < SLOTS; i++) begin
      search_hit_slot = search_hit_slot | (search_hits[i] ? i[6:0] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= search_valid & ~search_insert;
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid && !search_insert) begin
      result_hit <= |search_hits;
      result_slot <= search_hit_slot;
      lookup_done_slice <= search_slice;
      lookup_done_id <= search_id;
      lookup_done_qpn <= search_qpn;
    end
  end

  assign lookup_hit = result_hit;

  // stage C, read the hit line

  assign result_take = lookup_done & result_hit;
  assign result_from_staging = (result_slot[6:1] == tail) & (staging_lines != 2'd0);
  assign fill_read = result_take & ~result_from_staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= result_take;
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      hit_slice <= lookup_done_slice;
      hit_id <= lookup_done_id;
      hit_half <= result_slot[0];
      hit_from_staging <= result_from_staging;
    end
  end

  // the staged lines stay in place for a cycle after their word is written
  always_comb begin
    if (hit_from_staging) begin
      hit_line = staging_line[hit_half];
    end else if (hit_half) begin
      hit_line = sram_rdata[2*LINE_W-1:LINE_W];
    end else begin
      hit_line = sram_rdata[LINE_W-1:0];
    end
  end

  // share the SRAM port, fill reads first

  assign words_written = words_used - {6'd0, staging_lines != 2'd0};
  assign staging_due = (staging_lines == 2'd2) | ((staging_lines == 2'd1) & (staging_wait == 4'd15));
  assign staging_write = staging_due & ~fill_read;
  assign lone_write = staging_write & (staging_lines == 2'd1);
  assign wb_read = ~fill_read & ~staging_write & ~link_down & (wb_unissued != '0) & (hold_pending == 2'b00) & ~wb_read_pending;

  assign sram_ce = fill_read | staging_write | wb_read;
  assign sram_we = staging_write;

  always_comb begin
    if (fill_read) begin
      sram_addr = result_slot[6:1];
    end else if (staging_write) begin
      sram_addr = tail;
    end else begin
      sram_addr = wb_ptr;
    end
  end

  assign sram_wdata = {(staging_lines == 2'd2) ? staging_line[1] : {LINE_W{1'b0}}, staging_line[0]};

  // offer the held word one slot at a time

  assign wb_half = ~hold_pending[0];
  // a word that follows a returned slot of its QP offers each slot only with no write in flight
  assign wb_valid = (hold_pending != 2'b00) & (~hold_ordered | (writes_inflight == '0));
  assign wb_slot = {hold_word, wb_half};
  assign wb_qpn = hold_qpn[wb_half];
  assign wb_data = wb_half ? hold_data[2*LINE_W-1:LINE_W] : hold_data[LINE_W-1:0];
  assign wb_take_now = wb_taken & wb_valid;
  assign hold_need = {slot_valid[{wb_ptr, 1'b1}] & ~slot_done[{wb_ptr, 1'b1}], slot_valid[{wb_ptr, 1'b0}] & ~slot_done[{wb_ptr, 1'b0}]};
  assign write_accept = write_done & slot_sent[write_done_slot] & ~slot_done[write_done_slot];

  rcc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(wb_read_pending),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    if (wb_read) begin
      hold_need_q <= hold_need;
      hold_ordered <= word_ordered[wb_ptr];
      hold_word <= wb_ptr;
      hold_qpn[0] <= cam_qpn[{wb_ptr, 1'b0}];
      hold_qpn[1] <= cam_qpn[{wb_ptr, 1'b1}];
    end
  end

  // free the oldest word once both its slots are back
  assign head_free = (words_written != '0) & slot_done[{head, 1'b0}] & slot_done[{head, 1'b1}];

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_done <= 1'b0;
    end else begin
      writeback_done <= write_accept;
    end
  end

  // update each slot

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic gated_clk;
    logic [QPN_W-1:0] stored;
    logic insert_here;
    logic partner_clear;
    logic lone_here;
    logic free_here;
    logic hit_here;
    logic older_here;
    logic taken_here;
    logic done_here;

    assign insert_here = eviction_valid & (insert_slot == i[6:0]);
    assign partner_clear = eviction_valid & (staging_lines == 2'd0) & (i % 2 == 1) & (tail == i[6:1]);
    assign lone_here = lone_write & (i % 2 == 1) & (tail == i[6:1]);
    assign free_here = head_free & (head == i[6:1]);
    assign hit_here = result_take & (result_slot == i[6:0]);
    assign older_here = search_valid & search_insert & search_match[i] & (search_slot != i[6:0]);
    assign taken_here = wb_take_now & (wb_slot == i[6:0]);
    assign done_here = write_accept & (write_done_slot == i[6:0]);

    // QPN behind a clock gate
    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(insert_here),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= eviction_qpn;
    end

    assign cam_qpn[i] = stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[i] <= 1'b0;
        slot_newest[i] <= 1'b0;
        slot_returned[i] <= 1'b0;
        slot_sent[i] <= 1'b0;
        slot_done[i] <= 1'b0;
      end else if (insert_here) begin
        slot_valid[i] <= 1'b1;
        slot_newest[i] <= 1'b1;
        slot_returned[i] <= 1'b0;
        slot_sent[i] <= 1'b0;
        slot_done[i] <= 1'b0;
      end else begin
        if (partner_clear || free_here) begin
          slot_valid[i] <= 1'b0;
        end
        if (older_here || free_here) begin
          slot_newest[i] <= 1'b0;
        end
        if (hit_here) begin
          slot_returned[i] <= 1'b1;
        end

        // a fabric reset loses every write without a response
        if (link_down) begin
          slot_sent[i] <= 1'b0;
        end else if (taken_here) begin
          slot_sent[i] <= 1'b1;
        end

        // an empty partner counts as written back
        if (partner_clear) begin
          slot_done[i] <= 1'b0;
        end else if (lone_here || done_here) begin
          slot_done[i] <= 1'b1;
        end
      end
    end
  end

  // advance the ring

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ordered <= '0;
      head <= '0;
      tail <= '0;
      words_used <= '0;
      staging_lines <= '0;
      staging_wait <= '0;
      wb_ptr <= '0;
      wb_unissued <= '0;
      writes_inflight <= '0;
      wb_read_pending <= 1'b0;
      hold_pending <= '0;
      slots_used <= '0;
    end else begin
      if (search_valid && search_insert && search_any_older_returned) begin
        word_ordered[search_slot[6:1]] <= 1'b1;
      end

      // wait for a partner, at most 16 cycles
      if (staging_lines == 2'd1 && staging_wait != 4'd15) begin
        staging_wait <= staging_wait + 4'd1;
      end

      // write the staged word whole
      if (staging_write) begin
        tail <= tail + 6'd1;
        staging_lines <= 2'd0;
      end

      if (eviction_valid) begin
        staging_lines <= staging_lines + 2'd1;
        if (staging_lines == 2'd0) begin
          word_ordered[tail] <= 1'b0;
          staging_wait <= 4'd0;
        end
      end

      // read a word for write-back, then offer its slots one at a time
      wb_read_pending <= wb_read;
      if (wb_read) begin
        wb_ptr <= wb_ptr + 6'd1;
      end
      if (wb_read_pending) begin
        hold_pending <= hold_need_q;
      end
      if (wb_take_now) begin
        hold_pending[wb_half] <= 1'b0;
      end
      writes_inflight <= writes_inflight + {7'd0, wb_take_now} - {7'd0, write_accept};
      wb_unissued <= wb_unissued + {6'd0, staging_write} - {6'd0, wb_read};

      // free the head word
      if (head_free) begin
        head <= head + 6'd1;
      end
      words_used <= words_used + {6'd0, eviction_valid && staging_lines == 2'd0} - {6'd0, head_free};
      slots_used <= slots_used + {7'd0, eviction_valid}
                    - {7'd0, head_free & slot_valid[{head, 1'b0}]}
                    - {7'd0, head_free & slot_valid[{head, 1'b1}]};

      // a fabric reset restarts write-back from the oldest word
      if (link_down) begin
        writes_inflight <= '0;
        wb_ptr <= head_free ? head + 6'd1 : head;
        wb_unissued <= words_written + {6'd0, staging_write} - {6'd0, head_free};
        wb_read_pending <= 1'b0;
        hold_pending <= 2'b00;
      end
    end
  end

endmodule
