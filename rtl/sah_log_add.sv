// SAH log of a sum

module sah_log_add #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] a,
  input  logic             a_none,
  input  logic [WIDTH-1:0] b,
  input  logic             b_none,
  input  logic [WIDTH-1:0] offset,
  output logic [WIDTH-1:0] sum,
  output logic             sum_none
);

  // round(8 log2(1 + 2^(-d/8))) for d = 0 to 36, and 0 beyond
  localparam logic [3:0] ADD8 [64] = '{
    4'd8, 4'd8, 4'd7, 4'd7, 4'd6, 4'd6, 4'd5, 4'd5, 4'd5, 4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd3, 4'd3,
    4'd3, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1,
    4'd1, 4'd1, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0
  };

  logic [WIDTH:0]   difference;
  logic             negative;
  logic             saturated;
  logic [5:0]       low;
  logic [3:0]       step;
  logic [WIDTH-1:0] a_shifted;
  logic [WIDTH-1:0] b_shifted;
  logic             take_b;

  // Index the table by the low bits of a - b, so that no negation sits in front of it
  always_comb begin
    difference = {1'b0, a} - {1'b0, b};
    negative = difference[WIDTH];
    low = difference[5:0];
    if (negative) begin
      saturated = !(&difference[WIDTH-1:6]) || (low == 6'd0);
      step = ADD8[6'(7'd64 - {1'b0, low})];
    end else begin
      saturated = |difference[WIDTH-1:6];
      step = ADD8[low];
    end
    if (saturated || a_none || b_none) begin
      step = 4'd0;
    end
  end

  // Add the offset to both operands beside the subtraction
  assign a_shifted = a + offset;
  assign b_shifted = b + offset;
  assign take_b = a_none || (negative && !b_none);

  assign sum = (take_b ? b_shifted : a_shifted) + WIDTH'(step);
  assign sum_none = a_none && b_none;

endmodule
