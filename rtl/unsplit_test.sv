// Unsplit cost test for one straddler

module unsplit_test (
  input  logic       clk,
  input  logic       init,
  input  logic [9:0] base_cost,
  input  logic [9:0] area_left,
  input  logic       area_left_none,
  input  logic [9:0] area_right,
  input  logic       area_right_none,
  output logic       whole_left,
  output logic       whole_right
);

  // Keep the terms of the start-up item, which come with one reference fewer on each side
  logic [9:0] moved_right_term;
  logic       moved_right_none;
  logic [9:0] moved_left_term;
  logic       moved_left_none;

  always_ff @(posedge clk) begin
    if (init) begin
      moved_right_term <= area_left;
      moved_right_none <= area_left_none;
      moved_left_term <= area_right;
      moved_left_none <= area_right_none;
    end
  end

  // Cost the reference whole on the left (C1) and whole on the right (C2)
  logic [9:0] cost_left;
  logic       cost_left_none;
  logic [9:0] cost_right;
  logic       cost_right_none;

  sah_log_add #(.WIDTH(10)) u_left (
    .a        (area_left),
    .a_none   (area_left_none),
    .b        (moved_left_term),
    .b_none   (moved_left_none),
    .offset   (10'd0),
    .sum      (cost_left),
    .sum_none (cost_left_none)
  );

  sah_log_add #(.WIDTH(10)) u_right (
    .a        (moved_right_term),
    .a_none   (moved_right_none),
    .b        (area_right),
    .b_none   (area_right_none),
    .offset   (10'd0),
    .sum      (cost_right),
    .sum_none (cost_right_none)
  );

  logic [9:0] cost_left_q;
  logic       cost_left_none_q;
  logic [9:0] cost_right_q;
  logic       cost_right_none_q;

  always_ff @(posedge clk) begin
    cost_left_q <= cost_left;
    cost_left_none_q <= cost_left_none;
    cost_right_q <= cost_right;
    cost_right_none_q <= cost_right_none;
  end

  // Compare against the split cost C0, with none below every cost
  logic left_below_base;
  logic right_below_base;
  logic right_below_left;

  assign left_below_base = cost_left_none_q || (cost_left_q < base_cost);
  assign right_below_base = cost_right_none_q || (cost_right_q < base_cost);
  assign right_below_left = !cost_left_none_q && (cost_right_none_q || (cost_right_q < cost_left_q));

  assign whole_left = left_below_base && !right_below_left;
  assign whole_right = !whole_left && right_below_base;

endmodule
