// Clip lane

module clip_lane
  import sbvh_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       lane_valid,
  input  lane_in_t   lane_in,
  output logic       piece_valid,
  output lane_out_t  piece,
  output logic       idle
);

  // Clamp a signed cell into a range of the reference box
  function automatic cell_t clamp_cell(logic signed [11:0] value, cell_t low, cell_t high);
    if (value < $signed({2'b00, low})) begin
      return low;
    end else if (value > $signed({2'b00, high})) begin
      return high;
    end else begin
      return value[9:0];
    end
  endfunction

  // Unite two boxes, where the empty box leaves the other unchanged
  function automatic cbox_t union_box(cbox_t first, cbox_t second);
    cbox_t result;
    for (int a = 0; a < 3; a++) begin
      result.lo[a] = (first.lo[a] < second.lo[a]) ? first.lo[a] : second.lo[a];
      result.hi[a] = (first.hi[a] > second.hi[a]) ? first.hi[a] : second.hi[a];
    end
    return result;
  endfunction

  // vertices clamped into the reference box
  typedef struct packed {
    logic [1:0]        axis;
    logic [2:0]        plane;
    logic [2:0]        entry_bin;
    logic [2:0]        exit_bin;
    logic              low_face;
    logic              high_face;
    logic              wide;
    logic [2:0]        left_vertex;
    logic [2:0]        right_vertex;
    cell_t [2:0][2:0]  vertex;
    cbox_t             ref_box;
  } clamped_t;

  // piece parts that do not need the segment
  typedef struct packed {
    logic [1:0]  axis;
    logic [2:0]  plane;
    logic        wide;
    cbox_t       ref_box;
    cbox_t       left;
    cbox_t       right;
  } partial_t;

  logic         gated_clk;
  logic         busy;
  logic         valid_q1;
  logic         valid_q2;
  logic         segment_valid;
  cbox_t        segment;
  clamped_t     clamped_next;
  clamped_t     clamped_q1;
  partial_t     partial_next;
  partial_t     partial_q2;
  partial_t     partial_q3;
  logic         segment_empty;
  cbox_t        segment_clamped;
  lane_out_t    piece_next;
  logic [2:0][2:0][2:0] not_above;
  cbox_t        left_vertices;
  cbox_t        right_vertices;

  // gate the lane clock while it holds nothing
  assign busy = valid_q1 | valid_q2 | segment_valid | piece_valid;
  assign idle = ~busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_valid | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // clip at the plane
  clip_segment u_segment (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (lane_valid),
    .axis      (lane_in.axis),
    .plane     (lane_in.plane),
    .vertex    (lane_in.triangle.vertex),
    .wide      (lane_in.triangle.wide),
    .out_valid (segment_valid),
    .segment   (segment)
  );

  // clamp the vertices and find their bins
  always_comb begin
    clamped_next.axis = lane_in.axis;
    clamped_next.plane = lane_in.plane;
    clamped_next.entry_bin = lane_in.entry_bin;
    clamped_next.exit_bin = lane_in.exit_bin;
    clamped_next.low_face = lane_in.low_cut & (lane_in.plane - 3'd1 == lane_in.entry_bin);
    clamped_next.high_face = lane_in.high_cut & (lane_in.plane == lane_in.exit_bin);
    clamped_next.wide = lane_in.triangle.wide;
    clamped_next.ref_box = lane_in.triangle.ref_box;
    for (int v = 0; v < 3; v++) begin
      logic signed [11:0] position;
      position = $signed(lane_in.triangle.vertex[v][lane_in.axis]);
      clamped_next.left_vertex[v] = (position >= 12'sd0) & (position <= 12'sd1023) & (position[9:7] == lane_in.plane - 3'd1);
      clamped_next.right_vertex[v] = (position >= 12'sd0) & (position <= 12'sd1023) & (position[9:7] == lane_in.plane);
      for (int a = 0; a < 3; a++) begin
        clamped_next.vertex[v][a] = clamp_cell($signed(lane_in.triangle.vertex[v][a]),
                                               lane_in.triangle.ref_box.lo[a],
                                               lane_in.triangle.ref_box.hi[a]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_q1 <= 1'b0;
    end else begin
      valid_q1 <= lane_valid;
    end
  end

  // Data registers load every cycle and are read only under their valid.
  always_ff @(posedge gated_clk) begin
    clamped_q1 <= clamped_next;
  end

  // gather vertices and faces, or the wide boxes
  // The pairwise order of the clamped vertices serves both pieces. Equal
  // values may select two vertices, and either gives the same value.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int v = 0; v < 3; v++) begin
        for (int w = 0; w < 3; w++) begin
          not_above[a][v][w] = clamped_q1.vertex[v][a] <= clamped_q1.vertex[w][a];
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      left_vertices.lo[a] = 10'd1023;
      left_vertices.hi[a] = 10'd0;
      right_vertices.lo[a] = 10'd1023;
      right_vertices.hi[a] = 10'd0;
      for (int v = 0; v < 3; v++) begin
        logic left_lowest;
        logic left_highest;
        logic right_lowest;
        logic right_highest;
        left_lowest = clamped_q1.left_vertex[v];
        left_highest = clamped_q1.left_vertex[v];
        right_lowest = clamped_q1.right_vertex[v];
        right_highest = clamped_q1.right_vertex[v];
        for (int w = 0; w < 3; w++) begin
          if (w != v) begin
            left_lowest = left_lowest & (~clamped_q1.left_vertex[w] | not_above[a][v][w]);
            left_highest = left_highest & (~clamped_q1.left_vertex[w] | not_above[a][w][v]);
            right_lowest = right_lowest & (~clamped_q1.right_vertex[w] | not_above[a][v][w]);
            right_highest = right_highest & (~clamped_q1.right_vertex[w] | not_above[a][w][v]);
          end
        end
        if (left_lowest) begin
          left_vertices.lo[a] = clamped_q1.vertex[v][a];
        end
        if (left_highest) begin
          left_vertices.hi[a] = clamped_q1.vertex[v][a];
        end
        if (right_lowest) begin
          right_vertices.lo[a] = clamped_q1.vertex[v][a];
        end
        if (right_highest) begin
          right_vertices.hi[a] = clamped_q1.vertex[v][a];
        end
      end
    end
  end

  // A cut face covers the vertices of its slab, because they are clamped
  // into the reference box and lie inside the slab, so the face is taken
  // alone.
  always_comb begin
    logic [9:0]  plane_cell;
    logic [10:0] limit;
    logic [9:0]  axis_lo;
    logic [9:0]  axis_hi;
    logic [9:0]  low_limit;
    logic [9:0]  high_limit;
    plane_cell = {clamped_q1.plane, 7'd0};
    axis_lo = clamped_q1.ref_box.lo[clamped_q1.axis];
    axis_hi = clamped_q1.ref_box.hi[clamped_q1.axis];

    partial_next.axis = clamped_q1.axis;
    partial_next.plane = clamped_q1.plane;
    partial_next.wide = clamped_q1.wide;
    partial_next.ref_box = clamped_q1.ref_box;

    // limit the reference box to the entry slab, or take the vertices
    limit = {1'b0, clamped_q1.entry_bin, 7'd0} + 11'd128;
    partial_next.left = left_vertices;
    if (clamped_q1.low_face) begin
      partial_next.left = clamped_q1.ref_box;
      if (limit < {1'b0, axis_hi}) begin
        partial_next.left.hi[clamped_q1.axis] = limit[9:0];
      end
    end

    // limit the reference box to the exit slab, or take the vertices
    partial_next.right = right_vertices;
    if (clamped_q1.high_face) begin
      partial_next.right = clamped_q1.ref_box;
      if ({clamped_q1.exit_bin, 7'd0} > axis_lo) begin
        partial_next.right.lo[clamped_q1.axis] = {clamped_q1.exit_bin, 7'd0};
      end
    end

    // Wide triangles take the reference box limited to each slab.
    low_limit = plane_cell - 10'd128;
    if (low_limit < axis_lo) begin
      low_limit = axis_lo;
    end
    limit = {1'b0, plane_cell} + 11'd128;
    high_limit = (limit < {1'b0, axis_hi}) ? limit[9:0] : axis_hi;
    if (clamped_q1.wide) begin
      partial_next.left = clamped_q1.ref_box;
      partial_next.left.lo[clamped_q1.axis] = clamp_cell($signed({2'b00, low_limit}), axis_lo, axis_hi);
      partial_next.left.hi[clamped_q1.axis] = clamp_cell($signed({2'b00, plane_cell}), axis_lo, axis_hi);
      partial_next.right = clamped_q1.ref_box;
      partial_next.right.lo[clamped_q1.axis] = clamp_cell($signed({2'b00, plane_cell}), axis_lo, axis_hi);
      partial_next.right.hi[clamped_q1.axis] = clamp_cell($signed({2'b00, high_limit}), axis_lo, axis_hi);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_q2 <= 1'b0;
    end else begin
      valid_q2 <= valid_q1;
    end
  end

  always_ff @(posedge gated_clk) begin
    partial_q2 <= partial_next;
    partial_q3 <= partial_q2;
  end

  // add the segment, clamped into the reference box
  assign segment_empty = (segment.lo[0] == 10'd1023) & (segment.hi[0] == 10'd0);

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      segment_clamped.lo[a] = clamp_cell($signed({2'b00, segment.lo[a]}), partial_q3.ref_box.lo[a], partial_q3.ref_box.hi[a]);
      segment_clamped.hi[a] = clamp_cell($signed({2'b00, segment.hi[a]}), partial_q3.ref_box.lo[a], partial_q3.ref_box.hi[a]);
    end
    piece_next.axis = partial_q3.axis;
    piece_next.plane = partial_q3.plane;
    piece_next.left = partial_q3.left;
    piece_next.right = partial_q3.right;
    if (!partial_q3.wide && !segment_empty) begin
      piece_next.left = union_box(partial_q3.left, segment_clamped);
      piece_next.right = union_box(partial_q3.right, segment_clamped);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= segment_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    piece <= piece_next;
  end

endmodule
