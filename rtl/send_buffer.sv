// Two-entry output stage

module send_buffer #(
  parameter int WIDTH = 8
) (
  input  logic              clk,
  input  logic              por,
  input  logic              block,
  input  logic              allow,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_data,
  output logic              loaded
);

  logic              hold_valid;
  logic [WIDTH-1:0]  hold_data;
  logic              out_load;
  logic              in_fire;

  // in_ready comes from flops only; out_ready reaches just the output
  // register enable, because it arrives late from the pin.
  assign in_ready = !hold_valid && !block && allow;
  assign in_fire = in_valid && in_ready;
  assign out_load = out_ready || !out_valid;
  assign loaded = out_load && !block && (hold_valid || in_fire);

  // A beat on the pins keeps its payload through block. The hold entry has
  // not been presented yet, so block drops it.
  always_ff @(posedge clk) begin
    if (por) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= hold_valid ? hold_data : in_data;
    end
  end

  // hold a beat that meets a stalled output
  always_ff @(posedge clk) begin
    if (por || block) begin
      hold_valid <= 1'b0;
    end else if (out_load) begin
      hold_valid <= 1'b0;
    end else if (in_fire) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && !out_load) begin
      hold_data <= in_data;
    end
  end

endmodule
