// Grid value to FP32, directed rounding

module grid_to_fp
  import sbvh_pkg::*;
(
  input  logic               clk,
  input  grid_axis_t         grid,
  input  logic signed [19:0] offset,
  input  logic               round_up,
  output fp32_t              value
);

  localparam fp32_t FP_INF = 32'h7f80_0000;
  localparam fp32_t FP_MAX = 32'h7f7f_ffff;

  // first stage: magnitude and leading one
  logic signed [42:0] sum;
  logic signed [42:0] sum_negated;
  logic               negative;
  logic [42:0]        magnitude;
  logic [5:0]         leading;
  logic               is_zero;
  logic signed [10:0] exponent_wide;
  logic signed [10:0] field_normal;
  logic signed [10:0] shift_limit;
  logic signed [10:0] shift_normal;
  logic               denormal;
  logic signed [10:0] shift_amount;

  // Form the negated sum with its own adder (-x = ~(x - 1)), so the sign selects
  // between two finished sums and no incrementer follows the first adder.
  assign sum = 43'(grid.origin) + 43'(offset);
  assign sum_negated = ~(43'(grid.origin) + 43'(offset) - 43'sd1);
  assign negative = sum[42];
  assign magnitude = negative ? sum_negated : sum;

  always_comb begin
    leading = 6'd0;
    for (int i = 0; i < 43; i++) begin
      if (magnitude[i]) begin
        leading = 6'(i);
      end
    end
  end

  assign is_zero = (magnitude == 43'd0);

  // pick the normal or the denormal scaling
  assign exponent_wide = 11'(grid.exponent);
  assign field_normal = 11'(leading) + exponent_wide + 11'sd126;
  assign shift_limit = exponent_wide + 11'sd149;
  assign shift_normal = 11'sd23 - 11'(leading);
  assign denormal = (field_normal < 11'sd0);
  assign shift_amount = denormal ? shift_limit : shift_normal;

  logic [42:0]        magnitude_q;
  logic               negative_q;
  logic               is_zero_q;
  logic               up_q;
  logic               denormal_q;
  logic signed [10:0] shift_q;
  logic signed [10:0] field_q;

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    negative_q <= negative;
    is_zero_q <= is_zero;
    up_q <= round_up ^ negative;
    denormal_q <= denormal;
    shift_q <= shift_amount;
    field_q <= field_normal;
  end

  // second stage: scale, round, pack
  logic [5:0]  right_shift;
  logic [24:0] significand;
  logic        sticky;
  logic [24:0] rounded;
  logic [9:0]  field;
  logic [9:0]  field_final;
  logic        overflow;
  logic [30:0] packed_value;

  always_comb begin
    if (shift_q >= 11'sd0) begin
      right_shift = 6'd0;
      significand = 25'(magnitude_q << shift_q[4:0]);
      sticky = 1'b0;
    end else begin
      if (shift_q < -11'sd63) begin
        right_shift = 6'd63;
      end else begin
        right_shift = 6'(-shift_q);
      end
      significand = 25'(magnitude_q >> right_shift);
      sticky = |(magnitude_q & ~({43{1'b1}} << right_shift));
    end
  end

  assign rounded = significand + 25'(up_q & sticky);
  assign field = denormal_q ? 10'd0 : field_q[9:0];
  assign field_final = field + 10'(rounded[24:23]);
  assign overflow = !denormal_q && (field_q > 11'sd254 || field_final > 10'd254);
  assign packed_value = {field[7:0], 23'd0} + 31'(rounded);

  always_comb begin
    if (is_zero_q) begin
      value = 32'd0;
    end else if (overflow) begin
      value = {negative_q, up_q ? FP_INF[30:0] : FP_MAX[30:0]};
    end else begin
      value = {negative_q, packed_value};
    end
  end

endmodule
