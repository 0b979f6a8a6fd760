// FP32 scaling to a grid unit

module grid_scale
  import sbvh_pkg::*;
(
  input  fp32_t              value,
  input  logic signed [9:0]  exponent,
  input  logic               round_up,
  output logic               negative,
  output logic               big,
  output logic [41:0]        whole,
  output logic               increment
);

  logic [7:0]          biased;
  logic [7:0]          field;
  logic [23:0]         mantissa;
  logic                special;
  logic                nonzero;
  logic signed [11:0]  position;
  logic [89:0]         shifted;
  logic                below;
  logic                above;
  logic                inexact;

  // split the fields
  assign negative = value[31];
  assign biased = value[30:23];
  assign special = &biased;
  assign mantissa = {(biased != 8'd0), value[22:0]};
  assign nonzero = |value[30:0];

  // place the mantissa with 24 fraction bits below the grid unit
  // A denormal reads with biased exponent 1 and no hidden bit.
  assign field = {biased[7:1], biased[0] | ~|biased};
  assign position = $signed({4'd0, field}) - 12'sd126 - $signed({{2{exponent[9]}}, exponent});
  assign below = position < 12'sd0;
  assign above = position > 12'sd66;
  assign shifted = {66'd0, mantissa} << position[6:0];

  // form the whole part and the rounding
  always_comb begin
    if (special) begin
      big = 1'b1;
      whole = '0;
      inexact = 1'b0;
    end else if (below) begin
      big = 1'b0;
      whole = '0;
      inexact = nonzero;
    end else if (above) begin
      big = nonzero;
      whole = '0;
      inexact = 1'b0;
    end else begin
      big = |shifted[89:66];
      whole = shifted[65:24];
      inexact = |shifted[23:0];
    end
  end

  // round the magnitude up for the ceiling of a positive value or the floor of a negative one
  assign increment = inexact & (round_up ^ negative);

endmodule
