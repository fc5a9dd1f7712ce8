// Slice S3 advance stage
module rcc_slice_advance
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // S2 register
  input  logic merge_valid,
  input  logic [1:0] merge_type,
  input  logic [1:0] merge_kind,
  input  logic [QPN_W-1:0] merge_qpn,
  input  logic [7:0] merge_offset,
  input  logic [7:0] merge_count,
  input  logic [PATH_W-1:0] merge_path,
  input  logic [7:0] merge_set,
  input  logic [1:0] merge_way,
  input  logic [PSN_W-1:0] merge_base,
  input  logic [WINDOW-1:0] merge_bitmap,
  input  logic [7:0] merge_high,
  input  logic [6:0] merge_posted,
  input  logic merge_jump,
  input  logic [PSN_W-1:0] merge_jump_base,
  input  logic [9:0] merge_range_start,
  input  logic [9:0] merge_range_end,

  // line written by S4 in the previous cycle
  input  logic post_valid,
  input  logic [7:0] post_set,
  input  logic [1:0] post_way,
  input  logic [PSN_W-1:0] post_base,
  input  logic [PSN_W-9:0] post_base_high_next,
  input  logic [PSN_W-9:0] post_base_high_previous,
  input  logic [6:0] post_posted,

  // S3 register, advanced line
  output logic advance_valid,
  output logic [1:0] advance_type,
  output logic [QPN_W-1:0] advance_qpn,
  output logic [PATH_W-1:0] advance_path,
  output logic [7:0] advance_set,
  output logic [1:0] advance_way,
  output logic [PSN_W-1:0] advance_base,
  output logic [PSN_W-1:0] advance_frame_base,
  output logic [15:0] advance_frame_step,
  output logic [6:0] advance_frame_shift,
  output logic [2*WINDOW-1:0] advance_frame_missing,
  output logic [WINDOW-1:0] advance_bitmap,
  output logic [6:0] advance_high,
  output logic [6:0] advance_posted,
  output logic advance_prev_same,
  output logic advance_prev_frame,
  output logic [7:0] advance_prev_delta
);

  localparam int EXTENDED = 2 * WINDOW;
  localparam int EXTENDED_W = $clog2(EXTENDED);

  logic advance_open;

  // decode the request
  logic is_open;
  logic keeps_posted;

  assign is_open = (merge_type == OP_UPDATE) & (merge_kind == REQ_KIND_OPEN);
  assign keeps_posted = ~is_open & (merge_type != OP_INSTALL);

  // place range bits in the window above the S2 one, relative to the S2 base
  logic [10:0] beyond_start;
  logic [10:0] beyond_end;
  logic [WINDOW-1:0] before_beyond_start;
  logic [WINDOW-1:0] before_beyond_end;
  logic [WINDOW-1:0] from_beyond_start;
  logic [WINDOW-1:0] to_beyond_end;
  logic [EXTENDED-1:0] extended;

  assign beyond_start = {1'b0, merge_range_start} - 11'(WINDOW);
  assign beyond_end = {1'b0, merge_range_end} - 11'(WINDOW);

  rcc_slice_thermometer #(.BITS(7), .WIDTH(WINDOW)) u_beyond_start (
    .value(beyond_start[6:0]),
    .above(before_beyond_start)
  );

  rcc_slice_thermometer #(.BITS(7), .WIDTH(WINDOW)) u_beyond_end (
    .value(beyond_end[6:0]),
    .above(before_beyond_end)
  );

  always_comb begin
    if (beyond_start[10]) begin
      from_beyond_start = '1;
    end else if (beyond_start[9:7] != 3'd0) begin
      from_beyond_start = '0;
    end else begin
      from_beyond_start = ~before_beyond_start;
    end
    if (beyond_end[10]) begin
      to_beyond_end = '0;
    end else if (beyond_end[9:7] != 3'd0) begin
      to_beyond_end = '1;
    end else begin
      to_beyond_end = before_beyond_end;
    end
  end

  assign extended = {from_beyond_start & to_beyond_end, merge_bitmap};

  // count the leading ones
  logic zero_found;
  logic [6:0] zero_index;
  logic [6:0] lead;

  rcc_slice_first #(.WIDTH(WINDOW), .BITS(7)) u_lead (
    .in(~merge_bitmap),
    .found(zero_found),
    .index(zero_index)
  );

  assign lead = zero_found ? zero_index : 7'(WINDOW);

  // continue a full window into a range that reaches past it
  logic run_into_range;
  logic [9:0] shift;

  assign run_into_range = ~zero_found
                        & (merge_range_end > 10'(WINDOW))
                        & (merge_range_start <= 10'(WINDOW));
  assign shift = run_into_range ? merge_range_end : {3'd0, lead};

  // shift the extended window
  logic [WINDOW-1:0] shifted;

  assign shifted = extended[EXTENDED_W'(lead) +: WINDOW];

  // ack beyond the window starts a fresh one at the ack
  logic [WINDOW-1:0] before_offset;
  logic [WINDOW-1:0] before_jump_end;
  logic [WINDOW-1:0] from_offset;
  logic [WINDOW-1:0] to_jump_end;
  logic [WINDOW-1:0] jump_bitmap;
  logic [8:0] jump_range_end;

  assign jump_range_end = {1'b0, merge_offset} + {1'b0, merge_count};

  rcc_slice_thermometer #(.BITS(7), .WIDTH(WINDOW)) u_offset (
    .value(merge_offset[6:0]),
    .above(before_offset)
  );

  rcc_slice_thermometer #(.BITS(7), .WIDTH(WINDOW)) u_jump_end (
    .value(jump_range_end[6:0]),
    .above(before_jump_end)
  );

  assign from_offset = merge_offset[7] ? '0 : ~before_offset;
  assign to_jump_end = (jump_range_end[8:7] != 2'd0) ? '1 : before_jump_end;
  assign jump_bitmap = {WINDOW{merge_offset != 8'd0}} & from_offset & to_jump_end;

  // select the new base and bitmap
  logic [PSN_W-1:0] next_base;
  logic [WINDOW-1:0] next_bitmap;
  logic [PSN_W-1:0] jump_shift;
  logic [9:0] shift_small;

  assign jump_shift = merge_jump_base - merge_base;
  assign next_base = merge_jump ? merge_jump_base : (merge_base + {14'd0, shift});

  always_comb begin
    if (merge_jump) begin
      next_bitmap = jump_bitmap;
    end else if (run_into_range) begin
      next_bitmap = '0;
    end else begin
      next_bitmap = shifted;
    end
  end

  always_comb begin
    if (merge_jump) begin
      shift_small = (jump_shift[PSN_W-1:10] != '0) ? 10'h3FF : jump_shift[9:0];
    end else begin
      shift_small = shift;
    end
  end

  // move high water with the base
  logic [10:0] high_moved;
  logic [6:0] next_high;

  assign high_moved = {3'd0, merge_high} - {1'b0, shift_small};
  assign next_high = high_moved[10] ? 7'd0 : ((high_moved[9:0] > 10'd127) ? 7'd127 : high_moved[6:0]);

  // take the same line's post of two cycles ago into the S2 base first
  logic previous_same_line;
  logic older_same;
  logic [10:0] older_distance;
  logic [6:0] unused_older_near;
  logic [11:0] older_gap;
  logic [9:0] older_in_base;
  logic [9:0] posted_in_base;
  logic [10:0] posted_moved;
  logic [6:0] combined_posted;

  assign previous_same_line = advance_valid & (advance_set == merge_set) & (advance_way == merge_way);
  assign older_same = post_valid & keeps_posted
                    & (post_set == merge_set) & (post_way == merge_way)
                    & ~(previous_same_line & advance_open);
  rcc_slice_distance u_older (
    .value(post_base),
    .value_high_next(post_base_high_next),
    .value_high_previous(post_base_high_previous),
    .base(merge_base),
    .distance(older_distance),
    .near(unused_older_near)
  );

  assign older_gap = {older_distance[10], older_distance} + {5'd0, post_posted};

  always_comb begin
    if (!older_same || older_gap[11]) begin
      older_in_base = 10'd0;
    end else if (older_gap[10]) begin
      older_in_base = 10'h3FF;
    end else begin
      older_in_base = older_gap[9:0];
    end
  end

  assign posted_in_base = (older_in_base > {3'd0, merge_posted}) ? older_in_base : {3'd0, merge_posted};
  assign posted_moved = {1'b0, posted_in_base} - {1'b0, shift_small};
  assign combined_posted = (merge_jump | posted_moved[10]) ? 7'd0 : ((posted_moved[9:0] > 10'd127) ? 7'd127 : posted_moved[6:0]);

  // mark missing PSNs in the frame of the S2 base (or of the jump base). S4
  // searches this frame, so the same line's post of one cycle earlier, made in
  // the same frame, needs no shift on the S4 path.
  logic [EXTENDED-1:0] before_older;
  logic [EXTENDED-1:0] before_own;
  logic [EXTENDED-1:0] from_posted_base;
  logic [7:0] window_end;
  logic [EXTENDED-1:0] before_window_end;
  logic [EXTENDED-1:0] base_missing;
  logic [WINDOW-1:0] jump_missing;
  logic [EXTENDED-1:0] frame_missing;
  logic [PSN_W-1:0] frame_base;

  // take the larger posted end as the AND of two thermometers, without a compare
  rcc_slice_thermometer #(.BITS(8), .WIDTH(EXTENDED)) u_older_posted (
    .value(older_in_base[7:0]),
    .above(before_older)
  );

  rcc_slice_thermometer #(.BITS(8), .WIDTH(EXTENDED)) u_own_posted (
    .value({1'b0, merge_posted}),
    .above(before_own)
  );

  assign from_posted_base = ((older_in_base[9:8] != 2'd0) ? '0 : ~before_older) & ~before_own;
  assign window_end = {1'b0, lead} + 8'(WINDOW);

  rcc_slice_thermometer #(.BITS(8), .WIDTH(EXTENDED)) u_window_end (
    .value(window_end),
    .above(before_window_end)
  );

  // count positions past the new window as missing, so that a run reaching the
  // window end never ends and is not taken for a hole
  assign base_missing = (~extended & from_posted_base) | ~before_window_end;

  // a jump moves the base past every posted end, which therefore starts at 0
  assign jump_missing = ~jump_bitmap;

  always_comb begin
    if (merge_jump) begin
      frame_missing = {{WINDOW{1'b1}}, jump_missing};
    end else if (run_into_range) begin
      frame_missing = '0;
    end else begin
      frame_missing = base_missing;
    end
  end

  assign frame_base = merge_jump ? merge_jump_base : merge_base;

  // measure the distance to the line now in S4
  logic [PSN_W-1:0] previous_early;
  logic [PSN_W-1:0] previous_jump;
  logic [PSN_W-1:0] previous_delta;
  logic next_prev_same;
  logic [7:0] next_prev_delta;

  assign previous_early = merge_base - advance_base;
  assign previous_jump = merge_jump_base - advance_base;
  assign previous_delta = merge_jump ? previous_jump : (previous_early + {14'd0, shift});
  assign next_prev_same = previous_same_line & keeps_posted & ~previous_delta[PSN_W-1];
  assign next_prev_delta = (previous_delta[PSN_W-2:7] != '0) ? 8'd128 : {1'b0, previous_delta[6:0]};

  // use that post in this frame only when both frames match
  logic next_prev_frame;

  assign next_prev_frame = next_prev_same & ~merge_jump & (merge_base == advance_frame_base);

  // load the S3 register
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      advance_type <= merge_type;
      advance_qpn <= merge_qpn;
      advance_path <= merge_path;
      advance_set <= merge_set;
      advance_way <= merge_way;
      advance_base <= next_base;
      advance_frame_base <= frame_base;
      advance_frame_step <= frame_base[PSN_W-1:8] + 16'd1;
      advance_frame_shift <= merge_jump ? 7'd0 : lead;
      advance_frame_missing <= frame_missing;
      advance_bitmap <= next_bitmap;
      advance_high <= next_high;
      advance_posted <= combined_posted;
      advance_open <= is_open;
      advance_prev_same <= next_prev_same;
      advance_prev_frame <= next_prev_frame;
      advance_prev_delta <= next_prev_delta;
    end
  end

endmodule
