// Random ready with optional long stretches

module ready_source (
  input  logic        clk,
  input  logic        active,
  input  logic        force_low,
  input  logic [31:0] seed,
  input  int          percent,
  input  int          high_min,
  input  int          high_max,
  input  int          low_min,
  input  int          low_max,
  output logic        ready
);

  import sbvh_tb_pkg::*;

  logic [31:0] state = 32'd1;
  logic        seeded = 1'b0;
  logic        in_low = 1'b1;
  int          remaining = 0;
  logic        level;

  initial ready = 1'b0;

  always @(posedge clk) begin
    if (!seeded) begin
      state = seed ^ 32'h9e37_79b9;
      seeded = 1'b1;
    end

    // step the stretch pattern when one is set
    if (low_max > 0) begin
      if (remaining <= 0) begin
        in_low = !in_low;
        state = random_step(state);
        if (in_low) remaining = random_pick(state, low_min, low_max);
        else remaining = random_pick(state, high_min, high_max);
      end
      remaining = remaining - 1;
    end else begin
      in_low = 1'b0;
    end

    state = random_step(state);
    level = !in_low && random_below(state, percent);
    ready <= active && !force_low && level;
  end

endmodule
