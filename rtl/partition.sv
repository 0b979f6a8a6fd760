// Partition unit

module partition
  import sbvh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 part_start,
  input  logic                 part_abort,
  input  decision_t            decision,
  input  grid_t                grid,
  input  logic [23:0]          ref_count,
  input  logic [39:0]          left_addr,
  input  logic [39:0]          right_addr,
  input  logic                 large_node,
  output logic                 part_done,
  output logic [23:0]          left_count,
  output logic [23:0]          right_count,
  output logic [23:0]          duplicates,
  output fp32_t [1:0][2:0]     child_min,
  output fp32_t [1:0][2:0]     child_max,

  input  logic [23:0]          avail_count,
  output logic [23:0]          used_count,

  output logic                 ref_rd_req,
  output logic [8:0]           ref_rd_slot,
  input  logic                 ref_rd_gnt,
  input  logic                 ref_rd_data_valid,
  input  logic [255:0]         ref_rd_data,

  output logic                 vtx_rd_req,
  output logic [8:0]           vtx_rd_slot,
  input  logic                 vtx_rd_gnt,
  input  logic                 vtx_rd_data_valid,
  input  logic [287:0]         vtx_rd_data,

  output logic                 stg_wr_en,
  output logic                 stg_wr_buf,
  output logic [5:0]           stg_wr_index,
  output logic [255:0]         stg_wr_data,

  output logic                 seg_valid,
  input  logic                 seg_ready,
  output logic                 seg_buf,
  output logic [6:0]           seg_left,
  output logic [6:0]           seg_right,
  output logic [39:0]          seg_left_addr,
  output logic [39:0]          seg_right_addr,
  input  logic [1:0]           seg_free
);

  localparam int DEPTH = 4;
  localparam fp32_t FP_POS_INF = 32'h7f80_0000;
  localparam fp32_t FP_NEG_INF = 32'hff80_0000;

  // classes before the unsplit test
  localparam logic [1:0] CLASS_LEFT     = 2'd0;
  localparam logic [1:0] CLASS_RIGHT    = 2'd1;
  localparam logic [1:0] CLASS_STRADDLE = 2'd2;

  // item kinds from the split point on
  // A split item becomes its left child and then its right child after the
  // split point, so KIND_SPLIT and KIND_CHILD_LEFT share a code.
  localparam logic [1:0] KIND_LEFT        = 2'd0;
  localparam logic [1:0] KIND_RIGHT       = 2'd1;
  localparam logic [1:0] KIND_SPLIT       = 2'd2;
  localparam logic [1:0] KIND_CHILD_LEFT  = 2'd2;
  localparam logic [1:0] KIND_CHILD_RIGHT = 2'd3;

  typedef logic signed [11:0] wcell_t;
  typedef logic signed [12:0] wedge_t;

  // box in signed cells, hi kept as hi + 1
  typedef struct packed {
    wedge_t [2:0] hi_plus;
    wcell_t [2:0] lo;
  } wbox_t;

  function automatic logic [31:0] order_key(input fp32_t value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic logic fp_less(input fp32_t a, input fp32_t b);
    return order_key(a) < order_key(b);
  endfunction

  function automatic logic [15:0] clamp_units(input logic [17:0] reduced);
    if (reduced[17]) begin
      return 16'd0;
    end else if (reduced[16]) begin
      return 16'hffff;
    end else begin
      return reduced[15:0];
    end
  endfunction

  logic unit_clk;
  logic up_clk;
  logic down_clk;
  logic active;
  logic up_advance;
  logic down_advance;
  logic pass_clear;

  // An abort empties the pipeline as reset does, but keeps the staging
  // buffers that the write engine still owns.
  assign pass_clear = rst | part_abort;

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (pass_clear | part_start | active | part_done | (|seg_free)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_gate_up (
    .clk         (clk),
    .enable      (pass_clear | (active & up_advance)),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  clock_gate u_gate_down (
    .clk         (clk),
    .enable      (pass_clear | (active & down_advance)),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  // node constants
  logic [1:0]  split_axis;
  logic [2:0]  split_plane;
  logic        spatial;
  cbox_t       box_left;
  cbox_t       box_right;
  logic [15:0] count_left;
  logic [15:0] count_right;
  grid_t       node_grid;
  logic [23:0] node_refs;
  logic        node_large;
  logic [39:0] next_left_addr;
  logic [39:0] next_right_addr;

  always_ff @(posedge unit_clk) begin
    if (part_start) begin
      split_axis <= decision.axis;
      split_plane <= decision.plane;
      spatial <= decision.spatial;
      box_left <= decision.left_box;
      box_right <= decision.right_box;
      count_left <= decision.left_count;
      count_right <= decision.right_count;
      base_cost <= decision.cost[8:0];
      node_grid <= grid;
      node_refs <= ref_count;
      node_large <= large_node;
    end
  end

  logic [9:0]  plane_cell;
  assign plane_cell = {split_plane, 7'd0};

  // count logs for the unsplit costs
  logic [15:0]     count_left_less;
  logic [15:0]     count_right_less;
  logic [3:0][6:0] count_log;
  logic [3:0]      count_none;
  logic [3:0][6:0] count_log_q;
  logic [3:0]      count_none_q;
  logic [8:0]      base_cost;

  assign count_left_less = (count_left == 16'd0) ? 16'd0 : count_left - 16'd1;
  assign count_right_less = (count_right == 16'd0) ? 16'd0 : count_right - 16'd1;

  sah_log #(.WIDTH(16)) u_log_left (
    .value     (count_left),
    .log_value (count_log[0]),
    .none      (count_none[0])
  );

  sah_log #(.WIDTH(16)) u_log_right (
    .value     (count_right),
    .log_value (count_log[1]),
    .none      (count_none[1])
  );

  sah_log #(.WIDTH(16)) u_log_left_less (
    .value     (count_left_less),
    .log_value (count_log[2]),
    .none      (count_none[2])
  );

  sah_log #(.WIDTH(16)) u_log_right_less (
    .value     (count_right_less),
    .log_value (count_log[3]),
    .none      (count_none[3])
  );

  always_ff @(posedge unit_clk) begin
    count_log_q <= count_log;
    count_none_q <= count_none;
  end

  // pass sequence
  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_INIT_A,
    PASS_INIT_B,
    PASS_RUN
  } pass_t;

  pass_t pass_state;
  logic  ending;

  always_ff @(posedge unit_clk) begin
    if (pass_clear) begin
      pass_state <= PASS_IDLE;
    end else if (part_start) begin
      pass_state <= PASS_INIT_A;
    end else if (pass_state == PASS_INIT_A) begin
      pass_state <= PASS_INIT_B;
    end else if (pass_state == PASS_INIT_B) begin
      pass_state <= PASS_RUN;
    end else if (part_done) begin
      pass_state <= PASS_IDLE;
    end
  end

  // buffer reads
  logic [23:0]      ref_next;
  logic [23:0]      vtx_next;
  logic [23:0]      ref_next_plus;
  logic [23:0]      vtx_next_plus;
  logic [23:0]      ref_remaining;
  logic [23:0]      vtx_remaining;
  logic [2:0]       ref_outstanding;
  logic [2:0]       vtx_outstanding;
  logic [23:0]      popped;
  logic [1:0]       ref_arrive;
  logic [1:0]       vtx_arrive;
  logic [DEPTH-1:0] ref_have;
  logic [DEPTH-1:0] vtx_have;
  logic [255:0]     ref_entry [DEPTH];
  logic [287:0]     vtx_entry [DEPTH];
  logic [1:0]       head;
  logic             pop;
  logic             ref_taken;
  logic             vtx_taken;
  logic [2:0]       ref_outstanding_after;
  logic [2:0]       vtx_outstanding_after;
  logic             ref_more;
  logic             vtx_more;
  logic             ref_available;
  logic             vtx_available;
  logic             reading;

  assign head = popped[1:0];
  assign reading = (pass_state == PASS_RUN);
  assign pop = reading && up_advance && ref_have[head] && vtx_have[head];
  assign used_count = popped;

  assign ref_taken = ref_rd_req && ref_rd_gnt;
  assign vtx_taken = vtx_rd_req && vtx_rd_gnt;
  assign ref_outstanding_after = ref_outstanding + 3'(ref_taken) - 3'(pop);
  assign vtx_outstanding_after = vtx_outstanding + 3'(vtx_taken) - 3'(pop);
  assign ref_more = ref_taken ? (ref_remaining > 24'd1) : (ref_remaining != 24'd0);
  assign vtx_more = vtx_taken ? (vtx_remaining > 24'd1) : (vtx_remaining != 24'd0);
  assign ref_available = !node_large || (ref_taken ? (ref_next_plus < avail_count) : (ref_next < avail_count));
  assign vtx_available = !node_large || (vtx_taken ? (vtx_next_plus < avail_count) : (vtx_next < avail_count));

  always_ff @(posedge unit_clk) begin
    if (pass_clear) begin
      ref_rd_req <= 1'b0;
      vtx_rd_req <= 1'b0;
    end else begin
      ref_rd_req <= reading && ref_more && ref_available && (ref_outstanding_after < 3'(DEPTH));
      vtx_rd_req <= reading && vtx_more && vtx_available && (vtx_outstanding_after < 3'(DEPTH));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (part_start) begin
      ref_next <= 24'd0;
      vtx_next <= 24'd0;
      ref_next_plus <= 24'd1;
      vtx_next_plus <= 24'd1;
      ref_remaining <= ref_count;
      vtx_remaining <= ref_count;
      ref_rd_slot <= 9'd0;
      vtx_rd_slot <= 9'd0;
    end else begin
      if (ref_taken) begin
        ref_next <= ref_next_plus;
        ref_next_plus <= ref_next_plus + 24'd1;
        ref_remaining <= ref_remaining - 24'd1;
        ref_rd_slot <= ref_next_plus[8:0];
      end
      if (vtx_taken) begin
        vtx_next <= vtx_next_plus;
        vtx_next_plus <= vtx_next_plus + 24'd1;
        vtx_remaining <= vtx_remaining - 24'd1;
        vtx_rd_slot <= vtx_next_plus[8:0];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pass_clear || part_start) begin
      ref_outstanding <= 3'd0;
      vtx_outstanding <= 3'd0;
      popped <= 24'd0;
      ref_arrive <= 2'd0;
      vtx_arrive <= 2'd0;
      ref_have <= '0;
      vtx_have <= '0;
    end else begin
      ref_outstanding <= ref_outstanding_after;
      vtx_outstanding <= vtx_outstanding_after;
      if (pop) begin
        popped <= popped + 24'd1;
      end
      if (ref_rd_data_valid) begin
        ref_arrive <= ref_arrive + 2'd1;
      end
      if (vtx_rd_data_valid) begin
        vtx_arrive <= vtx_arrive + 2'd1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (ref_rd_data_valid && ref_arrive == 2'(i)) begin
          ref_have[i] <= 1'b1;
        end else if (pop && head == 2'(i)) begin
          ref_have[i] <= 1'b0;
        end
        if (vtx_rd_data_valid && vtx_arrive == 2'(i)) begin
          vtx_have[i] <= 1'b1;
        end else if (pop && head == 2'(i)) begin
          vtx_have[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (ref_rd_data_valid && ref_arrive == 2'(i)) begin
        ref_entry[i] <= ref_rd_data;
      end
      if (vtx_rd_data_valid && vtx_arrive == 2'(i)) begin
        vtx_entry[i] <= vtx_rd_data;
      end
    end
  end

  // stage 0: reference and triangle at the converters
  logic                    valid0;
  logic                    last0;
  logic [255:0]            ref0;
  fp32_t [2:0][2:0]        vertex0;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= pop;
    end
  end

  always_ff @(posedge up_clk) begin
    ref0 <= ref_entry[head];
    vertex0 <= vtx_entry[head];
    last0 <= (popped == node_refs - 24'd1);
  end

  logic signed [41:0] low_q [3];
  logic signed [41:0] high_q [3];
  logic signed [41:0] vertex_q [3][3];

  for (genvar a = 0; a < 3; a++) begin : g_ref_axis
    fp_to_grid u_low (
      .value    (ref0[64 + 32 * a +: 32]),
      .grid     (node_grid[a]),
      .round_up (1'b0),
      .q        (low_q[a])
    );
    fp_to_grid u_high (
      .value    (ref0[160 + 32 * a +: 32]),
      .grid     (node_grid[a]),
      .round_up (1'b1),
      .q        (high_q[a])
    );
  end

  for (genvar v = 0; v < 3; v++) begin : g_vertex
    for (genvar a = 0; a < 3; a++) begin : g_axis
      fp_to_grid u_vertex (
        .value    (vertex0[v][a]),
        .grid     (node_grid[a]),
        .round_up (1'b0),
        .q        (vertex_q[v][a])
      );
    end
  end

  // stage 1: converted values, reduced to the bits that follow
  logic             valid1;
  logic             last1;
  logic             init_a1;
  logic             init_b1;
  logic [255:0]     ref1;
  logic [17:0]      low1 [3];
  logic [17:0]      high1 [3];
  logic [13:0]      vertex1 [3][3];

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid1 <= 1'b0;
      init_a1 <= 1'b0;
      init_b1 <= 1'b0;
    end else begin
      valid1 <= valid0;
      init_a1 <= (pass_state == PASS_INIT_A);
      init_b1 <= (pass_state == PASS_INIT_B);
    end
  end

  always_ff @(posedge up_clk) begin
    ref1 <= ref0;
    last1 <= last0;
    for (int a = 0; a < 3; a++) begin
      low1[a] <= {low_q[a][41], !low_q[a][41] && (|low_q[a][40:16]), low_q[a][15:0]};
      high1[a] <= {high_q[a][41], !high_q[a][41] && (|high_q[a][40:16]), high_q[a][15:0]};
    end
    for (int v = 0; v < 3; v++) begin
      for (int a = 0; a < 3; a++) begin
        vertex1[v][a] <= {vertex_q[v][a][41] && !(&vertex_q[v][a][40:17]),
                          !vertex_q[v][a][41] && (|vertex_q[v][a][40:17]),
                          vertex_q[v][a][17:6]};
      end
    end
  end

  // clamp, bins, class and the boxes with the reference
  logic [15:0]       ref_low [3];
  logic [15:0]       ref_high [3];
  cbox_t             ref_box;
  logic [15:0]       axis_low;
  logic [15:0]       axis_high;
  logic [16:0]       axis_sum;
  logic [2:0]        entry_bin;
  logic [2:0]        exit_bin;
  logic [2:0]        centroid_bin;
  logic [1:0]        class1;
  vcell_t [2:0][2:0] vertex_cell;
  logic              wide1;
  cbox_t             union_box;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      ref_low[a] = clamp_units(low1[a]);
      ref_high[a] = clamp_units(high1[a]);
      if (ref_high[a] < ref_low[a]) begin
        ref_high[a] = ref_low[a];
      end
      ref_box.lo[a] = ref_low[a][15:6];
      ref_box.hi[a] = ref_high[a][15:6];
    end
  end

  assign axis_low = ref_low[split_axis];
  assign axis_high = ref_high[split_axis];
  assign axis_sum = 17'(axis_low) + 17'(axis_high);
  assign entry_bin = axis_low[15:13];
  assign exit_bin = axis_high[15:13];
  assign centroid_bin = axis_sum[16:14];

  always_comb begin
    if (!spatial) begin
      class1 = (centroid_bin < split_plane) ? CLASS_LEFT : CLASS_RIGHT;
    end else if (exit_bin < split_plane) begin
      class1 = CLASS_LEFT;
    end else if (entry_bin >= split_plane) begin
      class1 = CLASS_RIGHT;
    end else begin
      class1 = CLASS_STRADDLE;
    end
  end

  always_comb begin
    wide1 = 1'b0;
    for (int v = 0; v < 3; v++) begin
      for (int a = 0; a < 3; a++) begin
        if (vertex1[v][a][13]) begin
          vertex_cell[v][a] = 12'h800;
        end else if (vertex1[v][a][12]) begin
          vertex_cell[v][a] = 12'h7ff;
        end else begin
          vertex_cell[v][a] = vertex1[v][a][11:0];
        end
        wide1 = wide1 | vertex1[v][a][13] | vertex1[v][a][12];
      end
    end
  end

  // Use the empty box for the two start-up items, so the area units give A(L) and A(R).
  assign union_box = (init_a1 || init_b1) ? CBOX_EMPTY : ref_box;

  // Measure the unions with the child boxes. Each extent is chosen from the four
  // differences of the two boxes' bounds, so the subtractions run beside the compares.
  function automatic logic [11:0] union_span(input cell_t lo_a, input cell_t hi_a,
                                             input cell_t lo_b, input cell_t hi_b);
    logic [11:0] span_aa;
    logic [11:0] span_ab;
    logic [11:0] span_ba;
    logic [11:0] span_bb;
    span_aa = {2'b00, hi_a} - {2'b00, lo_a} + 12'd1;
    span_ab = {2'b00, hi_a} - {2'b00, lo_b} + 12'd1;
    span_ba = {2'b00, hi_b} - {2'b00, lo_a} + 12'd1;
    span_bb = {2'b00, hi_b} - {2'b00, lo_b} + 12'd1;
    if (hi_a >= hi_b) begin
      return (lo_a <= lo_b) ? span_aa : span_ab;
    end
    return (lo_a <= lo_b) ? span_ba : span_bb;
  endfunction

  logic [2:0][11:0] span_left;
  logic [2:0][11:0] span_right;
  logic [2:0][10:0] extent_left;
  logic [2:0][10:0] extent_right;
  logic             union_empty_left;
  logic             union_empty_right;

  always_comb begin
    union_empty_left = 1'b0;
    union_empty_right = 1'b0;
    for (int a = 0; a < 3; a++) begin
      span_left[a] = union_span(union_box.lo[a], union_box.hi[a], box_left.lo[a], box_left.hi[a]);
      span_right[a] = union_span(union_box.lo[a], union_box.hi[a], box_right.lo[a], box_right.hi[a]);
      extent_left[a] = span_left[a][10:0];
      extent_right[a] = span_right[a][10:0];
      union_empty_left = union_empty_left | span_left[a][11] | (span_left[a] == 12'd0);
      union_empty_right = union_empty_right | span_right[a][11] | (span_right[a] == 12'd0);
    end
  end

  // stage 2: boxes to the area units and the clip
  logic              valid2;
  logic              last2;
  logic              init_a2;
  logic [255:0]      ref2;
  cbox_t             ref_box2;
  logic [2:0][10:0]  extent_left2;
  logic [2:0][10:0]  extent_right2;
  logic              empty_left2;
  logic              empty_right2;
  vcell_t [2:0][2:0] vertex2;
  logic              wide2;
  logic [1:0]        class2;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid2 <= 1'b0;
      init_a2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      init_a2 <= init_a1;
    end
  end

  always_ff @(posedge up_clk) begin
    ref2 <= ref1;
    last2 <= last1;
    ref_box2 <= ref_box;
    extent_left2 <= extent_left;
    extent_right2 <= extent_right;
    empty_left2 <= union_empty_left;
    empty_right2 <= union_empty_right;
    vertex2 <= vertex_cell;
    wide2 <= wide1;
    class2 <= class1;
  end

  // The start-up item A carries one reference fewer on each side, so that the unsplit
  // test can keep A(L) T(NL - 1) and A(R) T(NR - 1) from it.
  logic [8:0]  area_left;
  logic        area_left_none;
  logic [8:0]  area_right;
  logic        area_right_none;
  cbox_t       segment;

  sah_area u_area_left (
    .clk         (up_clk),
    .extent      (extent_left2),
    .empty       (empty_left2),
    .offset      (init_a2 ? count_log_q[2] : count_log_q[0]),
    .offset_none (init_a2 ? count_none_q[2] : count_none_q[0]),
    .area        (area_left),
    .none        (area_left_none)
  );

  sah_area u_area_right (
    .clk         (up_clk),
    .extent      (extent_right2),
    .empty       (empty_right2),
    .offset      (init_a2 ? count_log_q[3] : count_log_q[1]),
    .offset_none (init_a2 ? count_none_q[3] : count_none_q[1]),
    .area        (area_right),
    .none        (area_right_none)
  );

  clip_segment u_clip (
    .clk       (up_clk),
    .rst       (rst),
    .in_valid  (valid2 && class2 == CLASS_STRADDLE),
    .axis      (split_axis),
    .plane     (split_plane),
    .vertex    (vertex2),
    .wide      (wide2),
    .out_valid (),
    .segment   (segment)
  );

  // stages 3 and 4: inside the area units
  logic              valid3;
  logic              last3;
  logic              init_a3;
  logic [255:0]      ref3;
  cbox_t             ref_box3;
  vcell_t [2:0][2:0] vertex3;
  logic              wide3;
  logic [1:0]        class3;

  logic              valid4;
  logic              last4;
  logic              init_a4;
  logic [255:0]      ref4;
  cbox_t             ref_box4;
  vcell_t [2:0][2:0] vertex4;
  logic              wide4;
  logic [1:0]        class4;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid3 <= 1'b0;
      init_a3 <= 1'b0;
      valid4 <= 1'b0;
      init_a4 <= 1'b0;
    end else begin
      valid3 <= valid2;
      init_a3 <= init_a2;
      valid4 <= valid3;
      init_a4 <= init_a3;
    end
  end

  always_ff @(posedge up_clk) begin
    ref3 <= ref2;
    last3 <= last2;
    ref_box3 <= ref_box2;
    vertex3 <= vertex2;
    wide3 <= wide2;
    class3 <= class2;
    ref4 <= ref3;
    last4 <= last3;
    ref_box4 <= ref_box3;
    vertex4 <= vertex3;
    wide4 <= wide3;
    class4 <= class3;
  end

  // vertex boxes of each side
  wbox_t vertex_left;
  wbox_t vertex_right;
  logic  has_left;
  logic  has_right;

  always_comb begin
    has_left = 1'b0;
    has_right = 1'b0;
    for (int a = 0; a < 3; a++) begin
      vertex_left.lo[a] = 12'sd2047;
      vertex_left.hi_plus[a] = -13'sd2048;
      vertex_right.lo[a] = 12'sd2047;
      vertex_right.hi_plus[a] = -13'sd2048;
    end
    for (int v = 0; v < 3; v++) begin
      if ($signed(vertex4[v][split_axis]) < $signed({2'b00, plane_cell})) begin
        has_left = 1'b1;
        for (int a = 0; a < 3; a++) begin
          if ($signed(vertex4[v][a]) < vertex_left.lo[a]) begin
            vertex_left.lo[a] = vertex4[v][a];
          end
          if ($signed(13'($signed(vertex4[v][a])) + 13'sd1) > vertex_left.hi_plus[a]) begin
            vertex_left.hi_plus[a] = 13'($signed(vertex4[v][a])) + 13'sd1;
          end
        end
      end else begin
        has_right = 1'b1;
        for (int a = 0; a < 3; a++) begin
          if ($signed(vertex4[v][a]) < vertex_right.lo[a]) begin
            vertex_right.lo[a] = vertex4[v][a];
          end
          if ($signed(13'($signed(vertex4[v][a])) + 13'sd1) > vertex_right.hi_plus[a]) begin
            vertex_right.hi_plus[a] = 13'($signed(vertex4[v][a])) + 13'sd1;
          end
        end
      end
    end
  end

  // stage 5: areas out of the area units, segment out of the clip
  logic              valid5;
  logic              last5;
  logic              init_a5;
  logic [255:0]      ref5;
  cbox_t             ref_box5;
  logic              wide5;
  logic [1:0]        class5;
  wbox_t             vertex_left5;
  wbox_t             vertex_right5;
  logic              has_left5;
  logic              has_right5;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid5 <= 1'b0;
      init_a5 <= 1'b0;
    end else begin
      valid5 <= valid4;
      init_a5 <= init_a4;
    end
  end

  always_ff @(posedge up_clk) begin
    ref5 <= ref4;
    last5 <= last4;
    ref_box5 <= ref_box4;
    wide5 <= wide4;
    class5 <= class4;
    vertex_left5 <= vertex_left;
    vertex_right5 <= vertex_right;
    has_left5 <= has_left;
    has_right5 <= has_right;
  end

  // unsplit costs, out at stage 6
  logic whole_left;
  logic whole_right;

  unsplit_test u_unsplit (
    .clk             (up_clk),
    .init            (init_a5),
    .base_cost       (base_cost),
    .area_left       (area_left),
    .area_left_none  (area_left_none),
    .area_right      (area_right),
    .area_right_none (area_right_none),
    .whole_left      (whole_left),
    .whole_right     (whole_right)
  );

  // child boxes in cells
  logic  segment_empty;
  wbox_t child_left;
  wbox_t child_right;
  logic  empty_left;
  logic  empty_right;
  logic [1:0] kind5;

  always_comb begin
    segment_empty = 1'b0;
    for (int a = 0; a < 3; a++) begin
      if (segment.lo[a] > segment.hi[a]) begin
        segment_empty = 1'b1;
      end
    end
  end

  always_comb begin
    child_left = vertex_left5;
    child_right = vertex_right5;
    empty_left = !has_left5 && segment_empty;
    empty_right = !has_right5 && segment_empty;
    if (wide5) begin
      empty_left = 1'b0;
      empty_right = 1'b0;
      for (int a = 0; a < 3; a++) begin
        child_left.lo[a] = 12'(ref_box5.lo[a]);
        child_left.hi_plus[a] = 13'(ref_box5.hi[a]) + 13'sd1;
        child_right.lo[a] = 12'(ref_box5.lo[a]);
        child_right.hi_plus[a] = 13'(ref_box5.hi[a]) + 13'sd1;
      end
    end else if (!segment_empty) begin
      for (int a = 0; a < 3; a++) begin
        if ($signed(12'(segment.lo[a])) < vertex_left5.lo[a]) begin
          child_left.lo[a] = 12'(segment.lo[a]);
        end
        if ($signed(13'(segment.hi[a]) + 13'sd1) > vertex_left5.hi_plus[a]) begin
          child_left.hi_plus[a] = 13'(segment.hi[a]) + 13'sd1;
        end
        if ($signed(12'(segment.lo[a])) < vertex_right5.lo[a]) begin
          child_right.lo[a] = 12'(segment.lo[a]);
        end
        if ($signed(13'(segment.hi[a]) + 13'sd1) > vertex_right5.hi_plus[a]) begin
          child_right.hi_plus[a] = 13'(segment.hi[a]) + 13'sd1;
        end
      end
    end
    // The plane bounds the split axis on both sides: hi + 1 of the left box
    // and lo of the right box are exactly the plane cell.
    child_left.hi_plus[split_axis] = 13'(plane_cell);
    child_right.lo[split_axis] = 12'(plane_cell);
  end

  // Straddlers leave stage 5 as split items, and stage 6 settles them with the unsplit test.
  always_comb begin
    if (class5 == CLASS_LEFT) begin
      kind5 = KIND_LEFT;
    end else if (class5 == CLASS_RIGHT) begin
      kind5 = KIND_RIGHT;
    end else begin
      kind5 = KIND_SPLIT;
    end
  end

  // stage 6: split point, a split straddler stays two cycles
  logic         valid6;
  logic         last6;
  logic [255:0] ref6;
  logic [1:0]   kind6_in;
  logic         straddle6;
  logic [1:0]   kind6;
  wbox_t        child_left6;
  wbox_t        child_right6;
  logic         empty_left6;
  logic         empty_right6;
  logic         second;
  logic         split_first;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge up_clk) begin
    ref6 <= ref5;
    last6 <= last5;
    kind6_in <= kind5;
    straddle6 <= class5 == CLASS_STRADDLE;
    child_left6 <= child_left;
    child_right6 <= child_right;
    empty_left6 <= empty_left;
    empty_right6 <= empty_right;
  end

  always_comb begin
    if (!straddle6) begin
      kind6 = kind6_in;
    end else if (whole_left) begin
      kind6 = KIND_LEFT;
    end else if (whole_right) begin
      kind6 = KIND_RIGHT;
    end else begin
      kind6 = KIND_SPLIT;
    end
  end

  assign split_first = valid6 && kind6 == KIND_SPLIT && !second;

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      second <= 1'b0;
    end else begin
      second <= split_first;
    end
  end

  // FP32 child box, rounded outward
  wbox_t  child_box6;
  fp32_t  child_low [3];
  fp32_t  child_high [3];

  assign child_box6 = second ? child_right6 : child_left6;

  for (genvar a = 0; a < 3; a++) begin : g_child_axis
    grid_to_fp u_low (
      .clk      (down_clk),
      .grid     (node_grid[a]),
      .offset   (20'(child_box6.lo[a]) <<< 6),
      .round_up (1'b0),
      .value    (child_low[a])
    );
    grid_to_fp u_high (
      .clk      (down_clk),
      .grid     (node_grid[a]),
      .offset   (20'(child_box6.hi_plus[a]) <<< 6),
      .round_up (1'b1),
      .value    (child_high[a])
    );
  end

  // stage 7: inside the conversion
  logic         valid7;
  logic         last7;
  logic [255:0] ref7;
  logic [1:0]   kind7;
  logic         empty7;

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  always_ff @(posedge down_clk) begin
    ref7 <= ref6;
    last7 <= last6 && !split_first;
    if (kind6 != KIND_SPLIT) begin
      kind7 <= kind6;
    end else begin
      kind7 <= second ? KIND_CHILD_RIGHT : KIND_CHILD_LEFT;
    end
    empty7 <= second ? empty_right6 : empty_left6;
  end

  // stage 8: child box against the reference bounds
  logic         valid8;
  logic         last8;
  logic [255:0] ref8;
  logic [1:0]   kind8;
  logic         empty8;
  fp32_t        child_low8 [3];
  fp32_t        child_high8 [3];

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7;
    end
  end

  always_ff @(posedge down_clk) begin
    ref8 <= ref7;
    last8 <= last7;
    kind8 <= kind7;
    empty8 <= empty7;
    child_low8 <= child_low;
    child_high8 <= child_high;
  end

  fp32_t  bound_low [3];
  fp32_t  bound_high [3];
  logic   cut_empty8;
  logic   side_empty8;

  always_comb begin
    cut_empty8 = 1'b0;
    for (int a = 0; a < 3; a++) begin
      fp32_t ref_min;
      fp32_t ref_max;
      ref_min = ref8[64 + 32 * a +: 32];
      ref_max = ref8[160 + 32 * a +: 32];
      bound_low[a] = fp_less(child_low8[a], ref_min) ? ref_min : child_low8[a];
      bound_high[a] = fp_less(ref_max, child_high8[a]) ? ref_max : child_high8[a];
      // Test the four orderings in parallel in place of comparing the two results.
      if (fp_less(child_high8[a], child_low8[a]) || fp_less(ref_max, child_low8[a])
          || fp_less(child_high8[a], ref_min) || fp_less(ref_max, ref_min)) begin
        cut_empty8 = 1'b1;
      end
    end
  end

  assign side_empty8 = empty8 || cut_empty8;

  // stage 9: write decision
  logic         valid9;
  logic         last9;
  logic [255:0] ref9;
  logic [1:0]   kind9;
  logic         empty9;
  fp32_t [5:0]  bounds9;
  logic         left_empty_hold;

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      valid9 <= 1'b0;
    end else begin
      valid9 <= valid8;
    end
  end

  always_ff @(posedge down_clk) begin
    ref9 <= ref8;
    last9 <= last8;
    kind9 <= kind8;
    empty9 <= side_empty8;
    for (int a = 0; a < 3; a++) begin
      bounds9[a] <= bound_low[a];
      bounds9[3 + a] <= bound_high[a];
    end
    if (kind9 == KIND_CHILD_LEFT) begin
      left_empty_hold <= empty9;
    end
  end

  logic         write_needed;
  logic         write_right;
  logic         write_child;
  logic         write_duplicate;

  // A child whose box is empty sends the reference whole to the other side;
  // the right child of a pair is one stage behind the left one.
  always_comb begin
    write_needed = 1'b1;
    write_right = 1'b0;
    write_child = 1'b0;
    write_duplicate = 1'b0;
    case (kind9)
      KIND_LEFT: begin
        write_right = 1'b0;
      end
      KIND_RIGHT: begin
        write_right = 1'b1;
      end
      KIND_CHILD_LEFT: begin
        write_needed = !empty9;
        write_child = !side_empty8;
      end
      default: begin
        write_right = 1'b1;
        write_needed = left_empty_hold || !empty9;
        write_child = !left_empty_hold;
        write_duplicate = !left_empty_hold;
      end
    endcase
  end

  // staging buffers and segments
  logic        current_buf;
  logic [6:0]  fill_left;
  logic [6:0]  fill_right;
  logic [6:0]  fill;
  logic [1:0]  buf_free;
  logic        current_free;
  logic        near_full;
  logic        down_stall;
  logic        write_now;
  logic        end_now;
  logic [6:0]  fill_left_after;
  logic [6:0]  fill_right_after;
  logic        handover;
  logic [23:0] left_total;
  logic [23:0] right_total;
  logic [23:0] duplicate_total;

  assign fill = fill_left + fill_right;
  assign current_free = buf_free[current_buf];
  assign near_full = (fill == 7'd63);
  assign down_stall = valid9 && (!current_free || (seg_valid && (near_full || last9)));
  assign down_advance = !down_stall;
  assign up_advance = down_advance && !split_first;

  assign write_now = valid9 && down_advance && write_needed;
  assign end_now = valid9 && down_advance && last9;
  assign fill_left_after = fill_left + 7'(write_now && !write_right);
  assign fill_right_after = fill_right + 7'(write_now && write_right);
  assign handover = (fill_left_after + fill_right_after == 7'd64)
                    || (end_now && (fill_left_after + fill_right_after != 7'd0));

  always_ff @(posedge unit_clk) begin
    if (pass_clear) begin
      stg_wr_en <= 1'b0;
    end else begin
      stg_wr_en <= write_now;
    end
  end

  logic stg_wr_right;

  always_ff @(posedge unit_clk) begin
    stg_wr_buf <= current_buf;
    stg_wr_right <= write_right;
    stg_wr_index <= write_right ? (6'd63 - fill_right[5:0]) : fill_left[5:0];
    stg_wr_data[63:0] <= ref9[63:0];
    stg_wr_data[255:64] <= write_child ? bounds9 : ref9[255:64];
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      current_buf <= 1'b0;
      fill_left <= 7'd0;
      fill_right <= 7'd0;
      buf_free <= 2'b11;
      seg_valid <= 1'b0;
    end else if (part_abort) begin
      // drop the partly filled buffer and a segment not yet taken
      fill_left <= 7'd0;
      fill_right <= 7'd0;
      for (int b = 0; b < 2; b++) begin
        if (seg_free[b] || (seg_valid && !seg_ready && seg_buf == 1'(b))) begin
          buf_free[b] <= 1'b1;
        end
      end
      seg_valid <= 1'b0;
    end else begin
      if (handover) begin
        current_buf <= !current_buf;
        fill_left <= 7'd0;
        fill_right <= 7'd0;
      end else begin
        fill_left <= fill_left_after;
        fill_right <= fill_right_after;
      end
      for (int b = 0; b < 2; b++) begin
        if (handover && current_buf == 1'(b)) begin
          buf_free[b] <= 1'b0;
        end else if (seg_free[b]) begin
          buf_free[b] <= 1'b1;
        end
      end
      if (handover) begin
        seg_valid <= 1'b1;
      end else if (seg_ready) begin
        seg_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (part_start) begin
      next_left_addr <= left_addr;
      next_right_addr <= right_addr;
    end else if (handover) begin
      next_left_addr <= next_left_addr + {28'd0, fill_left_after, 5'd0};
      next_right_addr <= next_right_addr + {28'd0, fill_right_after, 5'd0};
    end
    if (handover) begin
      seg_buf <= current_buf;
      seg_left <= fill_left_after;
      seg_right <= fill_right_after;
      seg_left_addr <= next_left_addr;
      seg_right_addr <= next_right_addr;
    end
  end

  // counts, end of the pass
  always_ff @(posedge unit_clk) begin
    if (pass_clear) begin
      active <= 1'b0;
      ending <= 1'b0;
      part_done <= 1'b0;
    end else begin
      part_done <= 1'b0;
      if (part_start) begin
        active <= 1'b1;
      end
      if (end_now) begin
        ending <= 1'b1;
      end else if (ending && !seg_valid) begin
        ending <= 1'b0;
        active <= 1'b0;
        part_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (part_start) begin
      left_total <= 24'd0;
      right_total <= 24'd0;
      duplicate_total <= 24'd0;
    end else begin
      if (write_now && !write_right) begin
        left_total <= left_total + 24'd1;
      end
      if (write_now && write_right) begin
        right_total <= right_total + 24'd1;
      end
      if (write_now && write_duplicate) begin
        duplicate_total <= duplicate_total + 24'd1;
      end
    end
  end

  assign left_count = left_total;
  assign right_count = right_total;
  assign duplicates = duplicate_total;

  // child bounds, union of the written references
  fp32_t [1:0][2:0] union_min;
  fp32_t [1:0][2:0] union_max;
  fp32_t [2:0]      side_min;
  fp32_t [2:0]      side_max;

  assign side_min = union_min[stg_wr_right];
  assign side_max = union_max[stg_wr_right];

  always_ff @(posedge unit_clk) begin
    if (part_start) begin
      for (int s = 0; s < 2; s++) begin
        for (int a = 0; a < 3; a++) begin
          union_min[s][a] <= FP_POS_INF;
          union_max[s][a] <= FP_NEG_INF;
        end
      end
    end else if (stg_wr_en) begin
      for (int a = 0; a < 3; a++) begin
        if (fp_less(stg_wr_data[64 + 32 * a +: 32], side_min[a])) begin
          union_min[stg_wr_right][a] <= stg_wr_data[64 + 32 * a +: 32];
        end
        if (fp_less(side_max[a], stg_wr_data[160 + 32 * a +: 32])) begin
          union_max[stg_wr_right][a] <= stg_wr_data[160 + 32 * a +: 32];
        end
      end
    end
  end

  assign child_min = union_min;
  assign child_max = union_max;

endmodule
