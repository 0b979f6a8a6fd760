// Vertex buffer

module vertex_buffer
  import sbvh_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // write from fetch
  input  logic              vtx_wr_en,
  input  logic [8:0]        vtx_wr_slot,
  input  logic [287:0]      vtx_wr_data,

  // readers: 0 is setup, 1 is partition
  input  logic [1:0]        rd_req,
  input  logic [1:0][8:0]   rd_slot,
  output logic [1:0]        rd_gnt,
  output logic [1:0]        rd_data_valid,
  output logic [287:0]      rd_data
);

  logic [8:0]             read_slot;
  logic                   read_any;
  logic                   read_bank_written;
  logic                   read_go;
  logic [1:0]             bank_write;
  logic [1:0]             bank_read;
  logic [1:0]             bank_ce;
  logic [1:0][7:0]        bank_addr;
  logic [1:0][287:0]      bank_rdata;
  logic [1:0]             reader_q1;
  logic                   bank_q1;
  logic [287:0]           read_data_q;

  // select the reader
  // Setup and partition never read in the same pass, so a fixed priority
  // is enough.
  assign read_slot = rd_req[0] ? rd_slot[0] : rd_slot[1];
  assign read_any = |rd_req;

  // grant when fetch leaves the bank free
  assign read_bank_written = vtx_wr_en && (vtx_wr_slot[0] == read_slot[0]);
  assign read_go = read_any && !read_bank_written;
  assign rd_gnt[0] = read_go && rd_req[0];
  assign rd_gnt[1] = read_go && !rd_req[0];

  // drive the bank ports
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_write[b] = vtx_wr_en && (vtx_wr_slot[0] == b[0]);
    assign bank_read[b] = read_go && (read_slot[0] == b[0]);
    assign bank_ce[b] = bank_write[b] || bank_read[b];
    assign bank_addr[b] = bank_write[b] ? vtx_wr_slot[8:1] : read_slot[8:1];
  end

  vertex_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (vtx_wr_data),
    .rdata (bank_rdata[0])
  );

  vertex_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (vtx_wr_data),
    .rdata (bank_rdata[1])
  );

  // track reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      reader_q1 <= '0;
      rd_data_valid <= '0;
    end else begin
      reader_q1 <= rd_gnt;
      rd_data_valid <= reader_q1;
    end
  end

  // register the read data beside the macros
  always_ff @(posedge clk) begin
    bank_q1 <= read_slot[0];
    if (|reader_q1) begin
      read_data_q <= bank_q1 ? bank_rdata[1] : bank_rdata[0];
    end
  end

  assign rd_data = read_data_q;

endmodule
