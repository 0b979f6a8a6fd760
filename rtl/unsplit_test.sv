// Unsplit cost test for one straddler

module unsplit_test (
  input  logic               clk,
  input  logic [23:0]        area_left,
  input  logic [23:0]        area_right,
  input  logic [7:0]         left_mantissa,
  input  logic [3:0]         left_shift,
  input  logic [7:0]         right_mantissa,
  input  logic [3:0]         right_shift,
  input  logic signed [41:0] limit_left,
  input  logic signed [41:0] limit_right,
  input  logic signed [41:0] balance,
  output logic [39:0]        cost_left,
  output logic [39:0]        cost_right,
  output logic               whole_left,
  output logic               whole_right
);

  // multiply by the count mantissas
  logic [31:0] product_left;
  logic [31:0] product_right;
  logic [3:0]  shift_left_q;
  logic [3:0]  shift_right_q;

  always_ff @(posedge clk) begin
    product_left <= area_left * left_mantissa;
    product_right <= area_right * right_mantissa;
    shift_left_q <= left_shift;
    shift_right_q <= right_shift;
  end

  // scale by the count exponents
  assign cost_left = 40'(product_left) << shift_left_q;
  assign cost_right = 40'(product_right) << shift_right_q;

  // compare against the node constants
  logic signed [41:0] cost_left_signed;
  logic signed [41:0] cost_right_signed;
  logic signed [41:0] difference;

  assign cost_left_signed = 42'(cost_left);
  assign cost_right_signed = 42'(cost_right);
  assign difference = cost_left_signed - cost_right_signed - balance;

  assign whole_left = (cost_left_signed < limit_left) && (difference <= 42'sd0);
  assign whole_right = (cost_right_signed < limit_right);

endmodule
