// Four-state reset check

module reset_check_tb;

  localparam int MEMORY_WORDS  = 8192;
  localparam int READ_LATENCY  = 20;
  localparam int WRITE_LATENCY = 8;
  localparam int RESET_CYCLES  = 16;
  localparam int IDLE_CYCLES   = 300;
  localparam int NODE_TIMEOUT  = 20000;
  localparam int MAX_ERRORS    = 10;
  localparam int SHIFT_CYCLES  = 40;

  // Edges of a reset counted from E0, the first rising edge that samples a reset pin low.
  // cmd_ready and res_valid are low from E3 on, and the AXI valids and readies from E4 on
  // while por_n is low.
  localparam int PORT_EDGE = 3;
  localparam int AXI_EDGE  = 4;

  // clock, 0.9 ns, or 10 ns in scan shift
  logic    core_clk = 1'b0;
  realtime half_period = 0.45;

  always #(half_period) core_clk = ~core_clk;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DUT inputs, all at idle values from time 0
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  // DUT outputs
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

  sbvh_builder dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .por_n         (por_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files
  string        case_dir = "tests/cases/latency";
  logic [127:0] command_beats [64];
  logic [127:0] result_beats [64];
  logic [255:0] memory [MEMORY_WORDS];

  // Unknown-value check, from the moment the first reset has acted
  logic   checking = 1'b0;
  logic   in_reset = 1'b1;
  longint reset_edge = 0;
  string  reset_name = "power-on";
  int     errors = 0;
  int     unknown_cycles [string];
  longint first_unknown [string];
  longint last_unknown [string];

  function automatic void report_unknown(string name);
    errors++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown_cycles[name]++;
    last_unknown[name] = cycle;
    if (errors <= MAX_ERRORS) begin
      $error("RESET CHECK FAIL: %s unknown at cycle %0d", name, cycle);
    end
  endfunction

  function automatic void report_port(string name, logic value, int first_edge);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $error("RESET CHECK FAIL: %s is %b at E%0d of the %s reset (cycle %0d), must be known and low from E%0d",
             name, value, cycle - reset_edge, reset_name, cycle, first_edge);
    end
  endfunction

  // Check the ports in reset until cmd_ready rises again
  always @(posedge core_clk) begin
    if (in_reset && cycle >= reset_edge + PORT_EDGE) begin
      if (cmd_ready !== 1'b0) report_port("cmd_ready", cmd_ready, PORT_EDGE);
      if (res_valid !== 1'b0) report_port("res_valid", res_valid, PORT_EDGE);
    end
    if (in_reset && por_n === 1'b0 && cycle >= reset_edge + AXI_EDGE) begin
      if (m_axi_arvalid !== 1'b0) report_port("m_axi_arvalid", m_axi_arvalid, AXI_EDGE);
      if (m_axi_awvalid !== 1'b0) report_port("m_axi_awvalid", m_axi_awvalid, AXI_EDGE);
      if (m_axi_wvalid !== 1'b0) report_port("m_axi_wvalid", m_axi_wvalid, AXI_EDGE);
      if (m_axi_rready !== 1'b0) report_port("m_axi_rready", m_axi_rready, AXI_EDGE);
      if (m_axi_bready !== 1'b0) report_port("m_axi_bready", m_axi_bready, AXI_EDGE);
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(cmd_ready)) report_unknown("cmd_ready");
      if ($isunknown(res_valid)) report_unknown("res_valid");
      if ($isunknown(m_axi_arvalid)) report_unknown("m_axi_arvalid");
      if ($isunknown(m_axi_awvalid)) report_unknown("m_axi_awvalid");
      if ($isunknown(m_axi_wvalid)) report_unknown("m_axi_wvalid");
      if ($isunknown(m_axi_rready)) report_unknown("m_axi_rready");
      if ($isunknown(m_axi_bready)) report_unknown("m_axi_bready");
      if ($isunknown(scan_out)) report_unknown("scan_out");

      // The interface bounds wlast only as part of a W beat, so it is left free while por_n is low.
      if (por_n === 1'b1 && $isunknown(m_axi_wlast)) report_unknown("m_axi_wlast");

      // payloads while their valid is high
      if (res_valid === 1'b1 && $isunknown(res_data)) report_unknown("res_data");
      if (m_axi_arvalid === 1'b1) begin
        if ($isunknown(m_axi_araddr)) report_unknown("m_axi_araddr");
        if ($isunknown(m_axi_arlen)) report_unknown("m_axi_arlen");
        if ($isunknown({m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos})) begin
          report_unknown("m_axi_ar attributes");
        end
      end
      if (m_axi_awvalid === 1'b1) begin
        if ($isunknown(m_axi_awaddr)) report_unknown("m_axi_awaddr");
        if ($isunknown(m_axi_awlen)) report_unknown("m_axi_awlen");
        if ($isunknown({m_axi_awid, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos})) begin
          report_unknown("m_axi_aw attributes");
        end
      end
      if (m_axi_wvalid === 1'b1) begin
        if (por_n !== 1'b1 && $isunknown(m_axi_wlast)) report_unknown("m_axi_wlast");
        if ($isunknown(m_axi_wstrb)) begin
          report_unknown("m_axi_wstrb");
        end else begin
          for (int i = 0; i < 32; i++) begin
            if (m_axi_wstrb[i] && $isunknown(m_axi_wdata[8*i +: 8])) begin
              report_unknown($sformatf("m_axi_wdata byte %0d", i));
            end
          end
        end
      end
    end
  end

  // L2 model: fixed latencies, readies from the run sequence. It is held idle during a scan shift
  // and in reset while por_n is low, as the interface asks of the crossbar port.
  typedef struct {
    int     word;
    int     length;
    longint due;
  } burst_t;

  burst_t read_queue [$];
  burst_t write_queue [$];
  longint response_queue [$];
  int     read_beat = 0;
  int     write_beat = 0;
  int     read_beats_taken = 0;
  int     write_beats_taken = 0;
  logic   axi_ready = 1'b0;
  logic   axi_hold = 1'b0;

  function automatic logic [255:0] read_word(int word);
    if (word < 0 || word >= MEMORY_WORDS) begin
      return '0;
    end
    return memory[word];
  endfunction

  // Record the transfers of each rising edge
  always @(posedge core_clk) begin
    burst_t burst;

    if (por_n !== 1'b1) begin
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      read_beat = 0;
      write_beat = 0;
    end

    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      burst.word   = int'(m_axi_araddr >> 5);
      burst.length = int'(m_axi_arlen) + 1;
      burst.due    = cycle + READ_LATENCY;
      read_queue.push_back(burst);
    end

    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      read_beats_taken++;
      read_beat++;
      if (read_beat == read_queue[0].length) begin
        void'(read_queue.pop_front());
        read_beat = 0;
      end
    end

    if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
      burst.word   = int'(m_axi_awaddr >> 5);
      burst.length = int'(m_axi_awlen) + 1;
      burst.due    = 0;
      write_queue.push_back(burst);
    end

    // Only the bytes with their strobe set are written, so drain beats leave memory alone.
    if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
      if (write_queue.size() == 0) begin
        errors++;
        $error("RESET CHECK FAIL: W beat without an AW at cycle %0d", cycle);
      end else begin
        int word;
        word = write_queue[0].word + write_beat;
        for (int i = 0; i < 32; i++) begin
          if (m_axi_wstrb[i] === 1'b1 && word >= 0 && word < MEMORY_WORDS) begin
            memory[word][8*i +: 8] = m_axi_wdata[8*i +: 8];
          end
        end
        write_beats_taken++;
        write_beat++;
        if (write_beat == write_queue[0].length) begin
          void'(write_queue.pop_front());
          write_beat = 0;
          response_queue.push_back(cycle + WRITE_LATENCY);
        end
      end
    end

    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      void'(response_queue.pop_front());
    end
  end

  // Drive the L2 side between rising edges
  always @(negedge core_clk) begin
    m_axi_arready <= axi_ready && !axi_hold && por_n;
    m_axi_awready <= axi_ready && !axi_hold && por_n;
    m_axi_wready  <= axi_ready && !axi_hold && por_n;

    if (!axi_hold && por_n && read_queue.size() > 0 && read_queue[0].due <= cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata  <= read_word(read_queue[0].word + read_beat);
      m_axi_rlast  <= (read_beat == read_queue[0].length - 1);
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata  <= '0;
      m_axi_rlast  <= 1'b0;
    end

    m_axi_bvalid <= !axi_hold && por_n && response_queue.size() > 0 && response_queue[0] <= cycle;
  end

  // Result beats as they are taken
  logic [127:0] received [$];

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      received.push_back(res_data);
    end
  end

  // Run sequence helpers, all driving on falling edges
  task automatic print_unknowns();
    foreach (unknown_cycles[name]) begin
      $display("reset check: %s unknown in %0d cycles, from cycle %0d to %0d", name, unknown_cycles[name],
               first_unknown[name], last_unknown[name]);
    end
  endtask

  task automatic finish_failed(string reason);
    print_unknowns();
    $display("RESET CHECK FAIL: %s at cycle %0d", reason, cycle);
    $fatal(1, "reset check");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_command_ready(string what);
    int waited;
    waited = 0;
    while (cmd_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > NODE_TIMEOUT) begin
        finish_failed($sformatf("cmd_ready never rose %s", what));
      end
    end
  endtask

  // Send beats first to last, each taken at the rising edge that sees cmd_ready high
  task automatic send_beats(int first, int last);
    for (int i = first; i <= last; i++) begin
      cmd_valid <= 1'b1;
      cmd_data  <= command_beats[i];
      @(posedge core_clk);
      while (cmd_ready !== 1'b1) begin
        @(posedge core_clk);
      end
      @(negedge core_clk);
    end
    cmd_valid <= 1'b0;
    cmd_data  <= '0;
  endtask

  task automatic expect_results(int count, string what);
    int waited;
    waited = 0;
    while (received.size() < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > NODE_TIMEOUT) begin
        finish_failed($sformatf("%0d of %0d result beats %s", received.size(), count, what));
      end
    end
    for (int i = 0; i < count; i++) begin
      if (received[i] !== result_beats[i]) begin
        finish_failed($sformatf("result beat %0d %s is %h, expected %h", i, what, received[i], result_beats[i]));
      end
    end
    $display("reset check: %0d result beats %s match the case", count, what);
  endtask

  // Wait for cmd_ready after a reset, which ends the checks of the ports in reset
  task automatic end_reset(string what);
    wait_command_ready($sformatf("after the %s reset %s", reset_name, what));
    in_reset = 1'b0;
    $display("reset check: cmd_ready high at cycle %0d after the %s reset %s", cycle, reset_name, what);
  endtask

  // Pulse the builder reset and wait for cmd_ready
  task automatic builder_reset(string where);
    $display("reset check: builder reset %s, E0 at cycle %0d", where, cycle);
    reset_name = "builder";
    reset_edge = cycle;
    in_reset = 1'b1;
    rst_n <= 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    end_reset(where);
    received.delete();
  endtask

  // Shift for a few dozen cycles at 10 ns, then hold por_n low from the edge that follows the
  // shift. The RTL has no scan chains, because they are stitched in the layout, so in RTL the
  // shift only clocks the logic through the clock gates that scan_en opens. The outputs are
  // undefined from the rise of scan_en until por_n clears them, so the neighbours ignore them.
  task automatic scan_shift(string where);
    $display("reset check: scan shift of %0d cycles %s at cycle %0d", SHIFT_CYCLES, where, cycle);
    checking = 1'b0;
    axi_hold <= 1'b1;
    res_ready <= 1'b0;
    scan_en <= 1'b1;
    half_period = 5.0;
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      scan_in <= 16'($urandom);
      @(negedge core_clk);
    end
    $display("reset check: after the shift cmd_ready %b res_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
             cmd_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready);
    half_period = 0.45;
    scan_en <= 1'b0;
    scan_in <= '0;
    reset_name = "power-on";
    reset_edge = cycle;
    in_reset = 1'b1;
    por_n <= 1'b0;
    $display("reset check: por_n low after the shift, E0 at cycle %0d", cycle);
    wait_cycles(AXI_EDGE);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - AXI_EDGE);
    por_n <= 1'b1;
    axi_hold <= 1'b0;
    res_ready <= 1'b1;
    end_reset("after the scan shift");
    received.delete();
  endtask

  // Run sequence
  initial begin
    int start;

    void'($value$plusargs("case=%s", case_dir));
    $readmemh({case_dir, "/cmd.hex"}, command_beats);
    $readmemh({case_dir, "/res.hex"}, result_beats);
    $readmemh({case_dir, "/mem.hex"}, memory);
    if ($isunknown(command_beats[4]) || $isunknown(result_beats[5])) begin
      finish_failed($sformatf("case %s could not be read", case_dir));
    end
    $display("reset check: case %s, first node of %0d references", case_dir, command_beats[3][63:40]);

    // power-on and builder reset together from an all-unknown start, E0 at the first rising edge
    wait_cycles(AXI_EDGE);
    checking = 1'b1;
    $display("reset check: checking every output from cycle %0d, with both resets low", cycle);
    wait_cycles(RESET_CYCLES - AXI_EDGE);
    rst_n <= 1'b1;
    por_n <= 1'b1;
    $display("reset check: resets released at cycle %0d", cycle);
    end_reset("from power-up");
    wait_cycles(IDLE_CYCLES);
    if (cmd_ready !== 1'b1) begin
      finish_failed("cmd_ready low after the idle stretch");
    end
    $display("reset check: %0d idle cycles after reset, %0d unknown values or errors so far", IDLE_CYCLES, errors);

    // one node, undisturbed
    axi_ready <= 1'b1;
    res_ready <= 1'b1;
    send_beats(0, 4);
    expect_results(6, "of the first node");
    received.delete();

    // builder reset while triangles are gathered
    start = read_beats_taken;
    send_beats(0, 4);
    while (read_beats_taken < start + 24) begin
      @(negedge core_clk);
    end
    builder_reset("in mid-gather");

    // builder reset in mid-burst on W
    start = write_beats_taken;
    send_beats(0, 4);
    while (write_beats_taken < start + 3) begin
      @(negedge core_clk);
    end
    builder_reset("in mid-burst");

    // the node again after both resets
    send_beats(0, 4);
    expect_results(6, "after the builder resets");
    received.delete();

    // scan shift with an AR presented and reads outstanding, then por_n alone
    start = read_beats_taken;
    send_beats(0, 4);
    while (read_beats_taken == start || m_axi_arvalid !== 1'b1) begin
      @(negedge core_clk);
    end
    scan_shift("with reads outstanding");

    // the node again after the shift
    send_beats(0, 4);
    expect_results(6, "after the scan shift");
    wait_cycles(IDLE_CYCLES);

    if (errors > 0) begin
      finish_failed($sformatf("%0d unknown values or errors", errors));
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
