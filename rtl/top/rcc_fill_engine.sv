// Fill engine
module rcc_fill_engine
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // memreq streams from the slices
  input  logic [SLICES-1:0] memreq_valid,
  input  logic [SLICES-1:0] memreq_kind,
  input  logic [SLICES-1:0] memreq_last,
  input  logic [SLICES-1:0][QPN_W-1:0] memreq_qpn,
  input  logic [SLICES-1:0][2:0] memreq_id,
  input  logic [SLICES-1:0][63:0] memreq_data,
  output logic [SLICES-1:0] memreq_credit,

  // fill return along the north strip
  output logic [SLICES-1:0] fill_valid,
  output logic [SLICES-1:0] fill_last,
  output logic [SLICES-1:0][2:0] fill_id,
  output logic [SLICES-1:0][63:0] fill_data,
  input  logic [SLICES-1:0] fill_credit,

  // victim buffer
  output logic insert_valid,
  output logic [QPN_W-1:0] insert_qpn,
  output logic [LINE_W-1:0] insert_line,
  input  logic insert_ready,
  output logic lookup_valid,
  output logic [QPN_W-1:0] lookup_qpn,
  output logic [1:0] lookup_slice,
  output logic [2:0] lookup_id,
  input  logic lookup_done,
  input  logic lookup_hit,
  input  logic [1:0] lookup_done_slice,
  input  logic [2:0] lookup_done_id,
  input  logic [QPN_W-1:0] lookup_done_qpn,
  input  logic hit_valid,
  input  logic [LINE_W-1:0] hit_line,
  input  logic [1:0] hit_slice,
  input  logic [2:0] hit_id,

  // context memory reads
  output logic read_req_valid,
  output logic [4:0] read_req_id,
  output logic [QPN_W-1:0] read_req_qpn,
  input  logic read_valid,
  input  logic [4:0] read_id,
  input  logic [LINE_W-1:0] read_data,
  output logic read_take,
  input  logic [SLICES-1:0] read_waiting,

  // events
  output logic fill_served,
  output logic victim_hit
);

  localparam int BEAT_W = 1 + 1 + QPN_W + 3 + 64;
  localparam int BUFFER_PTR_W = $clog2(MEMREQ_CREDITS);

  // per-slice buffers at the west end
  logic [SLICES-1:0] arrive_valid;
  logic [SLICES-1:0][BEAT_W-1:0] arrive_beat;
  logic [BEAT_W-1:0] beat_entry [SLICES][MEMREQ_CREDITS];
  logic [BUFFER_PTR_W-1:0] buffer_write_ptr [SLICES];
  logic [BUFFER_PTR_W-1:0] buffer_read_ptr [SLICES];
  logic [BUFFER_PTR_W:0] buffer_used [SLICES];
  logic [SLICES-1:0][BEAT_W-3:0] head_body;
  logic [SLICES-1:0][63:0] next_data;
  logic [SLICES-1:0] head_is_evict;
  logic [SLICES-1:0] head_last;
  logic [SLICES-1:0] next_last;
  logic [SLICES-1:0] head_complete;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] pick;
  logic [1:0] pick_slice;
  logic pick_any;
  logic pick_evict;
  logic [BEAT_W-3:0] picked_head;
  logic [63:0] picked_next;
  logic [1:0] turn;
  logic [SLICES-1:0][1:0] pop_count;
  logic [2:0] owed [SLICES];
  logic [SLICES-1:0] credit_pulse;

  // fill credits and lookup spacing
  logic [SLICES-1:0] credit_back;
  logic [1:0] fill_credits [SLICES];
  logic lookup_last;
  logic evict_last;
  logic [SLICES-1:0] lookup_use;
  logic [SLICES-1:0] miss_restore;
  logic [SLICES-1:0] read_use;
  logic [1:0] read_slice;

  // sender
  logic upper_beat_valid;
  logic [1:0] upper_beat_slice;
  logic [2:0] upper_beat_id;
  logic [63:0] upper_beat_data;
  logic send_valid;
  logic [1:0] send_slice;
  logic send_last;
  logic [2:0] send_id;
  logic [63:0] send_data;
  logic [LINE_W-1:0] take_line;

  // carry memreq beats to the west end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int STAGES = west_stages(s);
    logic [STAGES-1:0] pipe_valid;
    logic [BEAT_W-1:0] pipe_beat [STAGES];
    logic [MEMREQ_CREDITS-1:0] entry_clk;
    logic [BEAT_W-1:0] head_beat;
    logic [BEAT_W-1:0] next_beat;
    logic [STAGES-1:0] credit_pipe;

    // carry beats toward the west end
    always_ff @(posedge clk) begin
      if (rst) begin
        pipe_valid <= '0;
      end else begin
        pipe_valid <= STAGES'({pipe_valid, memreq_valid[s]});
      end
    end

    always_ff @(posedge clk) begin
      if (memreq_valid[s]) begin
        pipe_beat[0] <= {memreq_kind[s], memreq_last[s], memreq_qpn[s], memreq_id[s], memreq_data[s]};
      end
      for (int i = 1; i < STAGES; i++) begin
        if (pipe_valid[i-1]) begin
          pipe_beat[i] <= pipe_beat[i-1];
        end
      end
    end

    assign arrive_valid[s] = pipe_valid[STAGES-1];
    assign arrive_beat[s] = pipe_beat[STAGES-1];

    // buffer entries behind clock gates
    for (genvar e = 0; e < MEMREQ_CREDITS; e++) begin : g_entry
      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(arrive_valid[s] && buffer_write_ptr[s] == e[BUFFER_PTR_W-1:0]),
        .scan_en(scan_en),
        .gated_clk(entry_clk[e])
      );

      logic [BEAT_W-1:0] stored;

      always_ff @(posedge entry_clk[e]) begin
        stored <= arrive_beat[s];
      end

      assign beat_entry[s][e] = stored;
    end

    assign head_beat = beat_entry[s][buffer_read_ptr[s]];
    assign next_beat = beat_entry[s][buffer_read_ptr[s] + 1'b1];
    assign head_is_evict[s] = head_beat[BEAT_W-1];
    assign head_last[s] = head_beat[BEAT_W-2];
    assign head_body[s] = head_beat[BEAT_W-3:0];
    assign next_last[s] = next_beat[BEAT_W-2];
    assign next_data[s] = next_beat[63:0];

    // a message is complete once its last beat has arrived
    assign head_complete[s] = (buffer_used[s] != '0) & (head_last[s] | ((buffer_used[s] >= 2) & next_last[s]));

    // a fill request needs the lookup token and the slice's fill credit; an eviction needs both beats and room
    // A fill request also waits while a read response of its slice heads the read queue, so that the
    // two never spend the one fill credit in one cycle.
    assign eligible[s] = head_complete[s] & (head_is_evict[s] ? insert_ready : (~lookup_last & ~evict_last & (fill_credits[s] != 2'd0) & ~read_waiting[s]));
    assign pop_count[s] = pick[s] ? (head_last[s] ? 2'd1 : 2'd2) : 2'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_write_ptr[s] <= '0;
        buffer_read_ptr[s] <= '0;
        buffer_used[s] <= '0;
        owed[s] <= '0;
        credit_pulse[s] <= 1'b0;
      end else begin
        buffer_write_ptr[s] <= buffer_write_ptr[s] + {{(BUFFER_PTR_W-1){1'b0}}, arrive_valid[s]};
        buffer_read_ptr[s] <= buffer_read_ptr[s] + BUFFER_PTR_W'(pop_count[s]);
        buffer_used[s] <= buffer_used[s] + {{BUFFER_PTR_W{1'b0}}, arrive_valid[s]} - (BUFFER_PTR_W+1)'(pop_count[s]);
        owed[s] <= owed[s] + {1'b0, pop_count[s]} - {2'd0, owed[s] != 3'd0};
        credit_pulse[s] <= (owed[s] != 3'd0);
      end
    end

    // return one beat credit a cycle back to the slice
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_pipe <= '0;
      end else begin
        credit_pipe <= STAGES'({credit_pipe, credit_pulse[s]});
      end
    end

    assign memreq_credit[s] = credit_pipe[STAGES-1];
  end

  // pick one message a cycle, round robin

  always_comb begin
    pick = '0;
    pick_slice = turn;
    pick_any = 1'b0;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (eligible[turn + i[1:0]]) begin
        pick_slice = turn + i[1:0];
      end
    end
    if (eligible != '0) begin
      pick_any = 1'b1;
      pick[pick_slice] = 1'b1;
    end
  end

  assign pick_evict = pick_any & head_is_evict[pick_slice];

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
    end else if (pick_any) begin
      turn <= pick_slice + 2'd1;
    end
  end

  assign picked_head = head_body[pick_slice];
  assign picked_next = next_data[pick_slice];

  // hand an eviction to the victim buffer
  assign insert_valid = pick_evict;
  assign insert_qpn = picked_head[82:67];
  assign insert_line = {picked_next, picked_head[63:0]};

  // search the victim buffer for a fill request
  assign lookup_valid = pick_any & ~pick_evict;
  assign lookup_qpn = picked_head[82:67];
  assign lookup_slice = pick_slice;
  assign lookup_id = picked_head[66:64];

  // send a miss to context memory
  assign read_req_valid = lookup_done & ~lookup_hit;
  assign read_req_id = {lookup_done_slice, lookup_done_id};
  assign read_req_qpn = lookup_done_qpn;

  // lookups go at most every other cycle, so that a hit line always finds the sender free
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_last <= 1'b0;
    end else begin
      lookup_last <= lookup_valid;
    end
  end

  // The victim buffer holds an eviction a cycle before its search stage, so hold a fill request
  // picked right after an eviction for one cycle. Its lookup then finds the evicted line.
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_last <= 1'b0;
    end else begin
      evict_last <= pick_evict;
    end
  end

  // count fill credits

  for (genvar s = 0; s < SLICES; s++) begin : g_fill_credit
    localparam int STAGES = west_stages(s);
    logic [STAGES-1:0] pipe;

    always_ff @(posedge clk) begin
      if (rst) begin
        pipe <= '0;
      end else begin
        pipe <= STAGES'({pipe, fill_credit[s]});
      end
    end

    assign credit_back[s] = pipe[STAGES-1];
    assign lookup_use[s] = lookup_valid & (pick_slice == s[1:0]);
    assign miss_restore[s] = read_req_valid & (lookup_done_slice == s[1:0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_credits[s] <= 2'd1;
      end else begin
        fill_credits[s] <= fill_credits[s] + {1'b0, credit_back[s]} + {1'b0, miss_restore[s]} - {1'b0, lookup_use[s]} - {1'b0, read_use[s]};
      end
    end
  end

  // send each line as two beats

  assign read_slice = read_id[4:3];
  // a hit line comes the cycle after its lookup completes and always goes first
  assign read_take = read_valid & ~upper_beat_valid & ~hit_valid & ~(lookup_done & lookup_hit) & (fill_credits[read_slice] != 2'd0);

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      read_use[i] = read_take & (read_slice == i[1:0]);
    end
  end

  assign take_line = hit_valid ? hit_line : read_data;
  assign send_valid = hit_valid | read_take | upper_beat_valid;
  assign send_slice = upper_beat_valid ? upper_beat_slice : (hit_valid ? hit_slice : read_slice);
  assign send_id = upper_beat_valid ? upper_beat_id : (hit_valid ? hit_id : read_id[2:0]);
  assign send_last = upper_beat_valid;
  assign send_data = upper_beat_valid ? upper_beat_data : take_line[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_beat_valid <= 1'b0;
      fill_served <= 1'b0;
      victim_hit <= 1'b0;
    end else begin
      upper_beat_valid <= hit_valid | read_take;
      fill_served <= hit_valid | read_take;
      victim_hit <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid || read_take) begin
      upper_beat_slice <= send_slice;
      upper_beat_id <= send_id;
      upper_beat_data <= take_line[LINE_W-1:64];
    end
  end

  // return fills along the north strip, one stage for slices 0 and 1 and one for 2 and 3

  logic west_valid;
  logic [1:0] west_slice;
  logic west_last;
  logic [2:0] west_id;
  logic [63:0] west_data;
  logic east_last;
  logic [2:0] east_id;
  logic [63:0] east_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      fill_valid <= '0;
    end else begin
      west_valid <= send_valid & send_slice[1];
      fill_valid[0] <= send_valid & (send_slice == 2'd0);
      fill_valid[1] <= send_valid & (send_slice == 2'd1);
      fill_valid[2] <= west_valid & (west_slice == 2'd2);
      fill_valid[3] <= west_valid & (west_slice == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      west_slice <= send_slice;
      west_last <= send_last;
      west_id <= send_id;
      west_data <= send_data;
    end
    if (west_valid) begin
      east_last <= west_last;
      east_id <= west_id;
      east_data <= west_data;
    end
  end

  assign fill_last = {east_last, east_last, west_last, west_last};
  assign fill_id = {east_id, east_id, west_id, west_id};
  assign fill_data = {east_data, east_data, west_data, west_data};

endmodule
