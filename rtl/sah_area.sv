// Reduced-precision box area

module sah_area
  import sbvh_pkg::*;
(
  input  logic        clk,
  input  cbox_t       box,
  output logic [23:0] area
);

  logic [2:0][10:0] extent;
  logic [2:0][5:0]  mantissa;
  logic [2:0][2:0]  shift;
  logic             reversed;

  // Find the extents and their six-bit mantissas
  always_comb begin
    reversed = 1'b0;
    for (int a = 0; a < 3; a++) begin
      reversed = reversed | (box.lo[a] > box.hi[a]);
      extent[a] = {1'b0, box.hi[a]} - {1'b0, box.lo[a]} + 11'd1;
      shift[a] = 3'd0;
      for (int b = 6; b < 11; b++) begin
        if (extent[a][b]) begin
          shift[a] = 3'(b - 5);
        end
      end
      mantissa[a] = 6'(extent[a] >> shift[a]);
    end
  end

  logic [2:0][5:0] mantissa_q;
  logic [2:0][2:0] shift_q;
  logic            empty_q;

  always_ff @(posedge clk) begin
    mantissa_q <= mantissa;
    shift_q <= shift;
    empty_q <= reversed;
  end

  logic [21:0] sum;
  logic [21:0] keep;
  logic [3:0]  scale;

  // Sum the aligned pairwise products and keep the eight leading bits
  always_comb begin
    sum = '0;
    for (int a = 0; a < 3; a++) begin
      scale = {1'b0, shift_q[a]} + {1'b0, shift_q[(a + 1) % 3]};
      sum = sum + ((22'(mantissa_q[a]) * 22'(mantissa_q[(a + 1) % 3])) << scale);
    end
    for (int b = 0; b < 22; b++) begin
      keep[b] = (b >= 14) ? 1'b1 : ~|(sum >> (b + 8));
    end
  end

  always_ff @(posedge clk) begin
    area <= empty_q ? 24'd0 : {2'b00, sum & keep};
  end

endmodule
