// Parallel prefix OR
module rcc_slice_prefix #(
  parameter int WIDTH = 90
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int LEVELS = $clog2(WIDTH);

  // combine in a Sklansky tree, bit i being the OR of in[i:0]
  logic [WIDTH-1:0] level [LEVELS+1];

  assign level[0] = in;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int SPAN = 1 << k;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i / SPAN) % 2 == 1) begin : g_join
        assign level[k+1][i] = level[k][i] | level[k][(i / SPAN) * SPAN - 1];
      end else begin : g_pass
        assign level[k+1][i] = level[k][i];
      end
    end
  end

  assign out = level[LEVELS];

endmodule
