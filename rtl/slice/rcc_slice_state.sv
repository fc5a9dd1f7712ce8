// Age and dirty array
module rcc_slice_state
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // read of one set in S0, held for S1
  input  logic read_load,
  input  logic [7:0] read_set,
  input  logic [7:0] stage_set,
  output logic [WAYS*2-1:0] read_age,
  output logic [WAYS-1:0] read_dirty,

  // write of one set from S1
  input  logic write_enable,
  input  logic [7:0] write_set,
  input  logic [WAYS*2-1:0] write_age,
  input  logic [WAYS-1:0] write_dirty
);

  localparam int ROW_W = WAYS * 3;

  logic [ROW_W-1:0] rows [SETS];

  // register the S1 write, which reaches its row one cycle later
  logic pending_valid;
  logic [7:0] pending_set;
  logic [ROW_W-1:0] pending_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      pending_set <= write_set;
      pending_row <= {write_dirty, write_age};
    end
  end

  // store one gated row per set. No reset is needed because the tag clear
  // invalidates every line and an install writes its row.
  for (genvar set = 0; set < SETS; set++) begin : g_row
    logic row_clk;
    logic row_write;

    assign row_write = pending_valid & (pending_set == 8'(set));

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(row_write),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    logic [ROW_W-1:0] row_data;

    always_ff @(posedge row_clk) begin
      row_data <= pending_row;
    end

    assign rows[set] = row_data;
  end

  // read in S0, taking the pending write of the same set
  logic [ROW_W-1:0] array_row;
  logic [ROW_W-1:0] early_row;

  assign array_row = rows[read_set];
  assign early_row = (pending_valid && pending_set == read_set) ? pending_row : array_row;

  // hold the row for S1. The S1 write of this cycle lands in the pending
  // register, so a read of the same set takes it from there next cycle.
  logic [ROW_W-1:0] stage_row;
  logic stage_forward;
  logic [ROW_W-1:0] current_row;

  assign current_row = (stage_forward && pending_valid) ? pending_row : stage_row;

  always_ff @(posedge clk) begin
    if (read_load) begin
      stage_row <= early_row;
      stage_forward <= (read_set == stage_set);
    end else begin
      stage_row <= current_row;
      stage_forward <= 1'b0;
    end
  end

  assign read_age = current_row[WAYS*2-1:0];
  assign read_dirty = current_row[ROW_W-1:WAYS*2];

endmodule
