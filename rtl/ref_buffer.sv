// Reference buffer

module ref_buffer
  import sbvh_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // write from fetch
  input  logic              ref_wr_en,
  input  logic [8:0]        ref_wr_slot,
  input  logic [255:0]      ref_wr_data,

  // readers: 0 is setup, 1 is partition
  input  logic [1:0]        rd_req,
  input  logic [1:0][8:0]   rd_slot,
  output logic [1:0]        rd_gnt,
  output logic [1:0]        rd_data_valid,
  output logic [255:0]      rd_data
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
  logic [1:0][255:0]      bank_rdata;
  logic [1:0]             reader_q1;
  logic                   bank_q1;
  logic [255:0]           read_data_q;

  assign write_en = ref_wr_en;
  assign write_slot = ref_wr_slot;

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

  ref_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (ref_wr_data),
    .rdata (bank_rdata[0])
  );

  ref_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (ref_wr_data),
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
