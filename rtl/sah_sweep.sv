// Prefix and suffix sweep of one bin field

module sah_sweep
  import sbvh_pkg::*;
(
  input  cbox_t [7:0]       box,
  input  logic  [6:0][15:0] left_in,
  input  logic  [7:1][15:0] right_in,
  output cbox_t [7:1]       left_box,
  output cbox_t [7:1]       right_box,
  output logic  [7:1][15:0] left_count,
  output logic  [7:1][15:0] right_count,
  output cbox_t             all_box
);

  function automatic cbox_t box_union(cbox_t a, cbox_t b);
    cbox_t u;
    for (int i = 0; i < 3; i++) begin
      u.lo[i] = (a.lo[i] < b.lo[i]) ? a.lo[i] : b.lo[i];
      u.hi[i] = (a.hi[i] > b.hi[i]) ? a.hi[i] : b.hi[i];
    end
    return u;
  endfunction

  // Union the boxes, three deep. Plane k has the bins below k on its left.

  cbox_t box_01;
  cbox_t box_23;
  cbox_t box_45;
  cbox_t box_67;
  cbox_t box_0123;
  cbox_t box_456;
  cbox_t box_123;
  cbox_t box_4567;

  always_comb begin
    box_01 = box_union(box[0], box[1]);
    box_23 = box_union(box[2], box[3]);
    box_45 = box_union(box[4], box[5]);
    box_67 = box_union(box[6], box[7]);
    box_0123 = box_union(box_01, box_23);
    box_456 = box_union(box_45, box[6]);
    box_123 = box_union(box[1], box_23);
    box_4567 = box_union(box_45, box_67);

    left_box[1] = box[0];
    left_box[2] = box_01;
    left_box[3] = box_union(box_01, box[2]);
    left_box[4] = box_0123;
    left_box[5] = box_union(box_0123, box[4]);
    left_box[6] = box_union(box_0123, box_45);
    left_box[7] = box_union(box_0123, box_456);

    right_box[7] = box[7];
    right_box[6] = box_67;
    right_box[5] = box_union(box[5], box_67);
    right_box[4] = box_4567;
    right_box[3] = box_union(box[3], box_4567);
    right_box[2] = box_union(box_23, box_4567);
    right_box[1] = box_union(box_123, box_4567);

    all_box = box_union(box_0123, box_4567);
  end

  // Add the counts in the same shape

  logic [15:0] left_01;
  logic [15:0] left_0123;
  logic [15:0] left_45;
  logic [15:0] right_67;
  logic [15:0] right_23;
  logic [15:0] right_4567;

  always_comb begin
    left_01 = left_in[0] + left_in[1];
    left_0123 = left_01 + left_in[2] + left_in[3];
    left_45 = left_in[4] + left_in[5];

    left_count[1] = left_in[0];
    left_count[2] = left_01;
    left_count[3] = left_01 + left_in[2];
    left_count[4] = left_0123;
    left_count[5] = left_0123 + left_in[4];
    left_count[6] = left_0123 + left_45;
    left_count[7] = left_0123 + left_45 + left_in[6];

    right_67 = right_in[6] + right_in[7];
    right_23 = right_in[2] + right_in[3];
    right_4567 = right_in[4] + right_in[5] + right_67;

    right_count[7] = right_in[7];
    right_count[6] = right_67;
    right_count[5] = right_in[5] + right_67;
    right_count[4] = right_4567;
    right_count[3] = right_in[3] + right_4567;
    right_count[2] = right_23 + right_4567;
    right_count[1] = right_in[1] + right_23 + right_4567;
  end

endmodule
