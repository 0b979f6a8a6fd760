// SAH log area of a box

module sah_area (
  input  logic             clk,
  input  logic [2:0][10:0] extent,
  input  logic             empty,
  input  logic [6:0]       offset,
  input  logic             offset_none,
  output logic [8:0]       area,
  output logic             none
);

  // Take the logs of the extents and their pairwise sums
  logic [2:0][6:0] extent_log;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    sah_log #(.WIDTH(11)) u_log (
      .value     (extent[i]),
      .log_value (extent_log[i]),
      .none      ()
    );
  end

  logic [7:0] pair_xy;
  logic [7:0] pair_yz;
  logic [7:0] pair_zx;
  logic       none1;
  logic [6:0] offset1;

  always_ff @(posedge clk) begin
    pair_xy <= 8'(extent_log[0]) + 8'(extent_log[1]);
    pair_yz <= 8'(extent_log[1]) + 8'(extent_log[2]);
    pair_zx <= 8'(extent_log[2]) + 8'(extent_log[0]);
    none1 <= empty || offset_none;
    offset1 <= offset;
  end

  // Sum the first two products, with the offset added to both terms
  logic [8:0] first_sum;
  logic [8:0] first_sum_q;
  logic [8:0] third_q;
  logic       none2;

  sah_log_add #(.WIDTH(9)) u_first (
    .a        ({1'b0, pair_xy}),
    .a_none   (1'b0),
    .b        ({1'b0, pair_yz}),
    .b_none   (1'b0),
    .offset   ({2'b00, offset1}),
    .sum      (first_sum),
    .sum_none ()
  );

  always_ff @(posedge clk) begin
    first_sum_q <= first_sum;
    third_q <= {1'b0, pair_zx} + {2'b00, offset1};
    none2 <= none1;
  end

  // Add the third product
  logic [8:0] total;

  sah_log_add #(.WIDTH(9)) u_second (
    .a        (first_sum_q),
    .a_none   (1'b0),
    .b        (third_q),
    .b_none   (1'b0),
    .offset   (9'd0),
    .sum      (total),
    .sum_none ()
  );

  always_ff @(posedge clk) begin
    area <= total;
    none <= none2;
  end

endmodule
