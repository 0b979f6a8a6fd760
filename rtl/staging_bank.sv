// Staging buffer bank

module staging_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  sram_64x256 u_sram0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata)
  );

endmodule
