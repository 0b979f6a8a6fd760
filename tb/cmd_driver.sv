// Command port driver

module cmd_driver (
  input  logic         clk,
  input  logic         start,
  input  logic [31:0]  seed,
  input  int           gap_percent,
  input  int           gap_max,
  input  int           lead_first,
  input  int           lead_count,
  input  logic         cmd_ready,
  output logic         cmd_valid,
  output logic [127:0] cmd_data,
  output logic         done,
  output int           sent,
  output int           current,
  output int           last_taken
);

  import sbvh_tb_pkg::*;

  logic [31:0] state = 32'd3;
  logic        seeded = 1'b0;
  logic        running = 1'b0;
  int          next_beat = 0;
  int          lead_beat = 0;
  int          lead_left = 0;
  int          presented = 0;
  int          gap = 0;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    done = 1'b0;
    sent = 0;
    current = -1;
    last_taken = -1;
  end

  always @(posedge clk) begin
    if (!seeded) begin
      state = seed ^ 32'h2545_f491;
      seeded = 1'b1;
    end

    if (start) begin
      // first beat goes out at once, so it meets the first cycle of cmd_ready
      running = 1'b1;
      next_beat = 0;
      lead_beat = lead_first;
      lead_left = lead_count;
      sent <= 0;
      done <= 1'b0;
      gap = 0;
      cmd_valid <= 1'b0;
      last_taken <= -1;
      if (lead_left > 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_beats[lead_beat];
        current <= -1;
        presented = lead_beat;
        lead_beat = lead_beat + 1;
        lead_left = lead_left - 1;
      end else if (num_cmd > 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_beats[0];
        current <= 0;
        presented = 0;
        next_beat = 1;
      end
    end else if (running) begin
      if (cmd_valid && cmd_ready) begin
        sent <= sent + 1;
        last_taken <= presented;
        cmd_valid <= 1'b0;
        state = random_step(state);
        gap = random_below(state, gap_percent) ? random_pick(random_step(state), 1, gap_max) : 0;
        if (next_beat >= num_cmd) begin
          running = 1'b0;
          done <= 1'b1;
        end
      end
      if (running && (!cmd_valid || cmd_ready)) begin
        if (gap > 0) begin
          gap = gap - 1;
        end else if (lead_left > 0) begin
          cmd_valid <= 1'b1;
          cmd_data <= cmd_beats[lead_beat];
          current <= -1;
          presented = lead_beat;
          lead_beat = lead_beat + 1;
          lead_left = lead_left - 1;
        end else if (next_beat < num_cmd) begin
          cmd_valid <= 1'b1;
          cmd_data <= cmd_beats[next_beat];
          current <= next_beat;
          presented = next_beat;
          next_beat = next_beat + 1;
        end
      end
    end
  end

endmodule
