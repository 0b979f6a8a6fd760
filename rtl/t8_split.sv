// Eight-bit truncation as mantissa and exponent

module t8_split #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  output logic [7:0]       mantissa,
  output logic [5:0]       exponent
);

  // Split T8(value) as mantissa << exponent
  always_comb begin
    exponent = 6'd0;
    for (int b = 8; b < WIDTH; b++) begin
      if (value[b]) begin
        exponent = 6'(b - 7);
      end
    end
    mantissa = 8'(value >> exponent);
  end

endmodule
