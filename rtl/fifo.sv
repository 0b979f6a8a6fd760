// Synchronous FIFO

module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   empty,
  output logic                   full,
  output logic [COUNT_BITS-1:0]  count
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic                     do_push;
  logic                     do_pop;

  // Pushing into a full FIFO or popping an empty one is ignored.
  assign do_push = push && !full;
  assign do_pop = pop && !empty;
  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign head = entry[read_pointer];

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // store entries
  always_ff @(posedge clk) begin
    if (do_push) begin
      entry[write_pointer] <= push_data;
    end
  end

endmodule
