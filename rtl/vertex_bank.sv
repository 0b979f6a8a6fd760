// Vertex buffer bank

module vertex_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [287:0] wdata,
  output logic [287:0] rdata
);

  sram_256x128 u_sram0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[127:0]),
    .rdata       (rdata[127:0])
  );

  sram_256x128 u_sram1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[255:128]),
    .rdata       (rdata[255:128])
  );

  sram_256x32 u_sram2 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[287:256]),
    .rdata       (rdata[287:256])
  );

endmodule
