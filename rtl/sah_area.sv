// SAH log area of a box

module sah_area #(
  parameter bit OFFSET = 1'b1
) (
  input  logic             clk,
  input  logic [2:0][10:0] extent,
  input  logic             empty,
  input  logic [2:0][5:0]  axis_scale,
  input  logic [6:0]       offset,
  input  logic             offset_none,
  output logic [9:0]       area,
  output logic             none
);

  // Take the logs of the extents and scale each by its axis's cell size. The scale is in
  // whole bits, so it only adds to the integer part of the log.
  logic [2:0][6:0] extent_log;
  logic [2:0][8:0] extent_log_q;
  logic            none1;
  logic [6:0]      offset1;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    sah_log #(.WIDTH(11)) u_log (
      .value     (extent[i]),
      .log_value (extent_log[i]),
      .none      ()
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      extent_log_q[i] <= {6'(extent_log[i][6:3]) + axis_scale[i], extent_log[i][2:0]};
    end
    none1 <= empty || (OFFSET && offset_none);
  end

  // Hold the offset for the first sum, where it is added
  if (OFFSET) begin : g_offset
    always_ff @(posedge clk) begin
      offset1 <= offset;
    end
  end else begin : g_no_offset
    assign offset1 = 7'd0;
  end

  // Sum the first two products with the offset. Both share the y extent, so their log sum
  // is ly plus the log sum of lx and lz.
  logic [9:0] first_sum;
  logic [9:0] first_sum_q;
  logic [9:0] third_q;
  logic       none2;

  sah_log_add #(.WIDTH(10)) u_first (
    .a        ({1'b0, extent_log_q[0]}),
    .a_none   (1'b0),
    .b        ({1'b0, extent_log_q[2]}),
    .b_none   (1'b0),
    .offset   (10'(extent_log_q[1]) + 10'(offset1)),
    .sum      (first_sum),
    .sum_none ()
  );

  always_ff @(posedge clk) begin
    first_sum_q <= first_sum;
    third_q <= 10'(extent_log_q[2]) + 10'(extent_log_q[0]) + 10'(offset1);
    none2 <= none1;
  end

  // Add the third product
  logic [9:0] total;

  sah_log_add #(.WIDTH(10)) u_second (
    .a        (first_sum_q),
    .a_none   (1'b0),
    .b        (third_q),
    .b_none   (1'b0),
    .offset   (10'd0),
    .sum      (total),
    .sum_none ()
  );

  always_ff @(posedge clk) begin
    area <= total;
    none <= none2;
  end

endmodule
