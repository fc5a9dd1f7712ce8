// Thermometer decoder
module rcc_slice_thermometer #(
  parameter int BITS = 7,
  parameter int WIDTH = 90
) (
  input  logic [BITS-1:0] value,
  output logic [WIDTH-1:0] above
);

  localparam int FULL = 1 << BITS;

  // build level k from the one below, for the low k bits of the value
  logic [FULL-1:0] level [BITS+1];

  assign level[0] = '0;

  for (genvar k = 1; k <= BITS; k++) begin : g_level
    localparam int HALF = 1 << (k - 1);

    for (genvar i = 0; i < FULL; i++) begin : g_entry
      if (i < HALF) begin : g_low
        assign level[k][i] = value[k-1] | level[k-1][i];
      end else if (i < 2 * HALF) begin : g_high
        assign level[k][i] = value[k-1] & level[k-1][i-HALF];
      end else begin : g_unused
        assign level[k][i] = 1'b0;
      end
    end
  end

  // set bit i when the value exceeds i
  assign above = level[BITS][WIDTH-1:0];

endmodule
