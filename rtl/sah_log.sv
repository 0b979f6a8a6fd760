// SAH log of an integer

module sah_log #(
  parameter int WIDTH = 16,
  localparam int PW = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [PW+2:0]    log_value,
  output logic             none
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] lead;
  logic [WIDTH+2:0] padded;
  logic [PW-1:0]    position;
  logic [2:0]       fraction;

  // Find the leading one and the three bits below it
  always_comb begin
    padded = {value, 3'b000};
    above[WIDTH-1] = 1'b0;
    for (int i = WIDTH - 2; i >= 0; i--) begin
      above[i] = above[i + 1] | value[i + 1];
    end
    position = '0;
    fraction = '0;
    for (int i = 0; i < WIDTH; i++) begin
      lead[i] = value[i] & !above[i];
      if (lead[i]) begin
        position = position | PW'(i);
        fraction = fraction | padded[i +: 3];
      end
    end
  end

  // Round the fraction to eighths of a bit
  always_comb begin
    case (fraction)
      3'd0: log_value = {position, 3'd0};
      3'd1: log_value = {position, 3'd1};
      3'd2: log_value = {position, 3'd3};
      3'd3: log_value = {position, 3'd4};
      3'd4: log_value = {position, 3'd5};
      3'd5: log_value = {position, 3'd6};
      3'd6: log_value = {position, 3'd6};
      default: log_value = {position, 3'd7};
    endcase
  end

  assign none = (value == '0);

endmodule
