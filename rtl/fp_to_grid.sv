// FP32 to node grid conversion

module fp_to_grid
  import sbvh_pkg::*;
(
  input  fp32_t              value,
  input  grid_axis_t         grid,
  input  logic               round_up,
  output logic signed [41:0] q
);

  logic         negative;
  logic         big;
  logic [41:0]  whole;
  logic         increment;

  grid_scale u_scale (
    .value     (value),
    .exponent  (grid.exponent),
    .round_up  (round_up),
    .negative  (negative),
    .big       (big),
    .whole     (whole),
    .increment (increment)
  );

  grid_offset u_offset (
    .negative  (negative),
    .big       (big),
    .whole     (whole),
    .increment (increment),
    .origin    (grid.origin),
    .q         (q)
  );

endmodule
