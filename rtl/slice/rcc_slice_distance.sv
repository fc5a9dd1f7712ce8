// PSN distance from a line base
module rcc_slice_distance
  import rcc_pkg::*;
(
  input  logic [PSN_W-1:0] value,
  input  logic [PSN_W-9:0] value_high_next,
  input  logic [PSN_W-9:0] value_high_previous,
  input  logic [PSN_W-1:0] base,
  output logic [10:0] distance,
  output logic [6:0] near
);

  // subtract the low byte and compare the upper bits for equality, which is far
  // shallower than a full subtract; the upper bits plus and minus one come from S1
  logic [8:0] low;
  logic [10:0] low_extended;
  logic same;
  logic one_above;
  logic one_below;
  logic [PSN_W-9:0] high_difference;
  logic far_ahead;

  assign low = {1'b0, value[7:0]} - {1'b0, base[7:0]};
  assign low_extended = {{2{low[8]}}, low};
  assign same = (value[PSN_W-1:8] == base[PSN_W-1:8]);
  assign one_above = (value_high_previous == base[PSN_W-1:8]);
  assign one_below = (value_high_next == base[PSN_W-1:8]);
  assign high_difference = value[PSN_W-1:8] - base[PSN_W-1:8];

  // the low bits of a distance that fits are those of the low byte, early
  assign near = low[6:0];

  // saturate far distances to the ends of the 11-bit range
  assign far_ahead = ~high_difference[PSN_W-9];

  always_comb begin
    if (same) begin
      distance = low_extended;
    end else if (one_above) begin
      distance = low_extended + 11'd256;
    end else if (one_below) begin
      distance = low_extended - 11'd256;
    end else if (far_ahead) begin
      distance = 11'h3FF;
    end else begin
      distance = 11'h400;
    end
  end

endmodule
