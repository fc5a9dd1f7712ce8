// Age and dirty array
module rcc_slice_state
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // read of one set, used in S1
  input  logic [7:0] read_set,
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
  logic [ROW_W-1:0] write_row;

  assign write_row = {write_dirty, write_age};

  // store one gated row per set. No reset is needed because the tag clear
  // invalidates every line and an install writes its row.
  for (genvar set = 0; set < SETS; set++) begin : g_row
    logic row_clk;
    logic row_write;

    assign row_write = write_enable & (write_set == 8'(set));

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(row_write),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    logic [ROW_W-1:0] row_data;

    always_ff @(posedge row_clk) begin
      row_data <= write_row;
    end

    assign rows[set] = row_data;
  end

  // read the addressed row
  assign read_age = rows[read_set][WAYS*2-1:0];
  assign read_dirty = rows[read_set][ROW_W-1:WAYS*2];

endmodule
