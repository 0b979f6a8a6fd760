// Grid origin subtraction

module grid_offset
  import sbvh_pkg::*;
(
  input  logic               negative,
  input  logic               big,
  input  logic [41:0]        whole,
  input  logic               increment,
  input  logic signed [41:0] origin,
  output logic signed [41:0] q
);

  localparam logic signed [41:0] Q_MAX = {1'b0, {41{1'b1}}};
  localparam logic signed [41:0] Q_MIN = {1'b1, 41'd0};

  logic         capped;
  logic [43:0]  magnitude;
  logic         rounding;
  logic [43:0]  flipped;
  logic [43:0]  inverted_origin;
  logic [1:0]   carry;
  logic [43:0]  total;
  logic         in_range;

  // saturate the grid value to 42 bits
  assign capped = big | whole[41] | (~negative & increment & (&whole[40:0]));
  assign rounding = increment & ~capped;

  always_comb begin
    if (!capped) begin
      magnitude = {2'b00, whole};
    end else if (negative) begin
      magnitude = {2'b00, 1'b1, 41'd0};
    end else begin
      magnitude = {3'b000, {41{1'b1}}};
    end
  end

  // subtract the origin in one sum
  // -(m + r) - o is ~m + ~o + 2 - r, and m + r - o is m + ~o + 1 + r.
  assign flipped = magnitude ^ {44{negative}};
  assign inverted_origin = ~{{2{origin[41]}}, origin};
  assign carry = 2'd1 + {1'b0, rounding ^ negative};
  assign total = flipped + inverted_origin + {42'd0, carry};

  // saturate the difference to 42 bits
  assign in_range = (total[43:41] == 3'b000) | (total[43:41] == 3'b111);

  always_comb begin
    if (in_range) begin
      q = total[41:0];
    end else if (total[43]) begin
      q = Q_MIN;
    end else begin
      q = Q_MAX;
    end
  end

endmodule
