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

  output logic                 rec_rd_req,
  output logic [8:0]           rec_rd_slot,
  input  logic                 rec_rd_gnt,
  input  logic                 rec_rd_data_valid,
  input  logic [195:0]         rec_rd_data,

  input  logic                 pass_rec_valid,
  input  logic [195:0]         pass_rec,
  output logic [23:0]          pass_rec_taken,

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
  localparam int REF_ENTRIES = 8;
  localparam int REF_BITS = $clog2(REF_ENTRIES);
  localparam int COUNT = 16;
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

  // reference record as setup writes it into the vertex buffer
  typedef struct packed {
    logic [2:0][2:0]   exit_bin;
    logic [2:0][2:0]   entry_bin;
    logic [2:0][2:0]   centroid_bin;
    cbox_t             ref_box;
    logic              wide;
    vcell_t [2:0][2:0] vertex;
  } ref_rec_t;

  // record queue entry, classified on arrival
  typedef struct packed {
    logic [1:0]        class_code;
    cbox_t             ref_box;
    logic              wide;
    vcell_t [2:0][2:0] vertex;
  } item_t;

  function automatic logic [31:0] order_key(input fp32_t value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic logic fp_less(input fp32_t a, input fp32_t b);
    return order_key(a) < order_key(b);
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
  // A node that reaches partition has at most 65535 references, because a
  // larger one ends with OVERFLOW, so the counts of the pass are 16 bits.
  logic              node_clk;
  logic [1:0]        split_axis;
  logic [2:0]        split_plane;
  logic              spatial;
  cbox_t             box_left;
  cbox_t             box_right;
  logic [15:0]       count_left;
  logic [15:0]       count_right;
  logic [9:0]        base_cost;
  grid_t             node_grid;
  logic [COUNT-1:0]  node_last;
  logic              large_node;
  logic [39:0]       next_left_addr;
  logic [39:0]       next_right_addr;

  clock_gate u_gate_node (
    .clk         (clk),
    .enable      (part_start | rst),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    split_axis <= decision.axis;
    split_plane <= decision.plane;
    spatial <= decision.spatial;
    box_left <= decision.left_box;
    box_right <= decision.right_box;
    count_left <= decision.left_count;
    count_right <= decision.right_count;
    base_cost <= decision.cost[9:0];
    node_grid <= grid;
    node_last <= COUNT'(ref_count - 24'd1);
    large_node <= (ref_count > 24'(SLOTS));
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

  logic reading;
  assign reading = (pass_state == PASS_RUN);

  // record reads
  // Records are read ahead of the pipeline, and only once setup has
  // written them. In the second pass of a large node setup sends them
  // instead, within the credit that pass_rec_taken returns.
  logic [COUNT-1:0] rec_next;
  logic [COUNT-1:0] rec_next_plus;
  logic [COUNT-1:0] rec_remaining;
  logic [2:0]       rec_outstanding;
  logic [2:0]       rec_outstanding_after;
  logic [1:0]       rec_arrive;
  logic [DEPTH-1:0] rec_have;
  logic [COUNT-1:0] popped;
  logic [COUNT-1:0] arrived;
  logic             rec_arriving;
  logic [1:0]       rec_head;
  logic             rec_taken;
  logic             rec_more;
  logic             rec_available;
  logic             pop;
  ref_rec_t         arriving;
  item_t            arriving_item;
  item_t            rec_entry [DEPTH];
  item_t            head_item;

  assign rec_head = popped[1:0];
  assign pop = reading && up_advance && rec_have[rec_head];
  assign rec_taken = rec_rd_req && rec_rd_gnt;
  assign rec_arriving = large_node ? pass_rec_valid : rec_rd_data_valid;
  assign rec_outstanding_after = rec_outstanding + 3'(rec_taken) - 3'(pop);
  assign rec_more = rec_taken ? (rec_remaining > COUNT'(1)) : (rec_remaining != '0);
  assign rec_available = rec_taken ? (24'(rec_next_plus) < avail_count) : (24'(rec_next) < avail_count);

  always_ff @(posedge unit_clk) begin
    if (pass_clear) begin
      rec_rd_req <= 1'b0;
    end else begin
      rec_rd_req <= reading && !large_node && rec_more && rec_available && (rec_outstanding_after < 3'(DEPTH));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (part_start) begin
      rec_next <= '0;
      rec_next_plus <= COUNT'(1);
      rec_remaining <= COUNT'(ref_count);
      rec_rd_slot <= 9'd0;
    end else if (rec_taken) begin
      rec_next <= rec_next_plus;
      rec_next_plus <= rec_next_plus + COUNT'(1);
      rec_remaining <= rec_remaining - COUNT'(1);
      rec_rd_slot <= rec_next_plus[8:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pass_clear || part_start) begin
      rec_outstanding <= 3'd0;
      popped <= '0;
      arrived <= '0;
      rec_arrive <= 2'd0;
      rec_have <= '0;
    end else begin
      rec_outstanding <= rec_outstanding_after;
      if (pop) begin
        popped <= popped + COUNT'(1);
      end
      if (rec_arriving) begin
        arrived <= arrived + COUNT'(1);
        rec_arrive <= rec_arrive + 2'd1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (rec_arriving && rec_arrive == 2'(i)) begin
          rec_have[i] <= 1'b1;
        end else if (pop && rec_head == 2'(i)) begin
          rec_have[i] <= 1'b0;
        end
      end
    end
  end

  assign pass_rec_taken = 24'(popped);

  // classify an arriving record on the split axis
  assign arriving = large_node ? pass_rec : rec_rd_data;

  always_comb begin
    logic [2:0] entry_bin;
    logic [2:0] exit_bin;
    logic [2:0] centroid_bin;
    entry_bin = arriving.entry_bin[split_axis];
    exit_bin = arriving.exit_bin[split_axis];
    centroid_bin = arriving.centroid_bin[split_axis];
    if (!spatial) begin
      arriving_item.class_code = (centroid_bin < split_plane) ? CLASS_LEFT : CLASS_RIGHT;
    end else if (exit_bin < split_plane) begin
      arriving_item.class_code = CLASS_LEFT;
    end else if (entry_bin >= split_plane) begin
      arriving_item.class_code = CLASS_RIGHT;
    end else begin
      arriving_item.class_code = CLASS_STRADDLE;
    end
    arriving_item.ref_box = arriving.ref_box;
    arriving_item.wide = arriving.wide;
    arriving_item.vertex = arriving.vertex;
  end

  // Each queue entry has its own clock gate in place of a load multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_rec_entry
    logic  entry_clk;
    item_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((rec_arriving & (rec_arrive == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arriving_item;
    end

    assign rec_entry[i] = entry;
  end

  assign head_item = rec_entry[rec_head];

  // reference reads
  // A reference is read only for an item that is already in the pipeline,
  // and waits in the reference queue for the intersection stage. Its slot
  // is then finished with, because the item's record was read first. In the
  // second pass a record arrives well ahead of its item, so the read may go
  // as soon as the record is in, which gives the reads room to fall behind
  // fetch's writes of the same banks and catch up.
  logic [COUNT-1:0] ref_next;
  logic [COUNT-1:0] ref_next_plus;
  logic [COUNT-1:0] ref_remaining;
  logic [REF_BITS:0]      ref_outstanding;
  logic [REF_BITS:0]      ref_outstanding_after;
  logic [REF_BITS:0]      ref_limit;
  logic [REF_BITS-1:0]    ref_arrive;
  logic [REF_BITS-1:0]    ref_head;
  logic [REF_ENTRIES-1:0] ref_have;
  logic             ref_taken;
  logic             ref_more;
  logic             ref_available;
  logic [COUNT-1:0] ref_known;
  logic             ref_pop;
  logic [255:0]     ref_entry [REF_ENTRIES];
  logic [255:0]     head_ref;

  assign ref_taken = ref_rd_req && ref_rd_gnt;
  assign ref_outstanding_after = ref_outstanding + (REF_BITS+1)'(ref_taken) - (REF_BITS+1)'(ref_pop);
  assign ref_limit = large_node ? (REF_BITS+1)'(REF_ENTRIES) : (REF_BITS+1)'(DEPTH);
  assign ref_more = ref_taken ? (ref_remaining > COUNT'(1)) : (ref_remaining != '0);
  assign ref_known = large_node ? arrived : popped;
  assign ref_available = ref_taken ? (ref_next_plus < ref_known) : (ref_next < ref_known);
  assign used_count = 24'(ref_next);

  always_ff @(posedge unit_clk) begin
    if (pass_clear) begin
      ref_rd_req <= 1'b0;
    end else begin
      ref_rd_req <= reading && ref_more && ref_available && (ref_outstanding_after < ref_limit);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (part_start) begin
      ref_next <= '0;
      ref_next_plus <= COUNT'(1);
      ref_remaining <= COUNT'(ref_count);
      ref_rd_slot <= 9'd0;
    end else if (ref_taken) begin
      ref_next <= ref_next_plus;
      ref_next_plus <= ref_next_plus + COUNT'(1);
      ref_remaining <= ref_remaining - COUNT'(1);
      ref_rd_slot <= ref_next_plus[8:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pass_clear || part_start) begin
      ref_outstanding <= '0;
      ref_arrive <= '0;
      ref_head <= '0;
      ref_have <= '0;
    end else begin
      ref_outstanding <= ref_outstanding_after;
      if (ref_rd_data_valid) begin
        ref_arrive <= ref_arrive + REF_BITS'(1);
      end
      if (ref_pop) begin
        ref_head <= ref_head + REF_BITS'(1);
      end
      for (int i = 0; i < REF_ENTRIES; i++) begin
        if (ref_rd_data_valid && ref_arrive == REF_BITS'(i)) begin
          ref_have[i] <= 1'b1;
        end else if (ref_pop && ref_head == REF_BITS'(i)) begin
          ref_have[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < REF_ENTRIES; i++) begin : g_ref_entry
    logic         entry_clk;
    logic [255:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((ref_rd_data_valid & (ref_arrive == REF_BITS'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= ref_rd_data;
    end

    assign ref_entry[i] = entry;
  end

  assign head_ref = ref_entry[ref_head];

  // boxes with the reference for the area units
  // Use the empty box for the two start-up items, so the area units give A(L) and A(R).
  logic  starting;
  cbox_t union_box;

  assign starting = (pass_state == PASS_INIT_A) || (pass_state == PASS_INIT_B);
  assign union_box = starting ? CBOX_EMPTY : head_item.ref_box;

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

  // stage 1: boxes to the area units and the clip
  logic              valid1;
  logic              last1;
  logic              init_a1;
  cbox_t             ref_box1;
  logic [2:0][10:0]  extent_left1;
  logic [2:0][10:0]  extent_right1;
  logic              empty_left1;
  logic              empty_right1;
  vcell_t [2:0][2:0] vertex1;
  // axis scales of the node grid, as the SAH evaluator forms them
  logic [2:0][2:0][4:0] step_up;
  logic [2:0]           highest;
  logic [2:0][5:0]      axis_scale;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        logic signed [10:0] above;
        above = 11'($signed(node_grid[a].exponent)) - 11'($signed(node_grid[b].exponent));
        if (above < 11'sd0) begin
          step_up[a][b] = 5'd0;
        end else if (above > 11'sd16) begin
          step_up[a][b] = 5'd16;
        end else begin
          step_up[a][b] = 5'(above);
        end
      end
    end
    for (int a = 0; a < 3; a++) begin
      highest[a] = (step_up[(a + 1) % 3][a] == 5'd0) && (step_up[(a + 2) % 3][a] == 5'd0);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pass_state == PASS_INIT_A) begin
      for (int a = 0; a < 3; a++) begin
        int b;
        int c;
        b = (a + 1) % 3;
        c = (a + 2) % 3;
        if (highest[a]) begin
          axis_scale[a] <= 6'((step_up[a][b] < step_up[a][c]) ? step_up[a][b] : step_up[a][c])
                         + 6'(step_up[b][c] | step_up[c][b]);
        end else begin
          axis_scale[a] <= 6'((step_up[a][b] > step_up[a][c]) ? step_up[a][b] : step_up[a][c]);
        end
      end
    end
  end

  logic              wide1;
  logic [1:0]        class1;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid1 <= 1'b0;
      init_a1 <= 1'b0;
    end else begin
      valid1 <= pop;
      init_a1 <= (pass_state == PASS_INIT_A);
    end
  end

  always_ff @(posedge up_clk) begin
    last1 <= (popped == node_last);
    ref_box1 <= head_item.ref_box;
    extent_left1 <= extent_left;
    extent_right1 <= extent_right;
    empty_left1 <= union_empty_left;
    empty_right1 <= union_empty_right;
    vertex1 <= head_item.vertex;
    wide1 <= head_item.wide;
    class1 <= head_item.class_code;
  end

  // The start-up item A carries one reference fewer on each side, so that the unsplit
  // test can keep A(L) T(NL - 1) and A(R) T(NR - 1) from it.
  logic [9:0]  area_left;
  logic        area_left_none;
  logic [9:0]  area_right;
  logic        area_right_none;
  cbox_t       segment;

  sah_area u_area_left (
    .clk         (up_clk),
    .extent      (extent_left1),
    .empty       (empty_left1),
    .axis_scale  (axis_scale),
    .offset      (init_a1 ? count_log_q[2] : count_log_q[0]),
    .offset_none (init_a1 ? count_none_q[2] : count_none_q[0]),
    .area        (area_left),
    .none        (area_left_none)
  );

  sah_area u_area_right (
    .clk         (up_clk),
    .extent      (extent_right1),
    .empty       (empty_right1),
    .axis_scale  (axis_scale),
    .offset      (init_a1 ? count_log_q[3] : count_log_q[1]),
    .offset_none (init_a1 ? count_none_q[3] : count_none_q[1]),
    .area        (area_right),
    .none        (area_right_none)
  );

  clip_segment u_clip (
    .clk       (up_clk),
    .rst       (pass_clear),
    .in_valid  (valid1 && class1 == CLASS_STRADDLE),
    .axis      (split_axis),
    .plane     (split_plane),
    .vertex    (vertex1),
    .wide      (wide1),
    .out_valid (),
    .segment   (segment)
  );

  // stages 2 and 3: inside the area units
  logic              valid2;
  logic              last2;
  logic              init_a2;
  cbox_t             ref_box2;
  vcell_t [2:0][2:0] vertex2;
  logic              wide2;
  logic [1:0]        class2;

  logic              valid3;
  logic              last3;
  logic              init_a3;
  cbox_t             ref_box3;
  vcell_t [2:0][2:0] vertex3;
  logic              wide3;
  logic [1:0]        class3;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid2 <= 1'b0;
      init_a2 <= 1'b0;
      valid3 <= 1'b0;
      init_a3 <= 1'b0;
    end else begin
      valid2 <= valid1;
      init_a2 <= init_a1;
      valid3 <= valid2;
      init_a3 <= init_a2;
    end
  end

  always_ff @(posedge up_clk) begin
    last2 <= last1;
    ref_box2 <= ref_box1;
    vertex2 <= vertex1;
    wide2 <= wide1;
    class2 <= class1;
    last3 <= last2;
    ref_box3 <= ref_box2;
    vertex3 <= vertex2;
    wide3 <= wide2;
    class3 <= class2;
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
      if ($signed(vertex3[v][split_axis]) < $signed({2'b00, plane_cell})) begin
        has_left = 1'b1;
        for (int a = 0; a < 3; a++) begin
          if ($signed(vertex3[v][a]) < vertex_left.lo[a]) begin
            vertex_left.lo[a] = vertex3[v][a];
          end
          if ($signed(13'($signed(vertex3[v][a])) + 13'sd1) > vertex_left.hi_plus[a]) begin
            vertex_left.hi_plus[a] = 13'($signed(vertex3[v][a])) + 13'sd1;
          end
        end
      end else begin
        has_right = 1'b1;
        for (int a = 0; a < 3; a++) begin
          if ($signed(vertex3[v][a]) < vertex_right.lo[a]) begin
            vertex_right.lo[a] = vertex3[v][a];
          end
          if ($signed(13'($signed(vertex3[v][a])) + 13'sd1) > vertex_right.hi_plus[a]) begin
            vertex_right.hi_plus[a] = 13'($signed(vertex3[v][a])) + 13'sd1;
          end
        end
      end
    end
  end

  // stage 4: areas out of the area units, segment out of the clip
  logic              valid4;
  logic              last4;
  logic              init_a4;
  cbox_t             ref_box4;
  logic              wide4;
  logic [1:0]        class4;
  wbox_t             vertex_left4;
  wbox_t             vertex_right4;
  logic              has_left4;
  logic              has_right4;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid4 <= 1'b0;
      init_a4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      init_a4 <= init_a3;
    end
  end

  always_ff @(posedge up_clk) begin
    last4 <= last3;
    ref_box4 <= ref_box3;
    wide4 <= wide3;
    class4 <= class3;
    vertex_left4 <= vertex_left;
    vertex_right4 <= vertex_right;
    has_left4 <= has_left;
    has_right4 <= has_right;
  end

  // unsplit costs, out at stage 5
  logic whole_left;
  logic whole_right;

  unsplit_test u_unsplit (
    .clk             (up_clk),
    .init            (init_a4),
    .base_cost       (base_cost),
    .area_left       (area_left),
    .area_left_none  (area_left_none),
    .area_right      (area_right),
    .area_right_none (area_right_none),
    .whole_left      (whole_left),
    .whole_right     (whole_right)
  );

  // child boxes in cells
  logic       segment_empty;
  wbox_t      child_left;
  wbox_t      child_right;
  logic       empty_left;
  logic       empty_right;
  logic [1:0] kind4;

  always_comb begin
    segment_empty = 1'b0;
    for (int a = 0; a < 3; a++) begin
      if (segment.lo[a] > segment.hi[a]) begin
        segment_empty = 1'b1;
      end
    end
  end

  always_comb begin
    child_left = vertex_left4;
    child_right = vertex_right4;
    empty_left = !has_left4 && segment_empty;
    empty_right = !has_right4 && segment_empty;
    if (wide4) begin
      empty_left = 1'b0;
      empty_right = 1'b0;
      for (int a = 0; a < 3; a++) begin
        child_left.lo[a] = 12'(ref_box4.lo[a]);
        child_left.hi_plus[a] = 13'(ref_box4.hi[a]) + 13'sd1;
        child_right.lo[a] = 12'(ref_box4.lo[a]);
        child_right.hi_plus[a] = 13'(ref_box4.hi[a]) + 13'sd1;
      end
    end else if (!segment_empty) begin
      for (int a = 0; a < 3; a++) begin
        if ($signed(12'(segment.lo[a])) < vertex_left4.lo[a]) begin
          child_left.lo[a] = 12'(segment.lo[a]);
        end
        if ($signed(13'(segment.hi[a]) + 13'sd1) > vertex_left4.hi_plus[a]) begin
          child_left.hi_plus[a] = 13'(segment.hi[a]) + 13'sd1;
        end
        if ($signed(12'(segment.lo[a])) < vertex_right4.lo[a]) begin
          child_right.lo[a] = 12'(segment.lo[a]);
        end
        if ($signed(13'(segment.hi[a]) + 13'sd1) > vertex_right4.hi_plus[a]) begin
          child_right.hi_plus[a] = 13'(segment.hi[a]) + 13'sd1;
        end
      end
    end
    // The plane bounds the split axis on both sides: hi + 1 of the left box
    // and lo of the right box are exactly the plane cell.
    child_left.hi_plus[split_axis] = 13'(plane_cell);
    child_right.lo[split_axis] = 12'(plane_cell);
  end

  // Straddlers leave stage 4 as split items, and stage 5 settles them with the unsplit test.
  always_comb begin
    if (class4 == CLASS_LEFT) begin
      kind4 = KIND_LEFT;
    end else if (class4 == CLASS_RIGHT) begin
      kind4 = KIND_RIGHT;
    end else begin
      kind4 = KIND_SPLIT;
    end
  end

  // stage 5: split point, a split straddler stays two cycles
  logic  valid5;
  logic  last5;
  logic [1:0] kind5_in;
  logic  straddle5;
  logic [1:0] kind5;
  wbox_t child_left5;
  wbox_t child_right5;
  logic  empty_left5;
  logic  empty_right5;
  logic  second;
  logic  split_first;

  always_ff @(posedge up_clk) begin
    if (pass_clear) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge up_clk) begin
    last5 <= last4;
    kind5_in <= kind4;
    straddle5 <= class4 == CLASS_STRADDLE;
    child_left5 <= child_left;
    child_right5 <= child_right;
    empty_left5 <= empty_left;
    empty_right5 <= empty_right;
  end

  always_comb begin
    if (!straddle5) begin
      kind5 = kind5_in;
    end else if (whole_left) begin
      kind5 = KIND_LEFT;
    end else if (whole_right) begin
      kind5 = KIND_RIGHT;
    end else begin
      kind5 = KIND_SPLIT;
    end
  end

  assign split_first = valid5 && kind5 == KIND_SPLIT && !second;

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      second <= 1'b0;
    end else begin
      second <= split_first;
    end
  end

  // FP32 child box, rounded outward
  wbox_t  child_box5;
  fp32_t  child_low [3];
  fp32_t  child_high [3];

  assign child_box5 = second ? child_right5 : child_left5;

  for (genvar a = 0; a < 3; a++) begin : g_child_axis
    grid_to_fp u_low (
      .clk      (down_clk),
      .grid     (node_grid[a]),
      .offset   (20'(child_box5.lo[a]) <<< 6),
      .round_up (1'b0),
      .value    (child_low[a])
    );
    grid_to_fp u_high (
      .clk      (down_clk),
      .grid     (node_grid[a]),
      .offset   (20'(child_box5.hi_plus[a]) <<< 6),
      .round_up (1'b1),
      .value    (child_high[a])
    );
  end

  // stage 6: inside the conversion
  logic       valid6;
  logic       last6;
  logic [1:0] kind6;
  logic       empty6;

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge down_clk) begin
    last6 <= last5 && !split_first;
    if (kind5 != KIND_SPLIT) begin
      kind6 <= kind5;
    end else begin
      kind6 <= second ? KIND_CHILD_RIGHT : KIND_CHILD_LEFT;
    end
    empty6 <= second ? empty_right5 : empty_left5;
  end

  // stage 7: child box against the reference bounds
  // The reference leaves its queue with the item's last child.
  logic       valid7;
  logic       last7;
  logic [1:0] kind7;
  logic       empty7;
  fp32_t      child_low7 [3];
  fp32_t      child_high7 [3];
  logic       ref_missing;

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  always_ff @(posedge down_clk) begin
    last7 <= last6;
    kind7 <= kind6;
    empty7 <= empty6;
    child_low7 <= child_low;
    child_high7 <= child_high;
  end

  assign ref_missing = valid7 && !ref_have[ref_head];
  assign ref_pop = valid7 && down_advance && (kind7 != KIND_CHILD_LEFT);

  fp32_t  bound_low [3];
  fp32_t  bound_high [3];
  logic   cut_empty7;
  logic   side_empty7;

  always_comb begin
    cut_empty7 = 1'b0;
    for (int a = 0; a < 3; a++) begin
      fp32_t ref_min;
      fp32_t ref_max;
      ref_min = head_ref[64 + 32 * a +: 32];
      ref_max = head_ref[160 + 32 * a +: 32];
      bound_low[a] = fp_less(child_low7[a], ref_min) ? ref_min : child_low7[a];
      bound_high[a] = fp_less(ref_max, child_high7[a]) ? ref_max : child_high7[a];
      // Test the orderings in parallel in place of comparing the two results.
      // The child's own bounds never cross, because a box that is not empty
      // has hi + 1 above lo and the conversion is monotonic.
      if (fp_less(ref_max, child_low7[a]) || fp_less(child_high7[a], ref_min) || fp_less(ref_max, ref_min)) begin
        cut_empty7 = 1'b1;
      end
    end
  end

  assign side_empty7 = empty7 || cut_empty7;

  // stage 8: write decision
  logic         valid8;
  logic         last8;
  logic [255:0] ref8;
  logic [1:0]   kind8;
  logic         empty8;
  fp32_t [5:0]  bounds8;
  logic         left_empty_hold;

  always_ff @(posedge down_clk) begin
    if (pass_clear) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7;
    end
  end

  always_ff @(posedge down_clk) begin
    ref8 <= head_ref;
    last8 <= last7;
    kind8 <= kind7;
    empty8 <= side_empty7;
    for (int a = 0; a < 3; a++) begin
      bounds8[a] <= bound_low[a];
      bounds8[3 + a] <= bound_high[a];
    end
    if (kind8 == KIND_CHILD_LEFT) begin
      left_empty_hold <= empty8;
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
    case (kind8)
      KIND_LEFT: begin
        write_right = 1'b0;
      end
      KIND_RIGHT: begin
        write_right = 1'b1;
      end
      KIND_CHILD_LEFT: begin
        write_needed = !empty8;
        write_child = !side_empty7;
      end
      default: begin
        write_right = 1'b1;
        write_needed = left_empty_hold || !empty8;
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
  logic [COUNT-1:0] left_total;
  logic [COUNT-1:0] right_total;
  logic [COUNT-1:0] duplicate_total;

  assign fill = fill_left + fill_right;
  assign current_free = buf_free[current_buf];
  assign near_full = (fill == 7'd63);
  assign down_stall = (valid8 && (!current_free || (seg_valid && (near_full || last8)))) || ref_missing;
  assign down_advance = !down_stall;
  assign up_advance = down_advance && !split_first;

  assign write_now = valid8 && down_advance && write_needed;
  assign end_now = valid8 && down_advance && last8;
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
    stg_wr_data[63:0] <= ref8[63:0];
    stg_wr_data[255:64] <= write_child ? bounds8 : ref8[255:64];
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
      left_total <= '0;
      right_total <= '0;
      duplicate_total <= '0;
    end else begin
      if (write_now && !write_right) begin
        left_total <= left_total + COUNT'(1);
      end
      if (write_now && write_right) begin
        right_total <= right_total + COUNT'(1);
      end
      if (write_now && write_duplicate) begin
        duplicate_total <= duplicate_total + COUNT'(1);
      end
    end
  end

  assign left_count = 24'(left_total);
  assign right_count = 24'(right_total);
  assign duplicates = 24'(duplicate_total);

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

  // check that an arriving record finds its queue entry free
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (rec_arriving) begin
        assert (!rec_have[rec_arrive]);
      end
    end
  end

endmodule
