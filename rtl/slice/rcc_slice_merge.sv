// Slice S2 merge stage
module rcc_slice_merge
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // operation in S2
  input  logic op_valid,
  input  logic [1:0] op_type,
  input  logic [REQ_W-1:0] op_req,
  input  logic [7:0] op_set,
  input  logic [1:0] op_way,
  input  logic match_merge,
  input  logic match_advance,
  input  logic match_post,
  input  logic match_written,
  input  logic [PSN_W-1:0] op_range_first,
  input  logic [PSN_W-1:0] op_range_end,
  input  logic [3*(PSN_W-8)-1:0] op_high_next,
  input  logic [3*(PSN_W-8)-1:0] op_high_previous,
  input  logic [PSN_W-1:0] op_jump_base,

  // operation entering next cycle
  input  logic next_valid,
  input  logic [1:0] next_type,
  input  logic [1:0] next_kind,
  input  logic [PSN_W-1:0] next_psn,
  input  logic [7:0] next_count,
  input  logic next_match_merge,
  input  logic [PSN_W-1:0] next_range_end,
  input  logic [PSN_W-9:0] next_ack_high_next,
  input  logic [PSN_W-9:0] next_ack_high_previous,
  input  logic [PSN_W-9:0] next_end_high_next,
  input  logic [PSN_W-9:0] next_end_high_previous,

  // line sources
  input  logic [LINE_W-1:0] array_line,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [PSN_W-1:0] advance_base,
  input  logic [WINDOW-1:0] advance_bitmap,
  input  logic [6:0] advance_high,
  input  logic [6:0] advance_posted,
  input  logic [PSN_W-1:0] post_base,
  input  logic [WINDOW-1:0] post_bitmap,
  input  logic [6:0] post_high,
  input  logic [6:0] post_posted,
  input  logic [PSN_W-1:0] written_base,
  input  logic [WINDOW-1:0] written_bitmap,
  input  logic [6:0] written_high,
  input  logic [6:0] written_posted,

  // stall of S0 to S2 for one cycle
  output logic hold,

  // S2 register, merged line before the advance
  output logic merge_valid,
  output logic [1:0] merge_type,
  output logic [1:0] merge_kind,
  output logic [QPN_W-1:0] merge_qpn,
  output logic [7:0] merge_offset,
  output logic [7:0] merge_count,
  output logic [PATH_W-1:0] merge_path,
  output logic [7:0] merge_set,
  output logic [1:0] merge_way,
  output logic [PSN_W-1:0] merge_base,
  output logic [WINDOW-1:0] merge_bitmap,
  output logic [7:0] merge_high,
  output logic [6:0] merge_posted,
  output logic merge_jump,
  output logic [PSN_W-1:0] merge_jump_base,
  output logic [9:0] merge_range_start,
  output logic [9:0] merge_range_end
);

  localparam int SOURCES = 5;
  localparam int SOURCE_MERGE = 0;
  localparam int SOURCE_ADVANCE = 1;
  localparam int SOURCE_POST = 2;
  localparam int SOURCE_WRITTEN = 3;
  localparam int SOURCE_ARRAY = 4;

  // decode the request
  logic [1:0] kind;
  logic [PSN_W-1:0] psn;
  logic [7:0] count;
  logic is_sack;
  logic is_send;
  logic is_open;

  assign kind = op_req[63:62];
  assign psn = op_req[45:22];
  assign count = op_req[13:6];
  assign is_sack = (op_type == OP_UPDATE) & (kind == REQ_KIND_SACK);
  assign is_send = (op_type == OP_UPDATE) & (kind == REQ_KIND_SEND);
  assign is_open = (op_type == OP_UPDATE) & (kind == REQ_KIND_OPEN);

  // drop the bits above the line fields, which are always zero
  logic [LINE_W-LINE_USED_W-1:0] unused_array;
  logic [LINE_W-LINE_USED_W-1:0] unused_fill;

  assign unused_array = array_line[LINE_W-1:LINE_USED_W];
  assign unused_fill = fill_line[LINE_W-1:LINE_USED_W];

  // collect the source lines
  logic [PSN_W-1:0] source_base [SOURCES];
  logic [WINDOW-1:0] source_bitmap [SOURCES];
  logic [7:0] source_high [SOURCES];
  logic [6:0] source_posted [SOURCES];

  assign source_base[SOURCE_MERGE] = merge_base;
  assign source_bitmap[SOURCE_MERGE] = merge_bitmap;
  assign source_high[SOURCE_MERGE] = merge_high;
  assign source_posted[SOURCE_MERGE] = merge_posted;
  assign source_base[SOURCE_ADVANCE] = advance_base;
  assign source_bitmap[SOURCE_ADVANCE] = advance_bitmap;
  assign source_high[SOURCE_ADVANCE] = {1'b0, advance_high};
  assign source_posted[SOURCE_ADVANCE] = advance_posted;
  assign source_base[SOURCE_POST] = post_base;
  assign source_bitmap[SOURCE_POST] = post_bitmap;
  assign source_high[SOURCE_POST] = {1'b0, post_high};
  assign source_posted[SOURCE_POST] = post_posted;
  assign source_base[SOURCE_WRITTEN] = written_base;
  assign source_bitmap[SOURCE_WRITTEN] = written_bitmap;
  assign source_high[SOURCE_WRITTEN] = {1'b0, written_high};
  assign source_posted[SOURCE_WRITTEN] = written_posted;
  assign source_base[SOURCE_ARRAY] = array_line[LINE_BASE_LSB +: PSN_W];
  assign source_bitmap[SOURCE_ARRAY] = array_line[LINE_BITMAP_LSB +: WINDOW];
  assign source_high[SOURCE_ARRAY] = {1'b0, array_line[LINE_HIGH_LSB +: 7]};
  assign source_posted[SOURCE_ARRAY] = array_line[LINE_POSTED_LSB +: 7];

  // merge against each source's own base in parallel
  logic [WINDOW-1:0] merged_bitmap [SOURCES];
  logic [7:0] merged_high [SOURCES];
  logic merged_jump [SOURCES];
  logic merged_tail [SOURCES];
  logic [9:0] merged_start [SOURCES];
  logic [9:0] merged_end [SOURCES];

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    logic [10:0] distance;
    logic [6:0] ack_near;
    logic [6:0] start_near;
    logic [6:0] end_near;
    logic behind;
    logic jump;
    logic [10:0] range_start;
    logic [10:0] range_end;
    logic range_valid;
    logic [WINDOW-1:0] mask;
    logic [7:0] send_high;

    // measure ack and range from this source's base
    rcc_slice_distance u_ack_distance (
      .value(psn),
      .value_high_next(op_high_next[0 +: PSN_W-8]),
      .value_high_previous(op_high_previous[0 +: PSN_W-8]),
      .base(source_base[source]),
      .distance(distance),
      .near(ack_near)
    );

    rcc_slice_distance u_start_distance (
      .value(op_range_first),
      .value_high_next(op_high_next[PSN_W-8 +: PSN_W-8]),
      .value_high_previous(op_high_previous[PSN_W-8 +: PSN_W-8]),
      .base(source_base[source]),
      .distance(range_start),
      .near(start_near)
    );

    rcc_slice_distance u_end_distance (
      .value(op_range_end),
      .value_high_next(op_high_next[2*(PSN_W-8) +: PSN_W-8]),
      .value_high_previous(op_high_previous[2*(PSN_W-8) +: PSN_W-8]),
      .base(source_base[source]),
      .distance(range_end),
      .near(end_near)
    );

    assign behind = distance[10];
    assign jump = ~behind & (distance > 11'(WINDOW));
    assign range_valid = ~jump & (count != 8'd0) & ~range_end[10] & (range_end != 11'd0);

    // build the ack and range mask
    logic [WINDOW-1:0] below_ack;
    logic [WINDOW-1:0] before_start;
    logic [WINDOW-1:0] before_end;
    logic [WINDOW-1:0] from_start;
    logic [WINDOW-1:0] to_end;

    logic [WINDOW-1:0] below_near_ack;

    rcc_slice_thermometer #(.BITS(7), .WIDTH(WINDOW)) u_ack (
      .value(ack_near),
      .above(below_near_ack)
    );

    assign below_ack = (behind | jump) ? '0 : below_near_ack;

    rcc_slice_thermometer #(.BITS(7), .WIDTH(WINDOW)) u_start (
      .value(start_near),
      .above(before_start)
    );

    rcc_slice_thermometer #(.BITS(7), .WIDTH(WINDOW)) u_end (
      .value(end_near),
      .above(before_end)
    );

    logic start_below;
    logic start_beyond;

    assign start_below = range_start[10];
    assign start_beyond = (range_start[9:7] != 3'd0);

    always_comb begin
      if (start_below) begin
        from_start = '1;
      end else if (start_beyond) begin
        from_start = '0;
      end else begin
        from_start = ~before_start;
      end
    end

    assign to_end = (range_end[9:7] != 3'd0) ? '1 : before_end;
    assign mask = below_ack | ({WINDOW{range_valid}} & from_start & to_end);

    assign merged_bitmap[source] = is_sack ? (source_bitmap[source] | mask) : source_bitmap[source];
    assign merged_jump[source] = is_sack & jump;
    assign merged_tail[source] = is_sack & (jump | (range_valid & (range_end > 11'(WINDOW))));
    assign merged_start[source] = (is_sack & range_valid) ? (range_start[10] ? 10'd0 : range_start[9:0]) : 10'd0;
    assign merged_end[source] = (is_sack & range_valid) ? range_end[9:0] : 10'd0;

    // raise high water for a new send, 8 bits before the advance
    assign send_high = (distance[10:8] == 3'd0) & (distance[7:0] != 8'hFF) ? (distance[7:0] + 8'd1) : 8'hFF;
    assign merged_high[source] = (is_send & ~behind & (send_high > source_high[source])) ? send_high : source_high[source];
  end

  // pick the youngest source
  logic from_merge;
  logic [2:0] source_select;

  assign from_merge = match_merge & merge_valid;

  always_comb begin
    if (from_merge) begin
      source_select = 3'(SOURCE_MERGE);
    end else if (match_advance) begin
      source_select = 3'(SOURCE_ADVANCE);
    end else if (match_post) begin
      source_select = 3'(SOURCE_POST);
    end else if (match_written) begin
      source_select = 3'(SOURCE_WRITTEN);
    end else begin
      source_select = 3'(SOURCE_ARRAY);
    end
  end


  // select the next S2 register
  logic [PSN_W-1:0] next_base;
  logic [WINDOW-1:0] next_bitmap;
  logic [7:0] next_high;
  logic [6:0] next_posted;
  logic next_jump;
  logic next_tail;

  logic [9:0] next_start;
  logic [9:0] next_end;

  always_comb begin
    next_base = source_base[source_select];
    next_bitmap = merged_bitmap[source_select];
    next_high = merged_high[source_select];
    next_posted = source_posted[source_select];
    next_jump = merged_jump[source_select];
    next_tail = merged_tail[source_select];
    next_start = merged_start[source_select];
    next_end = merged_end[source_select];

    // take the fill buffer for an install
    if (op_type == OP_INSTALL) begin
      next_base = fill_line[LINE_BASE_LSB +: PSN_W];
      next_bitmap = fill_line[LINE_BITMAP_LSB +: WINDOW];
      next_high = {1'b0, fill_line[LINE_HIGH_LSB +: 7]};
      next_posted = fill_line[LINE_POSTED_LSB +: 7];
      next_jump = 1'b0;
      next_tail = 1'b0;
      next_start = 10'd0;
      next_end = 10'd0;
    end

    // start an empty window at the notice PSN for an open
    if (is_open) begin
      next_base = psn;
      next_bitmap = '0;
      next_high = 8'd0;
      next_posted = 7'd0;
      next_jump = 1'b0;
      next_tail = 1'b0;
      next_start = 10'd0;
      next_end = 10'd0;
    end
  end

  // decide one cycle early whether the next operation must hold, measuring
  // its reach from the base this cycle loads into the S2 register. A held
  // operation takes its line from S3 next cycle, so it never holds twice.
  logic [10:0] reach_ack;
  logic [10:0] reach_end;
  logic [6:0] unused_ack_near;
  logic [6:0] unused_end_near;
  logic reach_sack;
  logic reach_jump;
  logic reach_range;
  logic reach_beyond;
  logic hold_next;

  rcc_slice_distance u_reach_ack (
    .value(next_psn),
    .value_high_next(next_ack_high_next),
    .value_high_previous(next_ack_high_previous),
    .base(next_base),
    .distance(reach_ack),
    .near(unused_ack_near)
  );

  rcc_slice_distance u_reach_end (
    .value(next_range_end),
    .value_high_next(next_end_high_next),
    .value_high_previous(next_end_high_previous),
    .base(next_base),
    .distance(reach_end),
    .near(unused_end_near)
  );

  assign reach_sack = (next_type == OP_UPDATE) & (next_kind == REQ_KIND_SACK);
  assign reach_jump = ~reach_ack[10] & (reach_ack > 11'(WINDOW));
  assign reach_range = ~reach_jump & (next_count != 8'd0) & ~reach_end[10] & (reach_end != 11'd0);
  assign reach_beyond = reach_sack & (reach_jump | (reach_range & (reach_end > 11'(WINDOW))));
  assign hold_next = ~hold & op_valid & next_valid & next_match_merge & (next_tail | reach_beyond);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // load the S2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= op_valid & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid & ~hold) begin
      merge_type <= op_type;
      merge_kind <= op_req[63:62];
      merge_qpn <= op_req[61:46];
      merge_offset <= op_req[21:14];
      merge_count <= op_req[13:6];
      merge_path <= op_req[5:0];
      merge_set <= op_set;
      merge_way <= op_way;
      merge_base <= next_base;
      merge_bitmap <= next_bitmap;
      merge_high <= next_high;
      merge_posted <= next_posted;
      merge_jump <= next_jump;
      merge_jump_base <= op_jump_base;
      merge_range_start <= next_start;
      merge_range_end <= next_end;
    end
  end

endmodule
