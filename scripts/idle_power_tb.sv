// Idle activity of the final netlist, for the estimate of an idle copy's power.
//
// The clock runs at 0.9 ns. Both resets are held for RESET_CYCLES and released; the
// command port stays empty, the result port and every AXI ready stay high, and no
// response arrives. After SETTLE_CYCLES the bench dumps every net of the design for
// IDLE_CYCLES. It fails if any valid output rises in the window, since the copy would
// then not be idle.

`timescale 1ns/1ps

module idle_power_tb;

  localparam int RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 200;
  localparam int IDLE_CYCLES   = 2000;

  logic core_clk = 1'b0;

  always #0.45 core_clk = ~core_clk;

  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         res_ready = 1'b1;
  logic         m_axi_arready = 1'b1;
  logic [3:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_awready = 1'b1;
  logic         m_axi_wready = 1'b1;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;

  wire          cmd_ready;
  wire          res_valid;
  wire  [127:0] res_data;
  wire  [3:0]   m_axi_awid;
  wire  [39:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awlock;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire  [3:0]   m_axi_awqos;
  wire          m_axi_awvalid;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_bready;
  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arlock;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire  [3:0]   m_axi_arqos;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire  [15:0]  scan_out;

  sbvh_builder dut (.*);

  int busy_cycles = 0;
  bit window = 1'b0;

  always @(posedge core_clk) begin
    if (window && (res_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) busy_cycles++;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    por_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    $display("idle window: from %0.3f ns, %0d cycles of 0.9 ns", $realtime, IDLE_CYCLES);
    $dumpfile("idle.vcd");
    $dumpvars(0, dut);
    window = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);
    window = 1'b0;
    $dumpoff;
    if (busy_cycles != 0 || cmd_ready !== 1'b1) begin
      $display("IDLE RUN FAIL: %0d cycles with a valid output, cmd_ready %b", busy_cycles, cmd_ready);
      $fatal(1, "not idle");
    end
    $display("idle window: to %0.3f ns", $realtime);
    $display("IDLE RUN PASS");
    $finish;
  end

endmodule
