// Cost of one split candidate

module sah_cost (
  input  logic        clk,
  input  logic [23:0] left_area,
  input  logic [23:0] right_area,
  input  logic [7:0]  left_mantissa,
  input  logic [5:0]  left_exponent,
  input  logic [7:0]  right_mantissa,
  input  logic [5:0]  right_exponent,
  input  logic        valid,
  output logic [39:0] cost
);

  logic [7:0] left_area_mantissa;
  logic [5:0] left_area_exponent;
  logic [7:0] right_area_mantissa;
  logic [5:0] right_area_exponent;

  t8_split #(.WIDTH(24)) u_left_split (
    .value    (left_area),
    .mantissa (left_area_mantissa),
    .exponent (left_area_exponent)
  );

  t8_split #(.WIDTH(24)) u_right_split (
    .value    (right_area),
    .mantissa (right_area_mantissa),
    .exponent (right_area_exponent)
  );

  logic [15:0] left_product;
  logic [15:0] right_product;
  logic [4:0]  left_shift;
  logic [4:0]  right_shift;
  logic        valid_q;

  // Multiply the mantissas, exactly because the areas are already truncated
  always_ff @(posedge clk) begin
    left_product <= left_area_mantissa * left_mantissa;
    right_product <= right_area_mantissa * right_mantissa;
    left_shift <= 5'(left_area_exponent + left_exponent);
    right_shift <= 5'(right_area_exponent + right_exponent);
    valid_q <= valid;
  end

  // Give an invalid candidate a cost of all ones, above any real cost
  always_ff @(posedge clk) begin
    if (valid_q) begin
      cost <= (40'(left_product) << left_shift) + (40'(right_product) << right_shift);
    end else begin
      cost <= '1;
    end
  end

endmodule
