// Scan shift check on the netlist

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 1 << 16;
  localparam int MAX_ERRORS = 4;

  // shift clock, 10 ns
  logic core_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  // DUT inputs: scan shift mode, everything else idle
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         rst_n = 1'b1;
  logic         por_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         res_ready = 1'b0;
  logic         m_axi_arready = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_awready = 1'b0;
  logic         m_axi_wready = 1'b0;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;

  wire  [15:0]  scan_out;

  // Functional outputs are left open, since only the chains are checked.
  sbvh_builder dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .por_n         (por_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (),
    .cmd_data      (cmd_data),
    .res_valid     (),
    .res_ready     (res_ready),
    .res_data      (),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awlock  (),
    .m_axi_awcache (),
    .m_axi_awprot  (),
    .m_axi_awqos   (),
    .m_axi_awvalid (),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arlock  (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arqos   (),
    .m_axi_arvalid (),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain lengths and inversion counts from the netlist trace
  int chain_length [CHAINS];
  int chain_inversions [CHAINS];
  int longest = 0;

  // Every bit sent into each chain, by the rising edge that samples it (edge 1 first).
  logic [CHAINS-1:0] sent [$];
  int                edge_count = 0;
  int                errors = 0;
  int                chain_errors [CHAINS];
  int                chain_checks [CHAINS];
  string             phase = "";

  // Check on falling edges, where scan_out is settled: after rising edge s the last flop of a chain
  // of n flops holds the bit sampled at edge s - n + 1, inverted once for every inversion.
  always @(negedge core_clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      int source;
      logic expected;
      source = edge_count - chain_length[i] + 1;
      if (chain_length[i] > 0 && source >= 1) begin
        expected = sent[source - 1][i] ^ chain_inversions[i][0];
        chain_checks[i]++;
        if (scan_out[i] !== expected) begin
          errors++;
          chain_errors[i]++;
          if (chain_errors[i] <= MAX_ERRORS) begin
            $error("SCAN CHECK FAIL: chain %0d, %s, edge %0d: scan_out is %b, expected %b (bit of edge %0d)",
                   i, phase, edge_count, scan_out[i], expected, source);
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // Drive the bit for the next rising edge, on the falling edge before it.
  task automatic shift(input logic [CHAINS-1:0] bits);
    sent.push_back(bits);
    scan_in <= bits;
    @(negedge core_clk);
  endtask

  task automatic read_chains(string path);
    int file;
    int chain;
    int length;
    int inversions;
    string first;
    string last;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN CHECK FAIL: cannot read the chain list %s", path);
      $fatal(1, "scan check");
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d %s %s", chain, length, inversions, first, last) != 5 || chain != i || length < 1
          || length > MAX_LENGTH) begin
        $display("SCAN CHECK FAIL: line %0d of %s does not describe chain %0d", i + 1, path, i);
        $fatal(1, "scan check");
      end
      chain_length[i] = length;
      chain_inversions[i] = inversions;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int seed;
    int fill;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN CHECK FAIL: no +chains=FILE");
      $fatal(1, "scan check");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    for (int i = 0; i < CHAINS; i++) begin
      chain_errors[i] = 0;
      chain_checks[i] = 0;
    end
    $display("scan check: %0d chains from %s, longest %0d flops, seed %0d", CHAINS, path, longest, seed);

    // The first bits go out before edge 1, and each later one on the falling edge before its edge.
    fill = longest + 8;

    // flush with zeros, then ones
    phase = "flush 0";
    $display("scan check: %s, %0d shifts", phase, fill);
    repeat (fill) shift('0);
    phase = "flush 1";
    $display("scan check: %s, %0d shifts", phase, fill);
    repeat (fill) shift('1);

    // random bits, independent on every chain
    phase = "random";
    $display("scan check: %s, %0d shifts", phase, 2 * fill);
    void'($urandom(seed));
    repeat (2 * fill) shift(CHAINS'($urandom));

    for (int i = 0; i < CHAINS; i++) begin
      $display("scan check: chain %2d  %5d flops  %5d inversions  %6d bits checked  %0d wrong", i, chain_length[i],
               chain_inversions[i], chain_checks[i], chain_errors[i]);
      if (chain_checks[i] < 3 * fill) begin
        errors++;
        $display("SCAN CHECK FAIL: chain %0d checked only %0d times", i, chain_checks[i]);
      end
    end
    if (errors > 0) begin
      $display("SCAN CHECK FAIL: %0d wrong bits", errors);
      $fatal(1, "scan check");
    end
    $display("SCAN CHECK PASS");
    $finish;
  end

endmodule
