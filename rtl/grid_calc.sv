// Node grid computation

module grid_calc
  import sbvh_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  fp32_t [2:0]        node_min,
  input  fp32_t [2:0]        node_max,

  // node bounds converted on the starting grid
  input  logic               value_valid,
  input  logic [1:0]         value_axis,
  input  logic signed [41:0] low_value,
  input  logic signed [41:0] high_value,

  output logic               done,
  output grid_t              grid
);

  localparam int SPAN_MAX = 65535;

  logic [2:0]          valid;
  logic [1:0]          axis_q2;
  logic [1:0]          axis_q3;
  logic [1:0]          axis_q4;
  logic signed [9:0]   base_q2;
  logic signed [9:0]   base_q3;
  logic signed [9:0]   base_q4;
  logic signed [41:0]  low_q2;
  logic signed [41:0]  high_q2;
  logic signed [42:0]  difference;
  logic [5:0]          length;
  logic [4:0]          shift_q3;
  logic signed [41:0]  low_q3;
  logic signed [41:0]  high_q3;
  logic signed [41:0]  low_shifted;
  logic signed [41:0]  high_shifted;
  logic [41:0]         high_mask;
  logic                high_sticky;
  logic signed [41:0]  low_q4;
  logic signed [41:0]  high_q4;
  logic                sticky_q4;
  logic [4:0]          shift_q4;
  logic signed [42:0]  span;
  logic                fits;

  // start on the fine grid of each axis
  // Setup then converts the node bounds on this grid, which gives
  // A = floor(min / 2^e0) and B = ceil(max / 2^e0) at value_valid.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [7:0] min_field;
      logic [7:0] max_field;
      min_field = (node_min[a][30:23] == 8'd0) ? 8'd1 : node_min[a][30:23];
      max_field = (node_max[a][30:23] == 8'd0) ? 8'd1 : node_max[a][30:23];
      if (start) begin
        grid[a].exponent <= $signed({2'b00, (min_field > max_field) ? min_field : max_field}) - 10'sd166;
        grid[a].origin <= '0;
      end else if (valid[2] && axis_q4 == 2'(a)) begin
        grid[a].exponent <= base_q4 + $signed({5'd0, shift_q4}) + (fits ? 10'sd0 : 10'sd1);
        grid[a].origin <= fits ? low_q4 : (low_q4 >>> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], value_valid};
    end
  end

  // take A and B of one axis
  always_ff @(posedge clk) begin
    axis_q2 <= value_axis;
    base_q2 <= grid[value_axis].exponent;
    low_q2 <= low_value;
    high_q2 <= high_value;
  end

  // find the shift that leaves at most 16 bits of span
  assign difference = 43'(high_q2) - 43'(low_q2);

  always_comb begin
    length = 6'd0;
    for (int b = 0; b < 42; b++) begin
      if (difference[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    axis_q3 <= axis_q2;
    base_q3 <= base_q2;
    low_q3 <= low_q2;
    high_q3 <= high_q2;
    shift_q3 <= (length > 6'd16) ? 5'(length - 6'd16) : 5'd0;
  end

  // move both bounds to the coarser grid
  assign low_shifted = low_q3 >>> shift_q3;
  assign high_shifted = high_q3 >>> shift_q3;
  assign high_mask = ~({42{1'b1}} << shift_q3);
  assign high_sticky = |(high_q3 & high_mask);

  always_ff @(posedge clk) begin
    axis_q4 <= axis_q3;
    base_q4 <= base_q3;
    low_q4 <= low_shifted;
    high_q4 <= high_shifted;
    sticky_q4 <= high_sticky;
    shift_q4 <= shift_q3;
  end

  // halve once more when the span still does not fit
  assign span = 43'(high_q4) + 43'(sticky_q4) - 43'(low_q4);
  assign fits = span <= 43'(SPAN_MAX);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= valid[2] & (axis_q4 == 2'd2);
    end
  end

endmodule
