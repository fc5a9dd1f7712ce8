// Parallel prefix adder
module rcc_slice_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum,
  output logic carry_out
);

  localparam int LEVELS = $clog2(WIDTH) + 1;

  // form generate and propagate per bit, with the carry in as bit -1
  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {a ^ b, 1'b0};

  // combine spans of doubling width
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[level][i] = generate_bits[level-1][i] | (propagate_bits[level-1][i] & generate_bits[level-1][i-SPAN]);
        assign propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level][i] = generate_bits[level-1][i];
        assign propagate_bits[level][i] = propagate_bits[level-1][i];
      end
    end
  end

  // bit i takes the carry out of bits -1 to i-1
  logic [WIDTH:0] carry;

  assign carry = generate_bits[LEVELS];
  assign sum = propagate_bits[0][WIDTH:1] ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
