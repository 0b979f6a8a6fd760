// Vertex buffer

module vertex_buffer
  import sbvh_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // write from fetch
  input  logic              vtx_wr_en,
  input  logic [8:0]        vtx_wr_slot,
  input  logic [287:0]      vtx_wr_data,

  // write of a reference record from setup, behind fetch
  input  logic              rec_wr_req,
  input  logic [8:0]        rec_wr_slot,
  input  logic [195:0]      rec_wr_data,
  output logic              rec_wr_gnt,

  // readers: 0 is setup, 1 is partition
  input  logic [1:0]        rd_req,
  input  logic [1:0][8:0]   rd_slot,
  output logic [1:0]        rd_gnt,
  output logic [1:0]        rd_data_valid,
  output logic [287:0]      rd_data
);

  logic                   write_en;
  logic [8:0]             write_slot;
  logic [1:0]             read_free;
  logic                   pick;
  logic                   turn;
  logic [8:0]             read_slot;
  logic                   read_go;
  logic [1:0]             bank_write;
  logic [1:0]             bank_read;
  logic [1:0]             bank_ce;
  logic [1:0][7:0]        bank_addr;
  logic [1:0][287:0]      bank_rdata;
  logic [1:0]             reader_q1;
  logic                   bank_q1;
  logic [287:0]           read_data_q;

  // merge the writers
  // Fetch writes straight from the read data and never waits, so a record
  // goes only in a cycle without a triangle.
  logic [287:0]           write_data;

  assign rec_wr_gnt = rec_wr_req && !vtx_wr_en;
  assign write_en = vtx_wr_en || rec_wr_req;
  assign write_slot = vtx_wr_en ? vtx_wr_slot : rec_wr_slot;
  assign write_data = vtx_wr_en ? vtx_wr_data : {92'd0, rec_wr_data};

  // grant a reader whose bank is not written
  // Setup and partition both read in the second pass of a large node. When
  // both can go, the one that was not granted last goes first.
  for (genvar i = 0; i < 2; i++) begin : g_reader
    assign read_free[i] = rd_req[i] && !(write_en && (write_slot[0] == rd_slot[i][0]));
  end

  assign pick = read_free[1] && (!read_free[0] || turn);
  assign read_go = |read_free;
  assign read_slot = pick ? rd_slot[1] : rd_slot[0];
  assign rd_gnt[0] = read_free[0] && !pick;
  assign rd_gnt[1] = pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (read_go) begin
      turn <= !pick;
    end
  end

  // drive the bank ports
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_write[b] = write_en && (write_slot[0] == b[0]);
    assign bank_read[b] = read_go && (read_slot[0] == b[0]);
    assign bank_ce[b] = bank_write[b] || bank_read[b];
    assign bank_addr[b] = bank_write[b] ? write_slot[8:1] : read_slot[8:1];
  end

  vertex_bank u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       (write_data),
    .rdata       (bank_rdata[0])
  );

  vertex_bank u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       (write_data),
    .rdata       (bank_rdata[1])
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
