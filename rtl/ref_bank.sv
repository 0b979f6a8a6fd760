// Reference buffer bank

module ref_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  sram_256x128 u_sram0 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:0]),
    .rdata (rdata[127:0])
  );

  sram_256x128 u_sram1 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[255:128]),
    .rdata (rdata[255:128])
  );

endmodule
