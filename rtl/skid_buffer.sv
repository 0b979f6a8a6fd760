// Receiving skid buffer

module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [WIDTH-1:0]       in_data,
  input  logic                   out_ready,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  output logic [COUNT_BITS-1:0]  count
);

  localparam int SPILL_BITS = $clog2(DEPTH);

  logic                   head_free;
  logic                   spill_empty;
  logic                   spill_full;
  logic [SPILL_BITS-1:0]  spill_count;
  logic [WIDTH-1:0]       spill_head;
  logic                   spill_push;
  logic                   spill_pop;

  // The head register feeds the output, and beats that arrive while it is
  // held wait in the spill FIFO behind it.
  assign head_free = !out_valid || out_ready;
  assign spill_pop = head_free && !spill_empty;
  assign spill_push = in_valid && !(head_free && spill_empty);

  fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_spill (
    .clk       (clk),
    .rst       (rst),
    .push      (spill_push),
    .push_data (in_data),
    .pop       (spill_pop),
    .head      (spill_head),
    .empty     (spill_empty),
    .full      (spill_full),
    .count     (spill_count)
  );

  // load the head
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= !spill_empty || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= spill_empty ? in_data : spill_head;
    end
  end

  assign count = COUNT_BITS'(spill_count) + COUNT_BITS'(out_valid);

  // check the sender's credit
  always_ff @(posedge clk) begin
    if (!rst && spill_push) begin
      assert (!spill_full);
    end
  end

endmodule
