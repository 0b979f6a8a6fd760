// Output staging buffer

module staging_buffer
  import sbvh_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // write from partition
  input  logic          stg_wr_en,
  input  logic          stg_wr_buf,
  input  logic [5:0]    stg_wr_index,
  input  logic [255:0]  stg_wr_data,

  // read from the write engine
  input  logic          stg_rd_req,
  input  logic          stg_rd_buf,
  input  logic [5:0]    stg_rd_index,
  output logic          stg_rd_gnt,
  output logic          stg_rd_valid,
  output logic [255:0]  stg_rd_data
);

  logic [1:0]         bank_write;
  logic [1:0]         bank_read;
  logic [1:0]         bank_ce;
  logic [1:0][5:0]    bank_addr;
  logic [1:0][255:0]  bank_rdata;
  logic               read_q1;
  logic               bank_q1;
  logic [255:0]       read_data_q;

  // grant when partition leaves the buffer free
  // The buffers ping-pong, so the grant only fails if partition and the
  // write engine were handed the same buffer.
  assign stg_rd_gnt = stg_rd_req && !(stg_wr_en && (stg_wr_buf == stg_rd_buf));

  // drive the bank ports
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_write[b] = stg_wr_en && (stg_wr_buf == b[0]);
    assign bank_read[b] = stg_rd_gnt && (stg_rd_buf == b[0]);
    assign bank_ce[b] = bank_write[b] || bank_read[b];
    assign bank_addr[b] = bank_write[b] ? stg_wr_index : stg_rd_index;
  end

  staging_bank u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       (stg_wr_data),
    .rdata       (bank_rdata[0])
  );

  staging_bank u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       (stg_wr_data),
    .rdata       (bank_rdata[1])
  );

  // track reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q1 <= 1'b0;
      stg_rd_valid <= 1'b0;
    end else begin
      read_q1 <= stg_rd_gnt;
      stg_rd_valid <= read_q1;
    end
  end

  // register the read data beside the macros
  always_ff @(posedge clk) begin
    bank_q1 <= stg_rd_buf;
    if (read_q1) begin
      read_data_q <= bank_q1 ? bank_rdata[1] : bank_rdata[0];
    end
  end

  assign stg_rd_data = read_data_q;

endmodule
