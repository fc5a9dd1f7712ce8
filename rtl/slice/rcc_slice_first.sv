// Lowest set bit finder
module rcc_slice_first #(
  parameter int WIDTH = 90,
  parameter int BITS = 7
) (
  input  logic [WIDTH-1:0] in,
  output logic found,
  output logic [BITS-1:0] index
);

  localparam int FULL = 1 << BITS;

  // merge pairs in a tree, each node keeping a found flag and its index
  logic [FULL-1:0] node_found [BITS+1];
  logic [FULL*BITS-1:0] node_index [BITS+1];

  for (genvar i = 0; i < FULL; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign node_found[0][i] = in[i];
    end else begin : g_pad
      assign node_found[0][i] = 1'b0;
    end
  end

  assign node_index[0] = '0;

  for (genvar k = 1; k <= BITS; k++) begin : g_level
    for (genvar i = 0; i < FULL; i++) begin : g_node
      if (i < (FULL >> k)) begin : g_used
        logic low_found;

        assign low_found = node_found[k-1][2*i];
        assign node_found[k][i] = low_found | node_found[k-1][2*i+1];

        for (genvar b = 0; b < BITS; b++) begin : g_index
          if (b < k - 1) begin : g_lower
            assign node_index[k][i*BITS+b] = low_found ? node_index[k-1][2*i*BITS+b] : node_index[k-1][(2*i+1)*BITS+b];
          end else if (b == k - 1) begin : g_top
            assign node_index[k][i*BITS+b] = ~low_found;
          end else begin : g_zero
            assign node_index[k][i*BITS+b] = 1'b0;
          end
        end
      end else begin : g_idle
        assign node_found[k][i] = 1'b0;
        assign node_index[k][i*BITS +: BITS] = '0;
      end
    end
  end

  assign found = node_found[BITS][0];
  assign index = node_index[BITS][BITS-1:0];

endmodule
