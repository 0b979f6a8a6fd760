// Result interface

module res_if
  import sbvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         res_push,
  input  logic [127:0] res_beat,
  output logic         res_space
);

  // Seven queue entries behind the output register make eight beats
  localparam int ENTRIES = 7;

  logic [7:0][127:0] entry;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic         queue_empty;

  assign queue_empty = (count == 3'd0);

  // Load the output register in the cycle that res_ready is seen
  logic output_load;
  logic bypass;
  logic queue_write;
  logic queue_read;

  assign output_load = res_ready | ~res_valid;
  assign bypass      = queue_empty & output_load;
  assign queue_write = res_push & ~bypass;
  assign queue_read  = output_load & ~queue_empty;

  // Write the queue entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [127:0] value;

    assign entry_write = queue_write & (write_pointer == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= res_beat;
    end

    assign entry[i] = value;
  end

  // Pad the read multiplexer to a power of two
  assign entry[7] = '0;

  // Advance the pointers
  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(ENTRIES - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [2:0] count_next;

  always_comb begin
    count_next = count;
    if (queue_write && !queue_read) begin
      count_next = count + 3'd1;
    end else if (queue_read && !queue_write) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 3'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= next_index(write_pointer);
      end
      if (queue_read) begin
        read_pointer <= next_index(read_pointer);
      end
      count <= count_next;
    end
  end

  // Output register
  logic         data_load;
  logic         data_clk;
  logic [127:0] data_next;

  assign data_load = output_load & (res_push | ~queue_empty);
  assign data_next = queue_empty ? res_beat : entry[read_pointer];

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= data_next;
  end

  logic valid_next;

  assign valid_next = output_load ? (res_push | ~queue_empty) : res_valid;

  // Withdraw the beat on the synchronized reset, a cycle ahead of rst, so
  // that no beat is given at the edge at which rst clears the unit.
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_next;
    end
  end

  // Report room for a whole node of six beats
  logic [3:0] occupancy_next;

  assign occupancy_next = {1'b0, count_next} + {3'd0, valid_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_space <= 1'b0;
    end else begin
      res_space <= (occupancy_next <= 4'd2);
    end
  end

  // Never push into a full queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_write && count == 3'(ENTRIES) && !queue_read));
    end
  end

endmodule
