// One-hot to binary encoder
module rcc_slice_encoder #(
  parameter int WIDTH = 90,
  parameter int BITS = 7
) (
  input  logic [WIDTH-1:0] onehot,
  output logic [BITS-1:0] index
);

  for (genvar b = 0; b < BITS; b++) begin : g_bit
    logic [WIDTH-1:0] select;

    for (genvar i = 0; i < WIDTH; i++) begin : g_select
      assign select[i] = ((i >> b) & 1) == 1;
    end

    assign index[b] = |(onehot & select);
  end

endmodule
