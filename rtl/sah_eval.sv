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

  input  cfg_t        cfg,
  input  logic [23:0] budget,

  output logic        decision_valid,
  output decision_t   decision
);

  localparam logic [39:0] NO_COST = '1;
  localparam int OBJECT = 0;
  localparam int SPATIAL = 1;

  typedef struct packed {
    logic [39:0] cost;
    logic [1:0]  axis;
    logic [2:0]  plane;
    cbox_t       left;
    cbox_t       right;
    logic [15:0] left_count;
    logic [15:0] right_count;
  } candidate_t;

  function automatic cbox_t box_intersect(cbox_t a, cbox_t b);
    cbox_t x;
    for (int i = 0; i < 3; i++) begin
      x.lo[i] = (a.lo[i] > b.lo[i]) ? a.lo[i] : b.lo[i];
      x.hi[i] = (a.hi[i] < b.hi[i]) ? a.hi[i] : b.hi[i];
    end
    return x;
  endfunction

  // Sequence the evaluation

  logic [3:0] step;
  logic       eval_clk;

  // Count the cycles from bin_done; the decision is out at step 12
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (bin_done) begin
      step <= 4'd1;
    end else if (step == 4'd12) begin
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

  // Read every axis twice, at steps 0 to 2 for the areas and costs and at steps 4 to 6 for
  // the boxes and counts that go with the comparison.
  always_comb begin
    case (step)
      4'd1: bin_read_axis = 2'd1;
      4'd2: bin_read_axis = 2'd2;
      4'd5: bin_read_axis = 2'd1;
      4'd6: bin_read_axis = 2'd2;
      default: bin_read_axis = 2'd0;
    endcase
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

  cbox_t [1:0][7:1]       left_box;
  cbox_t [1:0][7:1]       right_box;
  logic  [1:0][7:1][15:0] left_count;
  logic  [1:0][7:1][15:0] right_count;
  cbox_t                  node_box;
  cbox_t                  unused_box;

  sah_sweep u_object_sweep (
    .box         (object_boxes),
    .left_in     (object_counts[6:0]),
    .right_in    (object_counts[7:1]),
    .left_box    (left_box[OBJECT]),
    .right_box   (right_box[OBJECT]),
    .left_count  (left_count[OBJECT]),
    .right_count (right_count[OBJECT]),
    .all_box     (node_box)
  );

  sah_sweep u_spatial_sweep (
    .box         (piece_boxes),
    .left_in     (entry_counts),
    .right_in    (exit_counts),
    .left_box    (left_box[SPATIAL]),
    .right_box   (right_box[SPATIAL]),
    .left_count  (left_count[SPATIAL]),
    .right_count (right_count[SPATIAL]),
    .all_box     (unused_box)
  );

  cbox_t [1:0][7:1]       left_box_q;
  cbox_t [1:0][7:1]       right_box_q;
  logic  [1:0][7:1][15:0] left_count_q;
  logic  [1:0][7:1][15:0] right_count_q;
  cbox_t                  node_box_q;
  logic  [15:0]           node_count_q;

  always_ff @(posedge eval_clk) begin
    left_box_q <= left_box;
    right_box_q <= right_box;
    left_count_q <= left_count;
    right_count_q <= right_count;
  end

  // Keep the node box and reference count of axis x
  always_ff @(posedge eval_clk) begin
    if (step == 4'd1) begin
      node_box_q <= node_box;
    end
    if (step == 4'd2) begin
      node_count_q <= left_count_q[OBJECT][1] + right_count_q[OBJECT][1];
    end
  end

  // Measure the candidate boxes

  logic [1:0][7:1][23:0] left_area;
  logic [1:0][7:1][23:0] right_area;

  for (genvar t = 0; t < 2; t++) begin : g_type
    for (genvar k = 1; k < 8; k++) begin : g_plane
      sah_area u_left_area (
        .clk  (eval_clk),
        .box  (left_box_q[t][k]),
        .area (left_area[t][k])
      );

      sah_area u_right_area (
        .clk  (eval_clk),
        .box  (right_box_q[t][k]),
        .area (right_area[t][k])
      );
    end
  end

  // Truncate the counts, two stages deep to meet the areas

  logic [1:0][7:1][7:0] left_mantissa;
  logic [1:0][7:1][5:0] left_exponent;
  logic [1:0][7:1][7:0] right_mantissa;
  logic [1:0][7:1][5:0] right_exponent;
  logic [1:0][7:1]      candidate_valid;

  for (genvar t = 0; t < 2; t++) begin : g_count_type
    for (genvar k = 1; k < 8; k++) begin : g_count_plane
      t8_split #(.WIDTH(16)) u_left_split (
        .value    (left_count_q[t][k]),
        .mantissa (left_mantissa[t][k]),
        .exponent (left_exponent[t][k])
      );

      t8_split #(.WIDTH(16)) u_right_split (
        .value    (right_count_q[t][k]),
        .mantissa (right_mantissa[t][k]),
        .exponent (right_exponent[t][k])
      );

      assign candidate_valid[t][k] = (left_count_q[t][k] != 0) && (right_count_q[t][k] != 0);
    end
  end

  logic [1:0][7:1][7:0] left_mantissa_q [2];
  logic [1:0][7:1][5:0] left_exponent_q [2];
  logic [1:0][7:1][7:0] right_mantissa_q [2];
  logic [1:0][7:1][5:0] right_exponent_q [2];
  logic [1:0][7:1]      candidate_valid_q [2];

  always_ff @(posedge eval_clk) begin
    left_mantissa_q[0] <= left_mantissa;
    left_exponent_q[0] <= left_exponent;
    right_mantissa_q[0] <= right_mantissa;
    right_exponent_q[0] <= right_exponent;
    candidate_valid_q[0] <= candidate_valid;
    left_mantissa_q[1] <= left_mantissa_q[0];
    left_exponent_q[1] <= left_exponent_q[0];
    right_mantissa_q[1] <= right_mantissa_q[0];
    right_exponent_q[1] <= right_exponent_q[0];
    candidate_valid_q[1] <= candidate_valid_q[0];
  end

  // Cost every candidate

  logic [1:0][7:1][39:0] cost;

  for (genvar t = 0; t < 2; t++) begin : g_cost_type
    for (genvar k = 1; k < 8; k++) begin : g_cost_plane
      sah_cost u_cost (
        .clk            (eval_clk),
        .left_area      (left_area[t][k]),
        .right_area     (right_area[t][k]),
        .left_mantissa  (left_mantissa_q[1][t][k]),
        .left_exponent  (left_exponent_q[1][t][k]),
        .right_mantissa (right_mantissa_q[1][t][k]),
        .right_exponent (right_exponent_q[1][t][k]),
        .valid          (candidate_valid_q[1][t][k]),
        .cost           (cost[t][k])
      );
    end
  end

  // Pick the best of each half of the axis
  //
  // Costs of axis a are out at step 6 + a, while the second read of that axis stands in the
  // sweep registers, so the boxes and counts are taken from there.

  candidate_t [1:0][7:1] candidate;
  candidate_t [1:0]      low_best;
  candidate_t [1:0]      high_best;
  cbox_t                 low_overlap;
  cbox_t                 high_overlap;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int k = 1; k < 8; k++) begin
        candidate[t][k].cost = cost[t][k];
        candidate[t][k].axis = 2'(step - 4'd6);
        candidate[t][k].plane = 3'(k);
        candidate[t][k].left = left_box_q[t][k];
        candidate[t][k].right = right_box_q[t][k];
        candidate[t][k].left_count = left_count_q[t][k];
        candidate[t][k].right_count = right_count_q[t][k];
      end
    end

    // Compare planes 1 to 4 and planes 5 to 7, ties to the lower plane
    for (int t = 0; t < 2; t++) begin
      low_best[t] = candidate[t][1];
      for (int i = 1; i < 5; i++) begin
        logic wins;
        wins = 1'b1;
        for (int j = 1; j < 5; j++) begin
          if (j < i && !(cost[t][i] < cost[t][j])) begin
            wins = 1'b0;
          end
          if (j > i && !(cost[t][i] <= cost[t][j])) begin
            wins = 1'b0;
          end
        end
        if (wins) begin
          low_best[t] = candidate[t][i];
        end
      end
      high_best[t] = candidate[t][5];
      for (int i = 5; i < 8; i++) begin
        logic wins;
        wins = 1'b1;
        for (int j = 5; j < 8; j++) begin
          if (j < i && !(cost[t][i] < cost[t][j])) begin
            wins = 1'b0;
          end
          if (j > i && !(cost[t][i] <= cost[t][j])) begin
            wins = 1'b0;
          end
        end
        if (wins) begin
          high_best[t] = candidate[t][i];
        end
      end
    end

    low_overlap = box_intersect(low_best[OBJECT].left, low_best[OBJECT].right);
    high_overlap = box_intersect(high_best[OBJECT].left, high_best[OBJECT].right);
  end

  candidate_t [1:0] low_best_q;
  candidate_t [1:0] high_best_q;
  cbox_t            low_overlap_q;
  cbox_t            high_overlap_q;

  always_ff @(posedge eval_clk) begin
    low_best_q <= low_best;
    high_best_q <= high_best;
    low_overlap_q <= low_overlap;
    high_overlap_q <= high_overlap;
  end

  // Measure the overlap of both object finalists, after the node box at step 2

  logic [23:0] low_overlap_area;
  logic [23:0] high_overlap_area;

  sah_area u_low_overlap_area (
    .clk  (eval_clk),
    .box  ((step == 4'd2) ? node_box_q : low_overlap_q),
    .area (low_overlap_area)
  );

  sah_area u_high_overlap_area (
    .clk  (eval_clk),
    .box  (high_overlap_q),
    .area (high_overlap_area)
  );

  // Keep the running best over the axes, at steps 7 to 9

  logic [1:0][7:0] low_cost_mantissa;
  logic [1:0][5:0] low_cost_exponent;
  logic [1:0][7:0] high_cost_mantissa;
  logic [1:0][5:0] high_cost_exponent;

  // Truncate the finalist costs for the split cost of the winner
  for (genvar t = 0; t < 2; t++) begin : g_finalist_split
    t8_split #(.WIDTH(40)) u_low_split (
      .value    (low_best_q[t].cost),
      .mantissa (low_cost_mantissa[t]),
      .exponent (low_cost_exponent[t])
    );

    t8_split #(.WIDTH(40)) u_high_split (
      .value    (high_best_q[t].cost),
      .mantissa (high_cost_mantissa[t]),
      .exponent (high_cost_exponent[t])
    );
  end

  candidate_t [1:0] best;
  candidate_t [1:0] best_next;
  logic [1:0][7:0]  best_mantissa;
  logic [1:0][5:0]  best_exponent;
  logic [1:0][7:0]  best_mantissa_next;
  logic [1:0][5:0]  best_exponent_next;
  logic             best_high;
  logic             best_high_next;

  always_comb begin
    best_high_next = best_high;
    best_mantissa_next = best_mantissa;
    best_exponent_next = best_exponent;
    for (int t = 0; t < 2; t++) begin
      candidate_t [2:0] entry;
      entry[0] = best[t];
      if (step == 4'd7) begin
        entry[0] = '0;
        entry[0].cost = NO_COST;
      end
      entry[1] = low_best_q[t];
      entry[2] = high_best_q[t];

      // Let earlier axes win ties, then lower planes
      best_next[t] = entry[0];
      for (int i = 0; i < 3; i++) begin
        logic wins;
        wins = 1'b1;
        for (int j = 0; j < 3; j++) begin
          if (j < i && !(entry[i].cost < entry[j].cost)) begin
            wins = 1'b0;
          end
          if (j > i && !(entry[i].cost <= entry[j].cost)) begin
            wins = 1'b0;
          end
        end
        if (wins) begin
          best_next[t] = entry[i];
          if (i == 1) begin
            best_mantissa_next[t] = low_cost_mantissa[t];
            best_exponent_next[t] = low_cost_exponent[t];
          end
          if (i == 2) begin
            best_mantissa_next[t] = high_cost_mantissa[t];
            best_exponent_next[t] = high_cost_exponent[t];
          end
          if (t == OBJECT && i != 0) begin
            best_high_next = (i == 2);
          end
        end
      end
    end
  end

  always_ff @(posedge eval_clk) begin
    if (step >= 4'd7 && step <= 4'd9) begin
      best <= best_next;
      best_mantissa <= best_mantissa_next;
      best_exponent <= best_exponent_next;
      best_high <= best_high_next;
    end
  end

  // Hold the overlap area of the best object candidate
  //
  // The finalists of axis a have their overlap areas at step 9 + a. The one that is the running
  // best then is kept, because a later axis can only replace it with its own, which comes later.

  logic [23:0] overlap_area;
  logic [23:0] overlap_area_q;

  assign overlap_area = best_high ? high_overlap_area : low_overlap_area;

  always_ff @(posedge eval_clk) begin
    if ((step == 4'd9 && best[OBJECT].axis == 2'd0) || (step == 4'd10 && best[OBJECT].axis == 2'd1)) begin
      overlap_area_q <= overlap_area;
    end
  end

  // Form the node terms, ready by step 9
  //
  // Truncated values are held as a mantissa and an exponent. A product of two such values is
  // exact, so truncating it again only needs the leading bits of the mantissa product.

  logic [23:0] node_area_q;

  always_ff @(posedge eval_clk) begin
    if (step == 4'd4) begin
      node_area_q <= low_overlap_area;
    end
  end

  logic [7:0] node_area_mantissa;
  logic [5:0] node_area_exponent;
  logic [7:0] area_mantissa;
  logic [5:0] area_exponent;
  logic [7:0] count_mantissa;
  logic [5:0] count_exponent;
  logic [7:0] trav_split_mantissa;
  logic [5:0] trav_split_exponent;
  logic [7:0] isect_split_mantissa;
  logic [5:0] isect_split_exponent;
  logic [7:0] trav_mantissa;
  logic [5:0] trav_exponent;
  logic [7:0] isect_mantissa;
  logic [5:0] isect_exponent;

  t8_split #(.WIDTH(24)) u_area_split (
    .value    (node_area_q),
    .mantissa (node_area_mantissa),
    .exponent (node_area_exponent)
  );

  always_ff @(posedge eval_clk) begin
    area_mantissa <= node_area_mantissa;
    area_exponent <= node_area_exponent;
  end

  t8_split #(.WIDTH(16)) u_count_split (
    .value    (node_count_q),
    .mantissa (count_mantissa),
    .exponent (count_exponent)
  );

  t8_split #(.WIDTH(16)) u_trav_split (
    .value    (cfg.trav_cost),
    .mantissa (trav_split_mantissa),
    .exponent (trav_split_exponent)
  );

  t8_split #(.WIDTH(16)) u_isect_split (
    .value    (cfg.isect_cost),
    .mantissa (isect_split_mantissa),
    .exponent (isect_split_exponent)
  );

  // Register the configuration terms, which hold still for the node
  always_ff @(posedge eval_clk) begin
    trav_mantissa <= trav_split_mantissa;
    trav_exponent <= trav_split_exponent;
    isect_mantissa <= isect_split_mantissa;
    isect_exponent <= isect_split_exponent;
  end

  logic [15:0] trav_product;
  logic [15:0] count_product;
  logic [7:0]  trav_area_mantissa;
  logic [5:0]  trav_area_exponent;
  logic [7:0]  count_area_mantissa;
  logic [5:0]  count_area_exponent;

  assign trav_product = trav_mantissa * area_mantissa;
  assign count_product = count_mantissa * area_mantissa;

  t8_split #(.WIDTH(16)) u_trav_area_split (
    .value    (trav_product),
    .mantissa (trav_area_mantissa),
    .exponent (trav_area_exponent)
  );

  t8_split #(.WIDTH(16)) u_count_area_split (
    .value    (count_product),
    .mantissa (count_area_mantissa),
    .exponent (count_area_exponent)
  );

  logic [7:0]  traversal_mantissa_q;
  logic [5:0]  traversal_exponent_q;
  logic [7:0]  node_cost_mantissa_q;
  logic [5:0]  node_cost_exponent_q;
  logic [37:0] threshold_area_q;

  // Form T8(T8(trav) A_P), T8(T8(N) A_P) and the threshold times A_P
  always_ff @(posedge eval_clk) begin
    traversal_mantissa_q <= trav_area_mantissa;
    traversal_exponent_q <= trav_area_exponent + trav_exponent + area_exponent;
    node_cost_mantissa_q <= count_area_mantissa;
    node_cost_exponent_q <= count_area_exponent + count_exponent + area_exponent;
    threshold_area_q <= (38'(cfg.overlap_threshold) * 38'(area_mantissa)) << area_exponent;
  end

  logic [15:0] leaf_product;
  logic [7:0]  leaf_mantissa;
  logic [5:0]  leaf_exponent;

  assign leaf_product = isect_mantissa * node_cost_mantissa_q;

  t8_split #(.WIDTH(16)) u_leaf_split (
    .value    (leaf_product),
    .mantissa (leaf_mantissa),
    .exponent (leaf_exponent)
  );

  logic [7:0]  leaf_mantissa_q;
  logic [5:0]  leaf_exponent_q;
  logic [56:0] margin_q;

  // Subtract the traversal term from the leaf cost; the chosen intersection term must reach
  // the difference for a leaf.
  always_ff @(posedge eval_clk) begin
    leaf_mantissa_q <= leaf_mantissa;
    leaf_exponent_q <= leaf_exponent + isect_exponent + node_cost_exponent_q;
    margin_q <= (57'(leaf_mantissa_q) << leaf_exponent_q) - (57'(traversal_mantissa_q) << traversal_exponent_q);
  end

  // Apply the rules, first stage at step 10

  logic [1:0][15:0] split_product;
  logic [1:0][7:0] split_mantissa;
  logic [1:0][5:0] split_exponent;

  for (genvar t = 0; t < 2; t++) begin : g_split
    assign split_product[t] = isect_mantissa * best_mantissa[t];

    t8_split #(.WIDTH(16)) u_product_split (
      .value    (split_product[t]),
      .mantissa (split_mantissa[t]),
      .exponent (split_exponent[t])
    );
  end

  logic [1:0][7:0] split_mantissa_q;
  logic [1:0][5:0] split_exponent_q;
  logic            object_valid_q;
  logic            spatial_valid_q;
  logic            cheaper_q;
  logic            budget_ok_q;
  logic            counts_ok_q;
  logic            overlap_direct_q;
  logic            overlap_high_q;
  logic [16:0]     spatial_sum;

  assign spatial_sum = {1'b0, best[SPATIAL].left_count} + {1'b0, best[SPATIAL].right_count};

  always_ff @(posedge eval_clk) begin
    for (int t = 0; t < 2; t++) begin
      split_mantissa_q[t] <= split_mantissa[t];
      split_exponent_q[t] <= split_exponent[t] + best_exponent[t] + isect_exponent;
    end
    object_valid_q <= best[OBJECT].cost != NO_COST;
    spatial_valid_q <= best[SPATIAL].cost != NO_COST;
    cheaper_q <= best[SPATIAL].cost < best[OBJECT].cost;
    budget_ok_q <= 25'(spatial_sum) <= 25'(node_count_q) + 25'(budget);
    counts_ok_q <= !spatial_sum[16];
    overlap_direct_q <= best[OBJECT].axis == 2'd2;
    overlap_high_q <= best_high;
  end

  // Form the decision at step 11

  logic [2:0]  overlap_above;
  logic        overlap_ok;
  logic        take_spatial;
  logic [1:0]  leaf_test;
  logic        leaf;
  decision_t   outcome;

  always_comb begin
    overlap_above[0] = {overlap_area_q, 16'd0} > 40'(threshold_area_q);
    overlap_above[1] = {low_overlap_area, 16'd0} > 40'(threshold_area_q);
    overlap_above[2] = {high_overlap_area, 16'd0} > 40'(threshold_area_q);
    if (overlap_direct_q) begin
      overlap_ok = !object_valid_q || (overlap_high_q ? overlap_above[2] : overlap_above[1]);
    end else begin
      overlap_ok = !object_valid_q || overlap_above[0];
    end
    take_spatial = spatial_valid_q && cheaper_q && overlap_ok && budget_ok_q && counts_ok_q;

    // Test the split cost against the leaf cost
    for (int t = 0; t < 2; t++) begin
      leaf_test[t] = $signed(margin_q) <= $signed({1'b0, 56'(split_mantissa_q[t]) << split_exponent_q[t]});
    end
    leaf = take_spatial ? leaf_test[SPATIAL] : leaf_test[OBJECT];

    outcome = '0;
    outcome.left_box = CBOX_EMPTY;
    outcome.right_box = CBOX_EMPTY;
    if (!take_spatial && !object_valid_q) begin
      outcome.status = ST_NO_SPLIT;
    end else if (leaf) begin
      outcome.status = ST_LEAF;
      outcome.leaf = 1'b1;
    end else begin
      outcome.status = ST_OK;
      outcome.spatial = take_spatial;
      outcome.axis = take_spatial ? best[SPATIAL].axis : best[OBJECT].axis;
      outcome.plane = take_spatial ? best[SPATIAL].plane : best[OBJECT].plane;
      outcome.left_count = take_spatial ? best[SPATIAL].left_count : best[OBJECT].left_count;
      outcome.right_count = take_spatial ? best[SPATIAL].right_count : best[OBJECT].right_count;
      outcome.cost = 41'(take_spatial ? best[SPATIAL].cost : best[OBJECT].cost);
      outcome.left_box = take_spatial ? best[SPATIAL].left : best[OBJECT].left;
      outcome.right_box = take_spatial ? best[SPATIAL].right : best[OBJECT].right;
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

  // Check that the decision leaves at most 12 cycles after bin_done
  assert property (@(posedge clk) disable iff (rst)
    $past(bin_done, 12) |-> decision_valid || $past(decision_valid, 1) || $past(decision_valid, 2)
      || $past(decision_valid, 3) || $past(decision_valid, 4) || $past(decision_valid, 5)
      || $past(decision_valid, 6) || $past(decision_valid, 7) || $past(decision_valid, 8)
      || $past(decision_valid, 9) || $past(decision_valid, 10) || $past(decision_valid, 11));

endmodule
