// Slice S4 post stage
module rcc_slice_post
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic post_enable,
  input  logic hole_credit,

  // S3 register
  input  logic advance_valid,
  input  logic [1:0] advance_type,
  input  logic [QPN_W-1:0] advance_qpn,
  input  logic [PATH_W-1:0] advance_path,
  input  logic [7:0] advance_set,
  input  logic [1:0] advance_way,
  input  logic [PSN_W-1:0] advance_base,
  input  logic [PSN_W-1:0] advance_frame_base,
  input  logic [15:0] advance_frame_step,
  input  logic [6:0] advance_frame_shift,
  input  logic [2*WINDOW-1:0] advance_frame_missing,
  input  logic [WINDOW-1:0] advance_bitmap,
  input  logic [6:0] advance_high,
  input  logic [6:0] advance_posted,
  input  logic advance_prev_same,
  input  logic advance_prev_frame,
  input  logic [7:0] advance_prev_delta,

  // line write-back
  output logic [LINE_W-1:0] write_line,

  // register after S4, the line as written
  output logic post_valid,
  output logic [7:0] post_set,
  output logic [1:0] post_way,
  output logic [PSN_W-1:0] post_base,
  output logic [PSN_W-9:0] post_base_high_next,
  output logic [PSN_W-9:0] post_base_high_previous,
  output logic [WINDOW-1:0] post_bitmap,
  output logic [6:0] post_high,
  output logic [6:0] post_posted,

  // hole port
  output logic hole_valid,
  output logic [HOLE_W-1:0] hole_data,
  output logic [2:0] hole_credits
);

  localparam int EXTENDED = 2 * WINDOW;

  // keep the posted end when nothing is posted
  logic [7:0] previous_moved;
  logic [6:0] previous_posted;
  logic [6:0] kept_posted;

  assign previous_moved = {1'b0, post_posted} - advance_prev_delta;
  assign previous_posted = (advance_prev_same & ~previous_moved[7]) ? previous_moved[6:0] : 7'd0;
  assign kept_posted = (previous_posted > advance_posted) ? previous_posted : advance_posted;

  // mark positions at or after the kept posted end, in the frame
  logic [7:0] kept_in_frame;
  logic [EXTENDED-1:0] below_kept;

  assign kept_in_frame = {1'b0, kept_posted} + {1'b0, advance_frame_shift};

  rcc_slice_thermometer #(.BITS(8), .WIDTH(EXTENDED)) u_kept (
    .value(kept_in_frame),
    .above(below_kept)
  );

  // decide what a found hole needs besides itself
  logic eligible;
  logic post_ready;

  assign eligible = advance_valid & ((advance_type == OP_UPDATE) | (advance_type == OP_VISIT));
  assign post_ready = eligible & post_enable & (hole_credits != 3'd0);

  // search the frame both without and with the mask of the same line's post
  // of one cycle earlier, made in the same frame, and pick one result at the
  // end. The mask select then stays off the long search path.
  logic [EXTENDED-1:0] post_after;
  logic [1:0] variant_post;
  logic [6:0] variant_posted [2];
  logic [EXTENDED-1:0] variant_after [2];
  logic [PSN_W-1:0] variant_psn [2];
  logic [7:0] variant_count [2];

  for (genvar variant = 0; variant < 2; variant++) begin : g_variant
    logic [EXTENDED-1:0] missing;
    logic [EXTENDED-1:0] run_starts;
    logic [EXTENDED-1:0] run_ends;
    logic start_found;
    logic end_found;
    logic [7:0] hole_start;
    logic [7:0] hole_end;
    logic [EXTENDED-1:0] after_end;

    if (variant == 0) begin : g_plain
      assign missing = advance_frame_missing;
    end else begin : g_masked
      assign missing = advance_frame_missing & post_after;
    end

    // find the first run of missing PSNs from its start and its end in
    // parallel. The zeros above the highest received PSN never end inside the
    // window, so a run without an end is not a hole.
    assign run_starts = missing & ~{missing[EXTENDED-2:0], 1'b0};
    assign run_ends = ~missing & {missing[EXTENDED-2:0], 1'b0};

    rcc_slice_first #(.WIDTH(EXTENDED), .BITS(8)) u_start (
      .in(run_starts),
      .found(start_found),
      .index(hole_start)
    );

    rcc_slice_first #(.WIDTH(EXTENDED), .BITS(8)) u_end (
      .in(run_ends),
      .found(end_found),
      .index(hole_end)
    );

    assign variant_post[variant] = post_ready & start_found & end_found;

    // move the posted end from the frame into the line
    logic [6:0] end_in_line;
    logic unused_end_carry;

    rcc_slice_adder #(.WIDTH(7)) u_end_in_line (
      .a(hole_end[6:0]),
      .b(~advance_frame_shift),
      .carry_in(1'b1),
      .sum(end_in_line),
      .carry_out(unused_end_carry)
    );

    assign variant_posted[variant] = variant_post[variant] ? end_in_line : kept_posted;

    // mark positions at or after the new posted end for the next cycle
    rcc_slice_prefix #(.WIDTH(EXTENDED)) u_after_end (
      .in(run_ends),
      .out(after_end)
    );

    assign variant_after[variant] = variant_post[variant] ? after_end : ~below_kept;

    // build the hole PSN and count, taking the upper frame bits plus one from S3
    logic [8:0] psn_low;
    logic unused_count_carry;

    rcc_slice_adder #(.WIDTH(8)) u_psn_low (
      .a(advance_frame_base[7:0]),
      .b(hole_start),
      .carry_in(1'b0),
      .sum(psn_low[7:0]),
      .carry_out(psn_low[8])
    );

    assign variant_psn[variant] = {psn_low[8] ? advance_frame_step : advance_frame_base[PSN_W-1:8], psn_low[7:0]};

    rcc_slice_adder #(.WIDTH(8)) u_hole_count (
      .a(hole_end),
      .b(~hole_start),
      .carry_in(1'b1),
      .sum(variant_count[variant]),
      .carry_out(unused_count_carry)
    );
  end

  // pick the variant
  logic post;
  logic [6:0] final_posted;
  logic [PSN_W-1:0] hole_psn;
  logic [7:0] hole_count;

  assign post = advance_prev_frame ? variant_post[1] : variant_post[0];
  assign final_posted = advance_prev_frame ? variant_posted[1] : variant_posted[0];
  assign hole_psn = advance_prev_frame ? variant_psn[1] : variant_psn[0];
  assign hole_count = advance_prev_frame ? variant_count[1] : variant_count[0];

  // build the line word
  always_comb begin
    write_line = '0;
    write_line[LINE_BASE_LSB +: PSN_W] = advance_base;
    write_line[LINE_BITMAP_LSB +: WINDOW] = advance_bitmap;
    write_line[LINE_HIGH_LSB +: 7] = advance_high;
    write_line[LINE_POSTED_LSB +: 7] = final_posted;
  end

  // post a sweep visit on path 0
  logic [PATH_W-1:0] hole_path;

  assign hole_path = (advance_type == OP_VISIT) ? '0 : advance_path;

  // count hole credits
  logic credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      hole_credits <= 3'(HOLE_CREDITS);
    end else begin
      credit_return <= hole_credit;
      hole_credits <= hole_credits - {2'd0, post} + {2'd0, credit_return};
    end
  end

  // load the hole port register
  always_ff @(posedge clk) begin
    if (rst) begin
      hole_valid <= 1'b0;
      hole_data <= '0;
    end else begin
      hole_valid <= post;
      if (post) begin
        hole_data <= {advance_qpn, hole_psn, hole_count, hole_path};
      end
    end
  end

  // load the register after S4
  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= advance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_valid) begin
      post_after <= advance_prev_frame ? variant_after[1] : variant_after[0];
      post_set <= advance_set;
      post_way <= advance_way;
      post_base <= advance_base;
      post_base_high_next <= advance_base[PSN_W-1:8] + 16'd1;
      post_base_high_previous <= advance_base[PSN_W-1:8] - 16'd1;
      post_bitmap <= advance_bitmap;
      post_high <= advance_high;
      post_posted <= final_posted;
    end
  end

endmodule
