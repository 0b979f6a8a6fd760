// SAH log cost of one split candidate

module sah_cost (
  input  logic       clk,
  input  logic [9:0] left_term,
  input  logic       left_none,
  input  logic [9:0] right_term,
  input  logic       right_none,
  input  logic       valid,
  output logic [9:0] cost,
  output logic       cost_valid
);

  logic [9:0] sum;
  logic       sum_none;

  sah_log_add #(.WIDTH(10)) u_sum (
    .a        (left_term),
    .a_none   (left_none),
    .b        (right_term),
    .b_none   (right_none),
    .offset   (10'd0),
    .sum      (sum),
    .sum_none (sum_none)
  );

  // A cost of none can never be chosen, so it leaves as an invalid candidate
  always_ff @(posedge clk) begin
    cost <= sum;
    cost_valid <= valid && !sum_none;
  end

endmodule
