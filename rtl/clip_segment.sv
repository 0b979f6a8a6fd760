// Triangle segment at a bin plane

module clip_segment
  import sbvh_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [1:0]        axis,
  input  logic [2:0]        plane,
  input  vcell_t [2:0][2:0] vertex,
  input  logic              wide,
  output logic              out_valid,
  output cbox_t             segment
);

  // One edge during bisection, in 1/32 cell. The clip axis is held relative
  // to the plane, so the window tests compare with constants.
  typedef struct packed {
    logic signed [17:0] low_axis;
    logic signed [17:0] high_axis;
    logic signed [16:0] low_first;
    logic signed [16:0] low_second;
    logic signed [16:0] high_first;
    logic signed [16:0] high_second;
  } edge_t;

  // Step control that travels with the edges
  typedef struct packed {
    logic              wide;
    logic              empty;
    logic              middle;
    logic [1:0]        axis;
    logic [2:0]        plane;
    logic [1:0][1:0]   rising;
    logic signed [11:0] middle_first_lo;
    logic signed [11:0] middle_first_hi;
    logic signed [11:0] middle_second_lo;
    logic signed [11:0] middle_second_hi;
  } control_t;

  // Halve one edge towards the window (P - 1, P]
  // A and B sum to an even number at every step, so the midpoint is exact.
  function automatic edge_t bisect(edge_t current);
    logic signed [18:0] sum_axis;
    logic signed [17:0] sum_first;
    logic signed [17:0] sum_second;
    logic               move_low;
    logic               move_high;
    edge_t              result;
    sum_axis = 19'($signed(current.low_axis)) + 19'($signed(current.high_axis));
    sum_first = 18'($signed(current.low_first)) + 18'($signed(current.high_first));
    sum_second = 18'($signed(current.low_second)) + 18'($signed(current.high_second));
    move_low = sum_axis <= -19'sd64;
    move_high = sum_axis > 19'sd0;
    result = current;
    if (move_low) begin
      result.low_axis = sum_axis[18:1];
      result.low_first = sum_first[17:1];
      result.low_second = sum_second[17:1];
    end
    if (move_high) begin
      result.high_axis = sum_axis[18:1];
      result.high_first = sum_first[17:1];
      result.high_second = sum_second[17:1];
    end
    return result;
  endfunction

  // Clamp a signed cell into the node
  function automatic cell_t saturate(logic signed [11:0] value);
    if (value < 12'sd0) begin
      return 10'd0;
    end else if (value > 12'sd1023) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  logic signed [11:0]       plane_cell;
  logic signed [11:0]       on_axis [3];
  logic signed [11:0]       on_first [3];
  logic signed [11:0]       on_second [3];
  logic [2:0]               below;
  logic [2:0]               above;
  logic [1:0]               below_count;
  logic [1:0]               above_count;
  logic                     before_01;
  logic                     before_02;
  logic                     before_12;
  logic [2:0][1:0]          rank;
  logic [1:0]               axis_index;
  logic [1:0]               first_index;
  logic [1:0]               second_index;
  edge_t                    pair_edge [3];
  logic [2:0]               pair_rising_first;
  logic [2:0]               pair_rising_second;
  logic [1:0]               skip_one;
  logic [1:0]               skip_two;
  edge_t                    edge_one;
  edge_t                    edge_two;
  control_t                 control_in;

  logic                     valid_q1;
  logic                     valid_q2;
  edge_t [1:0]              edge_q1;
  edge_t [1:0]              edge_q2;
  control_t                 control_q1;
  control_t                 control_q2;

  edge_t                    edge_last [2];
  logic signed [16:0]       track_first_lo [2];
  logic signed [16:0]       track_first_hi [2];
  logic signed [16:0]       track_second_lo [2];
  logic signed [16:0]       track_second_hi [2];
  logic signed [16:0]       first_lo_exact;
  logic signed [16:0]       first_hi_exact;
  logic signed [16:0]       second_lo_exact;
  logic signed [16:0]       second_hi_exact;
  logic signed [17:0]       first_hi_up;
  logic signed [17:0]       second_hi_up;
  cell_t                    first_lo;
  cell_t                    first_hi;
  cell_t                    second_lo;
  cell_t                    second_hi;
  cbox_t                    segment_next;

  // pick the clip axis and the two others
  always_comb begin
    case (axis)
      2'd1: begin
        axis_index = 2'd1;
        first_index = 2'd2;
        second_index = 2'd0;
      end
      2'd2: begin
        axis_index = 2'd2;
        first_index = 2'd0;
        second_index = 2'd1;
      end
      default: begin
        axis_index = 2'd0;
        first_index = 2'd1;
        second_index = 2'd2;
      end
    endcase
  end

  assign plane_cell = $signed({2'b00, plane, 7'd0});

  for (genvar v = 0; v < 3; v++) begin : g_vertex
    assign on_axis[v] = vertex[v][axis_index];
    assign on_first[v] = vertex[v][first_index];
    assign on_second[v] = vertex[v][second_index];
    assign below[v] = on_axis[v] < plane_cell;
    assign above[v] = on_axis[v] > plane_cell;
  end

  // classify against the plane
  // Cells are integers, so the window (P - 1, P] holds the plane cell alone.
  assign below_count = {1'b0, below[0]} + {1'b0, below[1]} + {1'b0, below[2]};
  assign above_count = {1'b0, above[0]} + {1'b0, above[1]} + {1'b0, above[2]};

  // sort on the clip axis, ties by vertex number
  assign before_01 = on_axis[0] <= on_axis[1];
  assign before_02 = on_axis[0] <= on_axis[2];
  assign before_12 = on_axis[1] <= on_axis[2];
  assign rank[0] = {1'b0, ~before_01} + {1'b0, ~before_02};
  assign rank[1] = {1'b0, before_01} + {1'b0, ~before_12};
  assign rank[2] = {1'b0, before_02} + {1'b0, before_12};

  // make each vertex pair an edge and take its first step
  // Pair k is the edge without vertex k.
  for (genvar k = 0; k < 3; k++) begin : g_pair
    localparam int I = (k == 0) ? 1 : 0;
    localparam int J = (k == 2) ? 1 : 2;

    logic               lower_is_i;
    logic signed [11:0] low_axis_cell;
    logic signed [11:0] high_axis_cell;
    logic signed [11:0] low_first_cell;
    logic signed [11:0] high_first_cell;
    logic signed [11:0] low_second_cell;
    logic signed [11:0] high_second_cell;
    logic signed [12:0] low_relative;
    logic signed [12:0] high_relative;
    edge_t              step_edge;
    logic signed [13:0] sum_axis;
    logic signed [12:0] sum_first;
    logic signed [12:0] sum_second;
    logic               move_low;
    logic               move_high;

    assign lower_is_i = (I == 0) ? ((J == 1) ? before_01 : before_02) : before_12;
    assign low_axis_cell = lower_is_i ? on_axis[I] : on_axis[J];
    assign high_axis_cell = lower_is_i ? on_axis[J] : on_axis[I];
    assign low_first_cell = lower_is_i ? on_first[I] : on_first[J];
    assign high_first_cell = lower_is_i ? on_first[J] : on_first[I];
    assign low_second_cell = lower_is_i ? on_second[I] : on_second[J];
    assign high_second_cell = lower_is_i ? on_second[J] : on_second[I];
    assign pair_rising_first[k] = low_first_cell <= high_first_cell;
    assign pair_rising_second[k] = low_second_cell <= high_second_cell;

    assign sum_axis = 14'(on_axis[I]) + 14'(on_axis[J]) - 14'(plane_cell) - 14'(plane_cell);
    assign sum_first = 13'(on_first[I]) + 13'(on_first[J]);
    assign sum_second = 13'(on_second[I]) + 13'(on_second[J]);
    assign move_low = sum_axis <= -14'sd2;
    assign move_high = sum_axis > 14'sd0;

    assign low_relative = 13'(low_axis_cell) - 13'(plane_cell);
    assign high_relative = 13'(high_axis_cell) - 13'(plane_cell);

    always_comb begin
      step_edge.low_axis = {low_relative, 5'd0};
      step_edge.high_axis = {high_relative, 5'd0};
      step_edge.low_first = {low_first_cell, 5'd0};
      step_edge.low_second = {low_second_cell, 5'd0};
      step_edge.high_first = {high_first_cell, 5'd0};
      step_edge.high_second = {high_second_cell, 5'd0};
      if (move_low) begin
        step_edge.low_axis = {sum_axis, 4'd0};
        step_edge.low_first = {sum_first, 4'd0};
        step_edge.low_second = {sum_second, 4'd0};
      end
      if (move_high) begin
        step_edge.high_axis = {sum_axis, 4'd0};
        step_edge.high_first = {sum_first, 4'd0};
        step_edge.high_second = {sum_second, 4'd0};
      end
    end

    assign pair_edge[k] = step_edge;
  end

  // choose the two edges
  // Edge one is (u0, u2), so it skips the middle vertex. Edge two skips u2
  // when u1 lies above the plane and u0 otherwise.
  always_comb begin
    skip_one = 2'd0;
    skip_two = 2'd0;
    for (int v = 0; v < 3; v++) begin
      if (rank[v] == 2'd1) begin
        skip_one = 2'(v);
      end
      if (rank[v] == ((above_count >= 2'd2) ? 2'd2 : 2'd0)) begin
        skip_two = 2'(v);
      end
    end
  end

  assign edge_one = pair_edge[skip_one];
  assign edge_two = pair_edge[skip_two];

  // box the three vertex cells and pass the step control
  always_comb begin
    control_in.wide = wide;
    control_in.empty = (below_count == 2'd3) | (above_count == 2'd3);
    control_in.middle = (below_count <= 2'd1) & (above_count <= 2'd1);
    control_in.axis = axis;
    control_in.plane = plane;
    control_in.rising[0] = {pair_rising_second[skip_one], pair_rising_first[skip_one]};
    control_in.rising[1] = {pair_rising_second[skip_two], pair_rising_first[skip_two]};
    control_in.middle_first_lo = on_first[0];
    control_in.middle_first_hi = on_first[0];
    control_in.middle_second_lo = on_second[0];
    control_in.middle_second_hi = on_second[0];
    for (int v = 1; v < 3; v++) begin
      if (on_first[v] < $signed(control_in.middle_first_lo)) begin
        control_in.middle_first_lo = on_first[v];
      end
      if (on_first[v] > $signed(control_in.middle_first_hi)) begin
        control_in.middle_first_hi = on_first[v];
      end
      if (on_second[v] < $signed(control_in.middle_second_lo)) begin
        control_in.middle_second_lo = on_second[v];
      end
      if (on_second[v] > $signed(control_in.middle_second_hi)) begin
        control_in.middle_second_hi = on_second[v];
      end
    end
  end

  // take bisection steps one and two
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q1 <= 1'b0;
    end else begin
      valid_q1 <= in_valid;
    end
  end

  // Data registers load every cycle and are read only under their valid.
  always_ff @(posedge clk) begin
    edge_q1[0] <= bisect(edge_one);
    edge_q1[1] <= bisect(edge_two);
    control_q1 <= control_in;
  end

  // take steps three and four
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q2 <= 1'b0;
    end else begin
      valid_q2 <= valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    edge_q2[0] <= bisect(bisect(edge_q1[0]));
    edge_q2[1] <= bisect(bisect(edge_q1[1]));
    control_q2 <= control_q1;
  end

  // take step five and box the four end points
  // Points keep their order along an edge, so the lowest of an edge is the
  // end that was lower at the start.
  for (genvar e = 0; e < 2; e++) begin : g_track
    assign edge_last[e] = bisect(edge_q2[e]);
    assign track_first_lo[e] = control_q2.rising[e][0] ? edge_last[e].low_first : edge_last[e].high_first;
    assign track_first_hi[e] = control_q2.rising[e][0] ? edge_last[e].high_first : edge_last[e].low_first;
    assign track_second_lo[e] = control_q2.rising[e][1] ? edge_last[e].low_second : edge_last[e].high_second;
    assign track_second_hi[e] = control_q2.rising[e][1] ? edge_last[e].high_second : edge_last[e].low_second;
  end

  assign first_lo_exact = (track_first_lo[0] < track_first_lo[1]) ? track_first_lo[0] : track_first_lo[1];
  assign first_hi_exact = (track_first_hi[0] > track_first_hi[1]) ? track_first_hi[0] : track_first_hi[1];
  assign second_lo_exact = (track_second_lo[0] < track_second_lo[1]) ? track_second_lo[0] : track_second_lo[1];
  assign second_hi_exact = (track_second_hi[0] > track_second_hi[1]) ? track_second_hi[0] : track_second_hi[1];
  assign first_hi_up = 18'(first_hi_exact) + 18'sd31;
  assign second_hi_up = 18'(second_hi_exact) + 18'sd31;

  // round outward to cells, or take the vertex box
  always_comb begin
    if (control_q2.middle) begin
      first_lo = saturate(control_q2.middle_first_lo);
      first_hi = saturate(control_q2.middle_first_hi);
      second_lo = saturate(control_q2.middle_second_lo);
      second_hi = saturate(control_q2.middle_second_hi);
    end else begin
      first_lo = saturate(first_lo_exact[16:5]);
      first_hi = saturate(first_hi_up[16:5]);
      second_lo = saturate(second_lo_exact[16:5]);
      second_hi = saturate(second_hi_up[16:5]);
    end
  end

  // place the axes
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      if (2'(a) == control_q2.axis) begin
        segment_next.lo[a] = {control_q2.plane, 7'd0};
        segment_next.hi[a] = {control_q2.plane, 7'd0};
      end else if (control_q2.wide) begin
        segment_next.lo[a] = 10'd0;
        segment_next.hi[a] = 10'd1023;
      end else if (2'(a) == ((control_q2.axis == 2'd2) ? 2'd0 : control_q2.axis + 2'd1)) begin
        segment_next.lo[a] = first_lo;
        segment_next.hi[a] = first_hi;
      end else begin
        segment_next.lo[a] = second_lo;
        segment_next.hi[a] = second_hi;
      end
    end
    if (control_q2.empty && !control_q2.wide) begin
      segment_next = CBOX_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_q2;
    end
  end

  always_ff @(posedge clk) begin
    segment <= segment_next;
  end

endmodule
