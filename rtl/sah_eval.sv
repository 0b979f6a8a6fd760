// SAH evaluator

module sah_eval
  import sbvh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        bin_done,
  output logic [1:0]  bin_read_axis,
  input  bin_axis_t   bin_axis,

  input  grid_t       grid,
  input  cfg_t        cfg,
  input  logic [23:0] budget,

  output logic        decision_valid,
  output decision_t   decision
);

  localparam int OBJECT = 0;
  localparam int SPATIAL = 1;
  localparam int LEFT = 0;
  localparam int RIGHT = 1;

  typedef struct packed {
    logic        valid;
    logic [9:0]  cost;
    logic [1:0]  axis;
    logic [2:0]  plane;
    logic        overlap;
  } best_t;

  // Sequence the evaluation

  logic [3:0] step;
  logic       eval_clk;

  // Count the cycles from bin_done; the decision is out at step 12
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (bin_done) begin
      step <= 4'd1;
    end else if (step == 4'd11) begin
      step <= '0;
    end else if (step != 0) begin
      step <= step + 4'd1;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (bin_done | (step != 0) | rst),
    .test_enable (scan_en),
    .gated_clk   (eval_clk)
  );

  // Read the axes at steps 1 to 3 for the costs, and again at steps 7 to 9 for the
  // boxes and counts of the winners, which are taken at steps 8 to 10.
  always_comb begin
    case (step)
      4'd1: bin_read_axis = 2'd1;
      4'd2: bin_read_axis = 2'd2;
      4'd7: bin_read_axis = 2'd1;
      4'd8: bin_read_axis = 2'd2;
      default: bin_read_axis = 2'd0;
    endcase
  end

  // Scale the axes by their cell sizes
  //
  // An axis's scale is its grid exponent above the node's least, with each step between
  // the exponents in order capped at 16 bits. The grid holds still from grid_done to the
  // decision, so the scale is formed in two steps from bin_done, before the first area.
  logic [2:0][2:0][4:0] step_up;
  logic [2:0][2:0][4:0] step_up_q;
  logic [2:0]           highest;
  logic [2:0]           highest_q;
  logic [2:0][5:0]      axis_scale;

  // Cap each exponent's step above each other axis's, 0 when below
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        logic signed [10:0] above;
        above = 11'($signed(grid[a].exponent)) - 11'($signed(grid[b].exponent));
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

  always_ff @(posedge eval_clk) begin
    if (bin_done) begin
      step_up_q <= step_up;
      highest_q <= highest;
    end
  end

  // Add the lower step to the highest axis, and take the larger step for the others
  always_ff @(posedge eval_clk) begin
    if (step == 4'd1) begin
      for (int a = 0; a < 3; a++) begin
        int b;
        int c;
        b = (a + 1) % 3;
        c = (a + 2) % 3;
        if (highest_q[a]) begin
          axis_scale[a] <= 6'((step_up_q[a][b] < step_up_q[a][c]) ? step_up_q[a][b] : step_up_q[a][c])
                         + 6'(step_up_q[b][c] | step_up_q[c][b]);
        end else begin
          axis_scale[a] <= 6'((step_up_q[a][b] > step_up_q[a][c]) ? step_up_q[a][b] : step_up_q[a][c]);
        end
      end
    end
  end

  // Sweep both fields of the axis

  cbox_t [7:0]       object_boxes;
  cbox_t [7:0]       piece_boxes;
  logic  [7:0][15:0] object_counts;
  logic  [6:0][15:0] entry_counts;
  logic  [7:1][15:0] exit_counts;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      object_boxes[b] = bin_axis[b].object_box;
      piece_boxes[b] = bin_axis[b].piece_box;
      object_counts[b] = bin_axis[b].object_count;
    end
    for (int b = 0; b < 7; b++) begin
      entry_counts[b] = bin_axis[b].entry_count;
    end
    for (int b = 1; b < 8; b++) begin
      exit_counts[b] = bin_axis[b].exit_count;
    end
  end

  cbox_t [1:0][1:0][7:1]       sweep_box;
  logic  [1:0][1:0][7:1][15:0] sweep_count;
  cbox_t                       node_box;
  cbox_t                       unused_box;

  sah_sweep u_object_sweep (
    .box         (object_boxes),
    .left_in     (object_counts[6:0]),
    .right_in    (object_counts[7:1]),
    .left_box    (sweep_box[OBJECT][LEFT]),
    .right_box   (sweep_box[OBJECT][RIGHT]),
    .left_count  (sweep_count[OBJECT][LEFT]),
    .right_count (sweep_count[OBJECT][RIGHT]),
    .all_box     (node_box)
  );

  sah_sweep u_spatial_sweep (
    .box         (piece_boxes),
    .left_in     (entry_counts),
    .right_in    (exit_counts),
    .left_box    (sweep_box[SPATIAL][LEFT]),
    .right_box   (sweep_box[SPATIAL][RIGHT]),
    .left_count  (sweep_count[SPATIAL][LEFT]),
    .right_count (sweep_count[SPATIAL][RIGHT]),
    .all_box     (unused_box)
  );

  cbox_t [1:0][1:0][7:1]       box_q;
  logic  [1:0][1:0][7:1][15:0] count_q;
  cbox_t                       node_box_q;

  always_ff @(posedge eval_clk) begin
    box_q <= sweep_box;
    count_q <= sweep_count;
    node_box_q <= node_box;
  end

  // Keep the reference count of axis x
  logic [15:0] node_count_q;

  always_ff @(posedge eval_clk) begin
    if (step == 4'd2) begin
      node_count_q <= count_q[OBJECT][LEFT][1] + count_q[OBJECT][RIGHT][1];
    end
  end

  // Measure the extents and take the logs of the counts

  // Extent in cells, zero or negative for an empty box
  function automatic logic [11:0] span(input cell_t lo, input cell_t hi);
    return {2'b00, hi} - {2'b00, lo} + 12'd1;
  endfunction

  logic [1:0][1:0][7:1][2:0][10:0] extent;
  logic [1:0][1:0][7:1]            empty;
  logic [2:0][10:0]                node_extent;
  logic                            node_empty;
  logic [7:1][2:0][10:0]           overlap_extent;
  logic [7:1]                      overlap_empty;
  logic [1:0][1:0][7:1][6:0]       count_log;
  logic [1:0][1:0][7:1]            count_none;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 1; k < 8; k++) begin
          empty[t][s][k] = 1'b0;
          for (int i = 0; i < 3; i++) begin
            logic [11:0] width;
            width = span(box_q[t][s][k].lo[i], box_q[t][s][k].hi[i]);
            extent[t][s][k][i] = width[10:0];
            empty[t][s][k] = empty[t][s][k] | width[11] | (width == 12'd0);
          end
        end
      end
    end
    node_empty = 1'b0;
    for (int i = 0; i < 3; i++) begin
      logic [11:0] width;
      width = span(node_box_q.lo[i], node_box_q.hi[i]);
      node_extent[i] = width[10:0];
      node_empty = node_empty | width[11] | (width == 12'd0);
    end

    // The object children cover the node box, so the overlap extent on an axis is the sum
    // of the child extents less the node extent, and it is empty when that is not positive.
    for (int k = 1; k < 8; k++) begin
      overlap_empty[k] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        logic signed [13:0] width;
        width = 14'(signed'(span(box_q[OBJECT][LEFT][k].lo[i], box_q[OBJECT][LEFT][k].hi[i])))
              + 14'(signed'(span(box_q[OBJECT][RIGHT][k].lo[i], box_q[OBJECT][RIGHT][k].hi[i])))
              - 14'(signed'(span(node_box_q.lo[i], node_box_q.hi[i])));
        overlap_extent[k][i] = 11'(width);
        overlap_empty[k] = overlap_empty[k] | (width <= 14'sd0);
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_count_type
    for (genvar s = 0; s < 2; s++) begin : g_count_side
      for (genvar k = 1; k < 8; k++) begin : g_count_plane
        sah_log #(.WIDTH(16)) u_count_log (
          .value     (count_q[t][s][k]),
          .log_value (count_log[t][s][k]),
          .none      (count_none[t][s][k])
        );
      end
    end
  end

  logic [1:0][1:0][7:1][2:0][10:0] extent_q;
  logic [1:0][1:0][7:1]            empty_q;
  logic [2:0][10:0]                node_extent_q;
  logic                            node_empty_q;
  logic [7:1][2:0][10:0]           overlap_extent_q;
  logic [7:1]                      overlap_empty_q;
  logic [1:0][1:0][7:1][6:0]       count_log_q;
  logic [1:0][1:0][7:1]            count_none_q;

  always_ff @(posedge eval_clk) begin
    extent_q <= extent;
    empty_q <= empty;
    node_extent_q <= node_extent;
    node_empty_q <= node_empty;
    overlap_extent_q <= overlap_extent;
    overlap_empty_q <= overlap_empty;
    count_log_q <= count_log;
    count_none_q <= count_none;
  end

  // Measure the boxes, three cycles, with the count log added to each candidate term

  logic [1:0][1:0][7:1][9:0] term;
  logic [1:0][1:0][7:1]      term_none;
  logic [9:0]                node_area;
  logic                      node_none;
  logic [7:1][9:0]           overlap_area;
  logic [7:1]                overlap_none;

  for (genvar t = 0; t < 2; t++) begin : g_type
    for (genvar s = 0; s < 2; s++) begin : g_side
      for (genvar k = 1; k < 8; k++) begin : g_plane
        sah_area u_area (
          .clk         (eval_clk),
          .extent      (extent_q[t][s][k]),
          .empty       (empty_q[t][s][k]),
          .axis_scale  (axis_scale),
          .offset      (count_log_q[t][s][k]),
          .offset_none (count_none_q[t][s][k]),
          .area        (term[t][s][k]),
          .none        (term_none[t][s][k])
        );
      end
    end
  end

  sah_area #(.OFFSET(1'b0)) u_node_area (
    .clk         (eval_clk),
    .extent      (node_extent_q),
    .empty       (node_empty_q),
    .axis_scale  (axis_scale),
    .offset      (7'd0),
    .offset_none (1'b0),
    .area        (node_area),
    .none        (node_none)
  );

  for (genvar k = 1; k < 8; k++) begin : g_overlap
    sah_area #(.OFFSET(1'b0)) u_overlap_area (
      .clk         (eval_clk),
      .extent      (overlap_extent_q[k]),
      .empty       (overlap_empty_q[k]),
      .axis_scale  (axis_scale),
      .offset      (7'd0),
      .offset_none (1'b0),
      .area        (overlap_area[k]),
      .none        (overlap_none[k])
    );
  end

  // Delay the candidate validity alongside the areas
  logic [1:0][7:1] valid_q [3];

  always_ff @(posedge eval_clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int k = 1; k < 8; k++) begin
        valid_q[0][t][k] <= !count_none_q[t][LEFT][k] && !count_none_q[t][RIGHT][k];
      end
    end
    valid_q[1] <= valid_q[0];
    valid_q[2] <= valid_q[1];
  end

  // Form the node terms
  //
  // The area of the node box of axis x is out at step 6 and is kept. The overlap and leaf
  // constants are formed from it at step 7.

  logic [9:0] node_area_q;
  logic       node_none_q;
  logic [6:0] threshold_log;
  logic       threshold_none;
  logic [6:0] trav_log;
  logic       trav_none;
  logic [6:0] isect_log;
  logic       isect_none;
  logic [6:0] node_count_log;
  logic       node_count_none;

  always_ff @(posedge eval_clk) begin
    if (step == 4'd6) begin
      node_area_q <= node_area;
      node_none_q <= node_none;
    end
  end

  sah_log #(.WIDTH(16)) u_threshold_log (
    .value     (cfg.overlap_threshold),
    .log_value (threshold_log),
    .none      (threshold_none)
  );

  sah_log #(.WIDTH(16)) u_trav_log (
    .value     (cfg.trav_cost),
    .log_value (trav_log),
    .none      (trav_none)
  );

  sah_log #(.WIDTH(16)) u_isect_log (
    .value     (cfg.isect_cost),
    .log_value (isect_log),
    .none      (isect_none)
  );

  sah_log #(.WIDTH(16)) u_node_count_log (
    .value     (node_count_q),
    .log_value (node_count_log),
    .none      (node_count_none)
  );

  // Register the configuration logs, which hold still for the node
  logic [6:0] threshold_log_q;
  logic       threshold_none_q;
  logic [6:0] trav_log_q;
  logic       trav_none_q;
  logic [6:0] isect_log_q;
  logic       isect_none_q;

  always_ff @(posedge eval_clk) begin
    threshold_log_q <= threshold_log;
    threshold_none_q <= threshold_none;
    trav_log_q <= trav_log;
    trav_none_q <= trav_none;
    isect_log_q <= isect_log;
    isect_none_q <= isect_none;
  end

  // The leaf test works on the traversal term less the intersection log, and on the
  // leaf cost less the intersection log, both offset by 1024 to stay positive.
  logic [10:0] split_base;
  logic        split_base_none;
  logic [10:0] leaf_base;

  always_ff @(posedge eval_clk) begin
    if (step == 4'd7) begin
      split_base <= 11'd1024 + 11'(trav_log_q) + 11'(node_area_q) - 11'(isect_log_q);
      split_base_none <= trav_none_q || node_none_q;
      leaf_base <= 11'd1024 + 11'(node_count_log) + 11'(node_area_q);
    end
  end

  // Cost the candidates and test the overlaps, at step 6 + a

  logic [1:0][7:1][9:0] cost;
  logic [1:0][7:1]      cost_valid;

  for (genvar t = 0; t < 2; t++) begin : g_cost_type
    for (genvar k = 1; k < 8; k++) begin : g_cost_plane
      sah_cost u_cost (
        .clk        (eval_clk),
        .left_term  (term[t][LEFT][k]),
        .left_none  (term_none[t][LEFT][k]),
        .right_term (term[t][RIGHT][k]),
        .right_none (term_none[t][RIGHT][k]),
        .valid      (valid_q[2][t][k]),
        .cost       (cost[t][k]),
        .cost_valid (cost_valid[t][k])
      );
    end
  end

  logic [9:0]  area_p;
  logic [10:0] overlap_limit;
  logic [7:1] overlap_above;
  logic [7:1] overlap_above_q;

  always_comb begin
    area_p = (step == 4'd6) ? node_area : node_area_q;
    overlap_limit = 11'(threshold_log_q) + 11'(area_p);
    for (int k = 1; k < 8; k++) begin
      overlap_above[k] = !overlap_none[k]
                      && (threshold_none_q || (11'(overlap_area[k]) + 11'd128 > overlap_limit));
    end
  end

  always_ff @(posedge eval_clk) begin
    overlap_above_q <= overlap_above;
  end

  // Keep the running best of each type over the axes, at steps 7 to 9
  //
  // The current best stands first, so that it wins ties against a later axis, and the
  // planes follow in order.

  best_t [1:0] best;
  best_t [1:0] best_next;
  logic  [1:0] best_taken;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [7:0][10:0] key;
      logic [7:0]       wins;
      key[0] = (step == 4'd7 || !best[t].valid) ? 11'h7ff : {1'b0, best[t].cost};
      for (int k = 1; k < 8; k++) begin
        key[k] = cost_valid[t][k] ? {1'b0, cost[t][k]} : 11'h7ff;
      end
      for (int i = 0; i < 8; i++) begin
        wins[i] = 1'b1;
        for (int j = 0; j < 8; j++) begin
          if (j < i && !(key[i] < key[j])) begin
            wins[i] = 1'b0;
          end
          if (j > i && !(key[i] <= key[j])) begin
            wins[i] = 1'b0;
          end
        end
      end
      best_next[t] = best[t];
      if (step == 4'd7) begin
        best_next[t].valid = 1'b0;
      end
      best_taken[t] = 1'b0;
      for (int k = 1; k < 8; k++) begin
        if (wins[k] && cost_valid[t][k]) begin
          best_next[t].valid = 1'b1;
          best_next[t].cost = cost[t][k];
          best_next[t].axis = 2'(step - 4'd7);
          best_next[t].plane = 3'(k);
          best_next[t].overlap = (t == OBJECT) && overlap_above_q[k];
          best_taken[t] = 1'b1;
        end
      end
    end
  end

  logic [1:0] taken_q;

  always_ff @(posedge eval_clk) begin
    if (step >= 4'd7 && step <= 4'd9) begin
      best <= best_next;
    end
    taken_q <= (step >= 4'd7 && step <= 4'd9) ? best_taken : 2'b00;
  end

  // Take the boxes and counts of a new best from the second read of its axis

  cbox_t [1:0]       chosen_left;
  cbox_t [1:0]       chosen_right;
  logic  [1:0][15:0] chosen_left_count;
  logic  [1:0][15:0] chosen_right_count;
  logic              budget_ok;
  logic              counts_ok;
  logic [16:0]       spatial_sum;

  assign spatial_sum = 17'(count_q[SPATIAL][LEFT][best[SPATIAL].plane])
                     + 17'(count_q[SPATIAL][RIGHT][best[SPATIAL].plane]);

  always_ff @(posedge eval_clk) begin
    for (int t = 0; t < 2; t++) begin
      if (taken_q[t]) begin
        chosen_left[t] <= box_q[t][LEFT][best[t].plane];
        chosen_right[t] <= box_q[t][RIGHT][best[t].plane];
        chosen_left_count[t] <= count_q[t][LEFT][best[t].plane];
        chosen_right_count[t] <= count_q[t][RIGHT][best[t].plane];
      end
    end
    if (taken_q[SPATIAL]) begin
      budget_ok <= 25'(spatial_sum) <= 25'(node_count_q) + 25'(budget);
      counts_ok <= !spatial_sum[16];
    end
  end

  // Prepare the rules at step 10

  logic [1:0][10:0] split_cost;
  logic [1:0][10:0] split_cost_q;
  logic             cheaper_q;

  for (genvar t = 0; t < 2; t++) begin : g_split
    sah_log_add #(.WIDTH(11)) u_split (
      .a        (split_base),
      .a_none   (split_base_none),
      .b        ({1'b1, best[t].cost}),
      .b_none   (1'b0),
      .offset   (11'd0),
      .sum      (split_cost[t]),
      .sum_none ()
    );
  end

  always_ff @(posedge eval_clk) begin
    split_cost_q <= split_cost;
    cheaper_q <= !best[OBJECT].valid || (best[SPATIAL].cost < best[OBJECT].cost);
  end

  // Form the decision at step 11

  logic       take_spatial;
  logic       leaf_free;
  logic [1:0] leaf_test;
  logic       leaf;
  logic       type_index;
  decision_t  outcome;

  always_comb begin
    take_spatial = best[SPATIAL].valid && cheaper_q && (!best[OBJECT].valid || best[OBJECT].overlap)
                && budget_ok && counts_ok;
    // A leaf cost of none is never above the split cost
    leaf_free = isect_none_q || node_count_none || node_none_q;
    for (int t = 0; t < 2; t++) begin
      leaf_test[t] = leaf_free || (split_cost_q[t] >= leaf_base);
    end
    leaf = take_spatial ? leaf_test[SPATIAL] : leaf_test[OBJECT];
    type_index = take_spatial;

    outcome = '0;
    outcome.left_box = CBOX_EMPTY;
    outcome.right_box = CBOX_EMPTY;
    if (!take_spatial && !best[OBJECT].valid) begin
      outcome.status = ST_NO_SPLIT;
    end else if (leaf) begin
      outcome.status = ST_LEAF;
      outcome.leaf = 1'b1;
    end else begin
      outcome.status = ST_OK;
      outcome.spatial = take_spatial;
      outcome.axis = best[type_index].axis;
      outcome.plane = best[type_index].plane;
      outcome.left_count = chosen_left_count[type_index];
      outcome.right_count = chosen_right_count[type_index];
      outcome.cost = 41'(best[type_index].cost);
      outcome.left_box = chosen_left[type_index];
      outcome.right_box = chosen_right[type_index];
    end
  end

  always_ff @(posedge eval_clk) begin
    if (step == 4'd11) begin
      decision <= outcome;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= step == 4'd11;
    end
  end

  // Check that the decision leaves exactly 12 cycles after bin_done. A
  // decision is checked only if the unit was out of reset through the
  // look-back, because the history before a reset acted holds no node.
  assert property (
    @(posedge clk) disable iff (rst)
    ($past(bin_done, 12) &
     !$past(rst, 1) &
     !$past(rst, 2) &
     !$past(rst, 3) &
     !$past(rst, 4) &
     !$past(rst, 5) &
     !$past(rst, 6) &
     !$past(rst, 7) &
     !$past(rst, 8) &
     !$past(rst, 9) &
     !$past(rst, 10) &
     !$past(rst, 11) &
     !$past(rst, 12)) |->
    decision_valid
  );

endmodule
