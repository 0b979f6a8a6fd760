// Builder top-level testbench

module sbvh_builder_tb;

  import sbvh_tb_pkg::*;

  // Edges of a reset counted from E0, the first rising edge that samples a reset pin low. The
  // checks of cmd_ready and res_valid start at E3 and those of the AXI outputs at E4.
  localparam int RESET_PORT_EDGE = 3;
  localparam int RESET_AXI_EDGE = 4;

  // reset kinds
  localparam int RESET_BUILDER = 0;
  localparam int RESET_POWER_ON = 1;
  localparam int RESET_BOTH = 2;

  localparam int BIN_DEPTH = 16;
  localparam int DECISION_LATENCY_MAX = 16;

  // clock
  real  period_ns = 0.9;
  real  half_period = 0.45;
  logic core_clk = 1'b0;

  realtime last_toggle = -1.0;

  // Stop when the time precision rounds the half period to zero, since the clock would not advance.
  always begin
    #(half_period) core_clk = ~core_clk;
    if ($realtime == last_toggle) begin
      $display("BENCH FAIL: time precision too coarse for a %0.3f ns clock, simulate with a 1ns/1ps timescale", period_ns);
      $fatal(1, "time precision");
    end
    last_toggle = $realtime;
  end

  // Count rising edges. The run sequence waits on falling edges instead, because in the simulator a
  // change made by a waiting process just after a rising edge can reach the DUT at that same edge.
  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT inputs, all driven from time 0
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire          cmd_valid;
  logic [127:0] cmd_data;
  wire          res_ready;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_awready;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;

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

  // run settings
  string       test_name = "workload";
  string       case_choice;
  string       case_names [$];
  logic [31:0] seed = 32'd1;
  int lat_min = 40;
  int lat_max = 40;
  int b_lat_min = 0;
  int b_lat_max = 0;
  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int res_ready_percent = 100;
  int r_percent = 100;
  int b_percent = 100;
  int stretch_high_min = 0;
  int stretch_high_max = 0;
  int stretch_low_min = 0;
  int stretch_low_max = 0;
  int cmd_gap_percent = 0;
  int cmd_gap_max = 0;
  int wready_drop_percent = 0;
  int wready_drop_max = 0;
  int ready_after_valid = 0;
  int hold_cycles = 200;
  int error_first = 0;
  int error_choice = -1;
  int idle_limit = 20000;
  longint max_cycles = 4000000;

  // bench control
  logic        active = 1'b0;
  logic        flush = 1'b0;
  logic        draining = 1'b0;
  logic        reset_window = 1'b1;
  longint      reset_edge = 0;
  string       reset_name = "power-on";
  logic        driver_start = 1'b0;
  logic        board_start = 1'b0;
  logic        board_abort = 1'b0;
  logic        wready_force_low = 1'b0;
  logic        arready_force_low = 1'b0;
  logic        awready_force_low = 1'b0;
  int          inject_node = -1;
  logic [3:0]  inject_status = 4'd0;
  logic        r_inject_arm = 1'b0;
  logic [15:0] r_inject_word = '0;
  logic [1:0]  r_inject_resp = RESP_SLVERR;
  int          r_inject_skip = 0;
  logic        inject_late = 1'b0;
  logic        b_inject_arm = 1'b0;
  logic [15:0] b_inject_low = '0;
  logic [15:0] b_inject_high = '0;
  logic [1:0]  b_inject_resp = RESP_SLVERR;
  logic        hold_enable = 1'b0;
  logic [15:0] hold_list_word = '0;
  logic [15:0] hold_word = '0;
  int          pass_number = 0;
  int          lead_first = 0;
  int          lead_count = 0;
  bit          dirty [0:MAX_NODES-1];

  // status from the bench modules
  wire        r_inject_fired;
  wire        b_inject_fired;
  wire        hold_taken;
  longint     hold_taken_cycle;
  wire [15:0] r_word;
  wire        w_taken;
  wire [15:0] w_taken_word;
  longint     w_taken_cycle;
  int         reads_outstanding;
  int         writes_outstanding;
  wire        port_busy;
  longint     last_completion_cycle;
  wire        last_completion_write;
  wire        driver_done;
  wire        driver_valid;
  wire        res_ready_allow;
  int         driver_sent;
  int         driver_current;
  int         driver_last_taken;
  int         result_beats;
  int         decisions;
  int         children;
  wire        pass_done;
  wire        arready_allow;
  wire        awready_allow;
  wire        wready_allow;
  wire        r_allow;
  wire        b_allow;

  // The injected node can be in flight only while at most two children beats wait in the result queue.
  wire inject_window = children <= inject_node && children + 2 >= inject_node;

  // The scheduler holds cmd_valid and res_ready low while por_n is low.
  assign cmd_valid = driver_valid && por_n;
  assign res_ready = res_ready_allow && por_n;

  // ready sources
  ready_source u_arready (
    .clk(core_clk), .active(active), .force_low(arready_force_low), .seed(seed ^ 32'h0000_0011),
    .percent(arready_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(arready_allow)
  );
  ready_source u_awready (
    .clk(core_clk), .active(active), .force_low(awready_force_low), .seed(seed ^ 32'h0000_0223),
    .percent(awready_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(awready_allow)
  );
  ready_source u_wready (
    .clk(core_clk), .active(active), .force_low(wready_force_low), .seed(seed ^ 32'h0000_3435),
    .percent(wready_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(wready_allow)
  );
  ready_source u_res_ready (
    .clk(core_clk), .active(active), .force_low(1'b0), .seed(seed ^ 32'h0004_5647),
    .percent(res_ready_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(res_ready_allow)
  );
  ready_source u_r_allow (
    .clk(core_clk), .active(active), .force_low(1'b0), .seed(seed ^ 32'h0056_7859),
    .percent(r_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(r_allow)
  );
  ready_source u_b_allow (
    .clk(core_clk), .active(active), .force_low(1'b0), .seed(seed ^ 32'h0678_9a6b),
    .percent(b_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(b_allow)
  );

  axi_slave_model u_l2 (
    .clk(core_clk), .active(active), .flush(flush), .seed(seed),
    .lat_min(lat_min), .lat_max(lat_max), .b_lat_min(b_lat_min), .b_lat_max(b_lat_max),
    .arready_allow(arready_allow), .awready_allow(awready_allow), .wready_allow(wready_allow),
    .ready_after_valid(ready_after_valid != 0),
    .r_allow(r_allow), .b_allow(b_allow),
    .inject_window(inject_window),
    .r_inject_arm(r_inject_arm), .r_inject_word(r_inject_word), .r_inject_resp(r_inject_resp),
    .r_inject_skip(r_inject_skip),
    .r_inject_fired(r_inject_fired),
    .b_inject_arm(b_inject_arm), .b_inject_low(b_inject_low), .b_inject_high(b_inject_high),
    .b_inject_resp(b_inject_resp), .b_inject_fired(b_inject_fired),
    .hold_enable(hold_enable), .hold_list_word(hold_list_word), .hold_word(hold_word),
    .hold_cycles(hold_cycles), .hold_taken(hold_taken), .hold_taken_cycle(hold_taken_cycle),
    .r_word(r_word),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid), .m_axi_rdata(m_axi_rdata), .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast), .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(m_axi_rready),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid), .m_axi_bresp(m_axi_bresp), .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready)
  );

  axi_protocol_checker u_axi_check (
    .clk(core_clk), .active(active), .flush(flush), .draining(draining),
    .in_reset(reset_window), .reset_edge(reset_edge),
    .w_taken(w_taken), .w_taken_word(w_taken_word), .w_taken_cycle(w_taken_cycle),
    .reads_outstanding(reads_outstanding), .writes_outstanding(writes_outstanding),
    .port_busy(port_busy), .last_completion_cycle(last_completion_cycle),
    .last_completion_write(last_completion_write),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize), .m_axi_arburst(m_axi_arburst), .m_axi_arlock(m_axi_arlock),
    .m_axi_arcache(m_axi_arcache), .m_axi_arprot(m_axi_arprot), .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(m_axi_arready),
    .m_axi_rlast(m_axi_rlast), .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(m_axi_rready),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize), .m_axi_awburst(m_axi_awburst), .m_axi_awlock(m_axi_awlock),
    .m_axi_awcache(m_axi_awcache), .m_axi_awprot(m_axi_awprot), .m_axi_awqos(m_axi_awqos),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(m_axi_wready),
    .m_axi_bvalid(m_axi_bvalid), .m_axi_bready(m_axi_bready)
  );

  cmd_driver u_cmd (
    .clk(core_clk), .start(driver_start), .seed(seed ^ 32'h0077_0001),
    .gap_percent(cmd_gap_percent), .gap_max(cmd_gap_max), .lead_first(lead_first), .lead_count(lead_count),
    .cmd_ready(cmd_ready && por_n), .cmd_valid(driver_valid), .cmd_data(cmd_data), .done(driver_done), .sent(driver_sent),
    .current(driver_current), .last_taken(driver_last_taken)
  );

  result_scoreboard u_results (
    .clk(core_clk), .active(active), .start(board_start), .abort(board_abort),
    .inject_node(inject_node), .inject_status(inject_status), .inject_late(inject_late),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
    .beats(result_beats), .decisions(decisions), .children(children),
    .pass_done(pass_done)
  );

  // Read the run's plusargs over the defaults of its test.
  task automatic read_settings();
    int value;
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns * 1ns / 2.0;

    case (test_name)
      "workload", "latency", "large": case_choice = test_name;
      "backpressure": begin
        case_choice = "mixed";
        lat_min = 10;
        lat_max = 100;
        arready_percent = 60;
        awready_percent = 50;
        wready_percent = 60;
        res_ready_percent = 50;
        r_percent = 75;
        b_percent = 70;
        b_lat_max = 30;
        cmd_gap_percent = 30;
        cmd_gap_max = 6;
        wready_drop_percent = 25;
        wready_drop_max = 40;
      end
      "stall": begin
        case_choice = "mixed";
        lat_min = 10;
        lat_max = 60;
        stretch_high_min = 50;
        stretch_high_max = 400;
        stretch_low_min = 100;
        stretch_low_max = 700;
        b_lat_max = 10;
        cmd_gap_percent = 20;
        cmd_gap_max = 40;
      end
      "reset", "errors": begin
        case_choice = "mixed";
        lat_min = 20;
        lat_max = 60;
        arready_percent = 80;
        awready_percent = 80;
        wready_percent = 80;
        res_ready_percent = 80;
        r_percent = 90;
        b_percent = 90;
        b_lat_max = 8;
        cmd_gap_percent = 10;
        cmd_gap_max = 3;
      end
      "edges": begin
        case_choice = "edges";
        lat_min = 20;
        lat_max = 60;
        arready_percent = 90;
        wready_percent = 90;
        res_ready_percent = 90;
        b_lat_max = 4;
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    if ($value$plusargs("lat=%d", value)) begin
      lat_min = value;
      lat_max = value;
    end
    void'($value$plusargs("lat_min=%d", lat_min));
    void'($value$plusargs("lat_max=%d", lat_max));
    void'($value$plusargs("b_lat_min=%d", b_lat_min));
    void'($value$plusargs("b_lat_max=%d", b_lat_max));
    void'($value$plusargs("arready_pct=%d", arready_percent));
    void'($value$plusargs("awready_pct=%d", awready_percent));
    void'($value$plusargs("wready_pct=%d", wready_percent));
    void'($value$plusargs("res_ready_pct=%d", res_ready_percent));
    void'($value$plusargs("r_pct=%d", r_percent));
    void'($value$plusargs("b_pct=%d", b_percent));
    void'($value$plusargs("stall_high_min=%d", stretch_high_min));
    void'($value$plusargs("stall_high_max=%d", stretch_high_max));
    void'($value$plusargs("stall_low_min=%d", stretch_low_min));
    void'($value$plusargs("stall_low_max=%d", stretch_low_max));
    void'($value$plusargs("cmd_gap_pct=%d", cmd_gap_percent));
    void'($value$plusargs("cmd_gap_max=%d", cmd_gap_max));
    void'($value$plusargs("ready_after_valid=%d", ready_after_valid));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("error_first=%d", error_first));
    void'($value$plusargs("error_node=%d", error_choice));
    void'($value$plusargs("idle_limit=%d", idle_limit));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("case=%s", case_choice));
    if (lat_min < 1) lat_min = 1;
    if (lat_max < lat_min) lat_max = lat_min;

    // split a list of cases, which the run takes in turn
    start = 0;
    for (int i = 0; i <= case_choice.len(); i++) begin
      if (i == case_choice.len() || case_choice[i] == ",") begin
        case_names.push_back(case_choice.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // Pulse the driver and the scoreboard so that a new pass of the case starts.
  task automatic start_pass(input int node, input logic [3:0] status);
    pass_number++;
    inject_node = node;
    inject_status = status;
    board_abort = 1'b0;
    driver_start = 1'b1;
    board_start = 1'b1;
    @(negedge core_clk);
    driver_start = 1'b0;
    board_start = 1'b0;
    lead_count = 0;
    if (status != 4'd0) $display("cycle %0d: pass %0d starts, node %0d to end with status %0d", cycle, pass_number, node, status);
    else $display("cycle %0d: pass %0d starts", cycle, pass_number);
  endtask

  // Wait for every result beat of the pass and an idle port.
  task automatic finish_pass();
    int idle;
    idle = 0;
    while (idle < 30) begin
      @(negedge core_clk);
      if (pass_done && driver_done && !port_busy) idle++;
      else idle = 0;
    end
    for (int n = 0; n < num_nodes && n < MAX_NODES; n++) dirty[n] = (n == inject_node && inject_status != 4'd0);
    $display("cycle %0d: pass %0d complete, %0d result beats checked", cycle, pass_number, result_beats);
  endtask

  // Check cmd_ready and the drain from the release of a reset until cmd_ready rises.
  task automatic await_ready(input longint released_edge);
    longint expected;
    longint waited;
    waited = 0;
    forever begin
      @(negedge core_clk);
      waited++;
      if (cmd_ready === 1'b1) break;
      if (waited > 100000) begin
        report_error("cmd_ready did not rise within 100000 cycles of the reset");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    end
    // Both rules of the interface count four edges to the first edge that can take a command beat,
    // from the edge that samples the reset high and from the edge of the last R or B beat.
    expected = released_edge + 4;
    if (last_completion_cycle + 4 > expected) expected = last_completion_cycle + 4;
    if (cycle != expected)
      report_error($sformatf("cmd_ready first high at edge %0d, expected %0d (reset sampled high at %0d, last %s beat at %0d)",
                             cycle, expected, released_edge, last_completion_write ? "B" : "R", last_completion_cycle));
    else
      $display("cycle %0d: cmd_ready high %0d cycles after the reset was released", cycle, cycle - released_edge);
    if (port_busy) report_error("cmd_ready high while AXI transactions are outstanding");
    if (!cmd_valid) report_error("bench did not present the first command beat at cmd_ready");
    reset_window = 1'b0;
    draining = 1'b0;
  endtask

  // Apply a reset when one beat of the case's command list meets cmd_ready. The beats go out back to
  // back meanwhile, so that with rst_n alone E0, E1 and E2 can each take one.
  task automatic reset_on_command(input int kind, input int index, input int low_cycles, input string reason);
    int gap_setting;
    bit found;
    gap_setting = cmd_gap_percent;
    cmd_gap_percent = 0;
    found = 0;
    while (!found && !pass_done) begin
      @(negedge core_clk);
      if (cmd_valid && cmd_ready && driver_current == index) found = 1;
    end
    if (!found) report_error($sformatf("command beat %0d never met cmd_ready", index));
    pulse_reset(kind, low_cycles, reason, -1, -1);
    cmd_gap_percent = gap_setting;
  endtask

  // Wait until an AR (or an AW) burst is first presented and its ready is low, so that the next
  // rising edge does not take it.
  task automatic await_new_address(input bit write, output bit found);
    logic held;
    held = write ? m_axi_awvalid && !m_axi_awready : m_axi_arvalid && !m_axi_arready;
    found = 0;
    while (!found && !pass_done) begin
      @(negedge core_clk);
      if (write) begin
        if (m_axi_awvalid && !held && !m_axi_awready) found = 1;
        held = m_axi_awvalid && !m_axi_awready;
      end else begin
        if (m_axi_arvalid && !held && !m_axi_arready) found = 1;
        held = m_axi_arvalid && !m_axi_arready;
      end
    end
  endtask

  // A reset discards a descriptor of which E2 or an earlier edge took only the first beats. The pass
  // after it starts with the rest of that descriptor, which the builder must accept and drop.
  function automatic void choose_lead();
    int last;
    last = driver_last_taken;
    lead_count = 0;
    if (driver_done || last < 0 || last + 1 >= num_cmd || !(beat_type(cmd_beats[last]) inside {4'd2, 4'd3, 4'd4})) return;
    lead_first = last + 1;
    while (lead_first + lead_count < num_cmd && beat_type(cmd_beats[lead_first + lead_count]) != 4'd5
           && beat_type(cmd_beats[lead_first + lead_count]) != 4'd2)
      lead_count++;
    if (lead_first + lead_count < num_cmd && beat_type(cmd_beats[lead_first + lead_count]) == 4'd5) lead_count++;
    $display("cycle %0d: descriptor cut at command beat %0d, the next pass starts with beats %0d to %0d",
             cycle, last, lead_first, lead_first + lead_count - 1);
  endfunction

  // Assert a reset for a number of cycles, release it, restart the case and check the drain. The
  // driver keeps presenting its beats until the restart, so the builder can take some at E0 to E2.
  task automatic pulse_reset(input int kind, input int low_cycles, input string reason,
                             input int next_node, input int next_kind);
    longint release_edge;
    case (kind)
      RESET_POWER_ON: reset_name = "power-on";
      RESET_BOTH: reset_name = "power-on and builder";
      default: reset_name = "builder";
    endcase
    $display("cycle %0d: %s reset %s, E0 at edge %0d", cycle, reset_name, reason, cycle);
    reset_edge = cycle;
    reset_window = 1'b1;
    draining = 1'b1;
    r_inject_arm = 1'b0;
    b_inject_arm = 1'b0;
    if (kind != RESET_BUILDER) begin
      por_n = 1'b0;
      flush = 1'b1;
    end
    if (kind != RESET_POWER_ON) rst_n = 1'b0;

    // Result beats up to E2 still belong to the pass, and the next pass starts after both E2
    // and the release.
    for (int step = 1; step <= low_cycles || step <= RESET_PORT_EDGE; step++) begin
      @(negedge core_clk);
      if (step == RESET_PORT_EDGE) begin
        board_abort = 1'b1;
        choose_lead();
      end
      if (step == low_cycles) begin
        rst_n = 1'b1;
        por_n = 1'b1;
        flush = 1'b0;
        release_edge = cycle;
      end
    end
    if (next_kind >= 0) begin
      arm_error(next_node, next_kind);
      start_pass(next_node, error_status(next_kind));
    end else begin
      start_pass(-1, 4'd0);
    end
    await_ready(release_edge);
  endtask

  // Choose the node for an error of the given kind, or -1 when the case has none.
  // A second-pass read error falls back to a binning read error on a case
  // without a large node. The fallback is a second call, not recursion,
  // because split C++ output of the simulator cannot build a recursive function.
  function automatic int error_node(input int kind);
    int chosen;
    chosen = error_node_of(kind);
    if (kind == 1 && chosen < 0) chosen = error_node_of(0);
    return chosen;
  endfunction

  function automatic int error_node_of(input int kind);
    int found;
    int skip;
    if (error_choice >= 0 && error_choice < num_nodes) return error_choice;
    skip = (kind == 3) ? 1 : 0;
    found = 0;
    for (int n = 0; n < num_nodes; n++) begin
      if (kind == 1 && !(expected_status(n) == ST_OK && nodes[n].ref_count > 24'd512)) continue;
      if (kind == 0 && !(expected_status(n) <= ST_NO_SPLIT && nodes[n].ref_count > 0)) continue;
      if (kind >= 2 && expected_status(n) != ST_OK) continue;
      if (n + 1 == num_nodes && found > 0) continue;
      if (found == skip) return n;
      found++;
    end
    return -1;
  endfunction

  function automatic logic [3:0] error_status(input int kind);
    return (kind < 2) ? ST_READ_ERROR : ST_WRITE_ERROR;
  endfunction

  // Allow undefined writes into the child lists of a node that an error ends. Either list may take
  // up to every reference, because the data of the failed beat can move references between sides.
  function automatic void allow_node_writes(input int node);
    int low;
    low = int'(word_of(nodes[node].left_addr));
    for (int j = 0; j < int'(nodes[node].ref_count) && low + j < MEM_WORDS; j++) may_write[low + j] = 1;
    low = int'(word_of(nodes[node].right_addr));
    for (int j = 0; j < int'(nodes[node].ref_count) && low + j < MEM_WORDS; j++) may_write[low + j] = 1;
  endfunction

  // Arm one error response on a node's traffic. Kind 0 is SLVERR on a reference-list beat of the
  // binning pass and kind 1 DECERR on one of the second pass of a large node. Kinds 2 and 3 are
  // SLVERR and DECERR on a child-list B.
  task automatic arm_error(input int node, input int kind);
    logic [127:0] children_beat;
    int left_count;
    children_beat = res_beats[node * BEATS_PER_NODE + 1];
    left_count = int'(children_beat[87:64]);
    allow_node_writes(node);
    inject_late = kind >= 2 || (kind == 1 && nodes[node].ref_count > 24'd512);
    if (kind < 2) begin
      r_inject_word = word_of(nodes[node].ref_addr) + 16'(int'(nodes[node].ref_count) / 2);
      r_inject_resp = (kind == 0) ? RESP_SLVERR : RESP_DECERR;
      r_inject_skip = (kind == 1 && nodes[node].ref_count > 24'd512) ? 1 : 0;
      r_inject_arm = 1'b1;
    end else begin
      if (left_count > 0) begin
        b_inject_low = word_of(nodes[node].left_addr);
        b_inject_high = word_of(nodes[node].left_addr) + 16'(left_count);
      end else begin
        b_inject_low = word_of(nodes[node].right_addr);
        b_inject_high = word_of(nodes[node].right_addr) + 16'(int'(children_beat[63:40]));
      end
      b_inject_resp = (kind == 2) ? RESP_SLVERR : RESP_DECERR;
      b_inject_arm = 1'b1;
    end
  endtask

  // Compare memory with the expected child lists.
  int last_index [0:MEM_WORDS-1];

  task automatic check_memory();
    int wrong;
    int missing;
    int stray;
    bit skip;
    wrong = 0;
    missing = 0;
    stray = 0;
    for (int i = 0; i < MEM_WORDS; i++) last_index[i] = -1;
    for (int i = 0; i < num_wr; i++) if (wr_addr[i] < 32'(MEM_WORDS)) last_index[wr_addr[i]] = i;
    for (int i = 0; i < MEM_WORDS; i++) begin
      if (last_index[i] >= 0) begin
        skip = 0;
        for (int n = 0; n < num_nodes && n < MAX_NODES; n++) if (dirty[n] && in_child_lists(n, 16'(i))) skip = 1;
        if (skip) continue;
        if (!written[i]) begin
          missing++;
          if (missing <= 5) report_error($sformatf("child-list word %h never written, expected %h", i, wr_data[last_index[i]]));
        end else if (memory[i] !== wr_data[last_index[i]]) begin
          wrong++;
          if (wrong <= 5) report_error($sformatf("child-list word %h differs\n  expected %h\n  got      %h", i, wr_data[last_index[i]], memory[i]));
        end
      end else if (written[i] && !may_write[i]) begin
        stray++;
        if (stray <= 10) $display("  word %h written outside the child lists", i);
      end
    end
    if (stray > 0) report_error($sformatf("%0d words written outside the child lists", stray));
    $display("memory: %0d child-list words compared, %0d wrong, %0d missing", num_wr, wrong, missing);
  endtask

  // throughput figures of the workload
  int     bin_node = -1;
  int     part_node = -1;
  longint bin_first_read = -1;
  longint bin_decision = -1;
  longint part_first_write = -1;
  longint part_last_write = -1;
  int     part_beats = 0;

  // partition rates of the object-split and the spatial-split node above 512 references
  int     large_node [0:1] = '{-1, -1};
  longint large_first_write [0:1] = '{-1, -1};
  longint large_last_write [0:1] = '{-1, -1};
  int     large_write_beats [0:1] = '{0, 0};
  int     large_list_beats [0:1] = '{0, 0};
  int     large_gather_beats [0:1] = '{0, 0};

  // decision latency
  int     latency_max = -1;
  int     latency_nodes = 0;
  longint latency_edge = -1;
  int     latency_node = -1;

  // triangle gathers issued in the pass, for the mid-gather reset
  int     gathers = 0;

  // progress
  longint last_progress = 0;
  logic [31:0] drop_state = 32'd5;
  int     wready_hold = 0;
  int     address_hold = 0;
  logic   res_held = 1'b0;

  always @(posedge core_clk) begin
    int     latency;
    longint reset_step;
    logic   axi_quiet;

    reset_step = cycle - reset_edge;
    axi_quiet = reset_window && reset_step >= RESET_AXI_EDGE;

    // watchdogs
    if ((cmd_valid && cmd_ready) || (res_valid && res_ready) || (m_axi_arvalid && m_axi_arready)
        || (m_axi_rvalid && m_axi_rready) || (m_axi_awvalid && m_axi_awready)
        || (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready) || !active || reset_window)
      last_progress = cycle;
    if (cycle - last_progress > longint'(idle_limit)) begin
      report_error($sformatf("watchdog: no transfer on any port for %0d cycles (pass %0d, %0d of %0d result beats, %0d of %0d command beats, %0d reads and %0d writes outstanding, cmd_valid %0d cmd_ready %0d res_valid %0d res_ready %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d)",
                             idle_limit, pass_number, result_beats, num_res, driver_sent, num_cmd, reads_outstanding, writes_outstanding,
                             cmd_valid, cmd_ready, res_valid, res_ready, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
    if (cycle > max_cycles) begin
      report_error($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end

    // Ports in reset. cmd_ready and res_valid are low after E2 until cmd_ready rises again, and
    // while por_n is low the AXI valids and the R and B readies are low after E3.
    if (reset_window && reset_step >= RESET_PORT_EDGE) begin
      if (cmd_ready !== 1'b0)
        report_error($sformatf("cmd_ready %b at E%0d of the %s reset (E0 at edge %0d), must be low after E2 (cmd_valid %b)",
                               cmd_ready, reset_step, reset_name, reset_edge, cmd_valid));
      if (res_valid !== 1'b0)
        report_error($sformatf("res_valid %b at E%0d of the %s reset (E0 at edge %0d), must be low after E2 (res_ready %b)",
                               res_valid, reset_step, reset_name, reset_edge, res_ready));
    end
    if (axi_quiet && !por_n
        && {m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready} !== 5'b0)
      report_error($sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b at E%0d of the %s reset (E0 at edge %0d), must be low after E3 while por_n is low",
                             m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready, reset_step,
                             reset_name, reset_edge));

    // port rules outside the AXI channels
    if (active && !flush) begin
      if ($isunknown(cmd_ready)) report_error("cmd_ready unknown after reset");
      if (res_valid && !res_held && res_data[127:124] == RES_CHILDREN && !draining
          && (writes_outstanding > 0 || m_axi_awvalid || m_axi_wvalid))
        report_error("children beat sent before the last write response of the node");
    end
    res_held = res_valid && !res_ready;

    // AR and AW readies held low across a reset
    if (address_hold > 0) begin
      address_hold--;
      if (address_hold == 0) begin
        arready_force_low <= 1'b0;
        awready_force_low <= 1'b0;
      end
    end

    // W drops in mid-burst
    if (wready_hold > 0) begin
      wready_hold--;
      if (wready_hold == 0) wready_force_low <= 1'b0;
    end else if (wready_drop_percent > 0 && m_axi_wvalid && m_axi_wready && !m_axi_wlast) begin
      drop_state = random_step(drop_state);
      if (random_below(drop_state, wready_drop_percent)) begin
        wready_hold = random_pick(random_step(drop_state), 1, wready_drop_max);
        wready_force_low <= 1'b1;
      end
    end

    // reads of the case's lists and triangles
    if (board_start) gathers = 0;
    if (active && !flush && m_axi_arvalid && m_axi_arready) begin
      bit listed;
      listed = 0;
      for (int n = 0; n < num_nodes && n < MAX_NODES; n++) if (in_ref_list(n, word_of(m_axi_araddr))) listed = 1;
      if (!listed) gathers++;
      for (int b = 0; b <= int'(m_axi_arlen) && b < 16; b++)
        if (!may_read[word_of(m_axi_araddr) + 16'(b)])
          report_error($sformatf("AR at %h, beat %0d reads word %h, which holds no reference or triangle of the case",
                                 m_axi_araddr, b, word_of(m_axi_araddr) + 16'(b)));

      // A node of up to 512 references is read in its binning pass alone, so its child lists
      // may overlap its reference list.
      if (!axi_quiet && decisions == children + 1 && children < num_nodes && children < MAX_NODES
          && nodes[children].ref_count <= 24'd512)
        report_error($sformatf("AR at %h in the partition pass of node %0d, which has only %0d references",
                               m_axi_araddr, children, nodes[children].ref_count));
    end

    // first read and decision of the binning-rate node
    if (bin_node >= 0 && bin_first_read < 0 && m_axi_rvalid && m_axi_rready && children >= bin_node
        && in_ref_list(bin_node, r_word))
      bin_first_read = cycle;
    if (bin_node >= 0 && bin_decision < 0 && bin_first_read >= 0 && res_valid
        && res_data[127:124] == RES_DECISION && decisions == bin_node)
      bin_decision = cycle;

    // W beats of the partition-rate node
    if (part_node >= 0 && w_taken && children == part_node && in_child_lists(part_node, w_taken_word)) begin
      if (part_first_write < 0) part_first_write = w_taken_cycle;
      part_last_write = w_taken_cycle;
      part_beats++;
    end

    // W beats and second-pass R beats of the large nodes
    for (int k = 0; k < 2; k++) begin
      if (large_node[k] < 0) continue;
      if (w_taken && children == large_node[k] && in_child_lists(large_node[k], w_taken_word)) begin
        if (large_first_write[k] < 0) large_first_write[k] = w_taken_cycle;
        large_last_write[k] = w_taken_cycle;
        large_write_beats[k]++;
      end
      if (m_axi_rvalid && m_axi_rready && !axi_quiet && decisions == large_node[k] + 1 && children == large_node[k]) begin
        if (in_ref_list(large_node[k], r_word)) large_list_beats[k]++;
        else large_gather_beats[k]++;
      end
    end

    // decision latency of the node whose last triangle was held
    if (hold_taken) begin
      latency_edge = hold_taken_cycle;
      latency_node = decisions;
    end
    if (latency_edge >= 0 && res_valid && res_data[127:124] == RES_DECISION && decisions == latency_node) begin
      latency = int'(cycle - latency_edge) - BIN_DEPTH;
      $display("cycle %0d: node %0d decision latency %0d cycles (last triangle beat at edge %0d, decision valid at edge %0d)",
               cycle, latency_node, latency, latency_edge, cycle);
      if (latency > DECISION_LATENCY_MAX)
        report_error($sformatf("node %0d decision latency %0d cycles, more than %0d", latency_node, latency, DECISION_LATENCY_MAX));
      if (latency > latency_max) latency_max = latency;
      latency_nodes++;
      latency_edge = -1;
    end
  end

  // held triangle of the node in flight
  always @(posedge core_clk) begin
    int          node;
    logic [39:0] triangle_address;
    node = decisions;
    if (test_name == "latency" && active && node < num_nodes && expected_status(node) <= ST_NO_SPLIT
        && nodes[node].ref_count > 0) begin
      hold_list_word <= word_of(nodes[node].ref_addr) + 16'(int'(nodes[node].ref_count) - 1);
      triangle_address = nodes[node].vtx_base + 40'd36 * 40'(memory[word_of(nodes[node].ref_addr) + 16'(int'(nodes[node].ref_count) - 1)][31:0]);
      hold_word <= word_of(triangle_address);
      hold_enable <= latency_edge < 0;
    end else begin
      hold_enable <= 1'b0;
    end
  end

  // Print the throughput figures of the workload.
  task automatic report_figures();
    logic [127:0] children_beat;
    int child_refs;
    real rate;
    if (bin_node >= 0) begin
      if (bin_first_read < 0 || bin_decision <= bin_first_read) begin
        report_error($sformatf("binning rate of node %0d not measured", bin_node));
      end else begin
        rate = 100.0 * 3.0 * real'(nodes[bin_node].ref_count) / real'(bin_decision - bin_first_read);
        $display("node %0d: %0d references, first R beat at %0d, decision at %0d", bin_node,
                 nodes[bin_node].ref_count, bin_first_read, bin_decision);
        $display("FIGURE bin_rate_pct %0.1f", rate);
      end
    end
    if (part_node >= 0) begin
      children_beat = res_beats[part_node * BEATS_PER_NODE + 1];
      child_refs = int'(children_beat[87:64]) + int'(children_beat[63:40]);
      if (part_first_write < 0) begin
        report_error($sformatf("partition rate of node %0d not measured", part_node));
      end else begin
        rate = 100.0 * real'(child_refs) / real'(part_last_write - part_first_write + 1);
        $display("node %0d: %0d child references, %0d W beats from %0d to %0d", part_node, child_refs,
                 part_beats, part_first_write, part_last_write);
        $display("FIGURE part_rate_pct %0.1f", rate);
      end
    end
  endtask

  // Find the first object-split and the first spatial-split node above 512 references.
  task automatic choose_large_nodes();
    logic [127:0] decision_beat;
    for (int n = 0; n < num_nodes && n < MAX_NODES; n++) begin
      decision_beat = res_beats[n * BEATS_PER_NODE];
      if (expected_status(n) != ST_OK || nodes[n].ref_count <= 24'd512) continue;
      if (large_node[int'(decision_beat[90])] < 0) large_node[int'(decision_beat[90])] = n;
    end
    if (large_node[0] < 0) report_error("case has no object-split node above 512 references");
    if (large_node[1] < 0) report_error("case has no spatial-split node above 512 references");
  endtask

  // Print the partition rates of the large nodes. The bound figure compares the children with the
  // R beats of the second pass, which arrive at most one per cycle.
  task automatic report_large_figures();
    logic [127:0] children_beat;
    int child_refs [0:1];
    int read_beats;
    real rate [0:1];
    real bound;
    string kind [0:1] = '{"object", "spatial"};
    for (int k = 0; k < 2; k++) begin
      if (large_node[k] < 0) return;
      children_beat = res_beats[large_node[k] * BEATS_PER_NODE + 1];
      child_refs[k] = int'(children_beat[87:64]) + int'(children_beat[63:40]);
      read_beats = large_list_beats[k] + large_gather_beats[k];
      if (large_first_write[k] < 0) begin
        report_error($sformatf("partition rate of node %0d not measured", large_node[k]));
        return;
      end
      rate[k] = 100.0 * real'(child_refs[k]) / real'(large_last_write[k] - large_first_write[k] + 1);
      $display("node %0d, %s split, %0d references: %0d child references, %0d W beats, W window %0d cycles (%0d to %0d), %0d R beats in the second pass (%0d list, %0d gather)",
               large_node[k], kind[k], nodes[large_node[k]].ref_count, child_refs[k],
               large_write_beats[k], large_last_write[k] - large_first_write[k] + 1, large_first_write[k],
               large_last_write[k], read_beats, large_list_beats[k], large_gather_beats[k]);

      // The second pass reads the whole list again and gathers triangles only for straddlers.
      if (large_list_beats[k] != int'(nodes[large_node[k]].ref_count))
        report_error($sformatf("node %0d: %0d reference-list beats in the second pass, expected %0d",
                               large_node[k], large_list_beats[k], nodes[large_node[k]].ref_count));
      if (k == 0 && large_gather_beats[k] != 0)
        report_error($sformatf("node %0d: %0d triangle beats gathered in the second pass of an object split",
                               large_node[k], large_gather_beats[k]));
    end
    bound = 100.0 * real'(child_refs[1]) / real'(large_list_beats[1] + large_gather_beats[1]);
    if (bound > 100.0) bound = 100.0;
    $display("FIGURE part_rate_large_pct %0.1f", rate[0]);
    $display("FIGURE part_rate_large_spatial_pct %0.1f", rate[1]);
    $display("FIGURE part_rate_large_bound_pct %0.1f", bound);
  endtask

  task automatic finish_run();
    check_memory();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  endtask

  // run sequence
  initial begin
    int node;
    int skip;
    bit fired;
    int ready_setting;
    longint power_on_release;

    for (int n = 0; n < MAX_NODES; n++) dirty[n] = 0;
    read_settings();
    drop_state = seed ^ 32'h00c0_ffee;
    $display("test %s, case %s, seed %0d, clock %0.3f ns", test_name, case_choice, seed, period_ns);
    if (lat_min == lat_max) $display("L2 read latency %0d cycles", lat_min);
    else $display("L2 read latency %0d to %0d cycles", lat_min, lat_max);
    if (ready_after_valid != 0) $display("L2 raises arready, awready and wready only after it has seen the valid");
    load_case(case_names[0]);
    if (error_count > 0) finish_run();
    if (test_name == "workload") begin
      if (counts[3] != 32'hffff_ffff) bin_node = int'(counts[3]);
      if (counts[4] != 32'hffff_ffff) part_node = int'(counts[4]);
    end
    if (test_name == "large") choose_large_nodes();

    // power-on reset, both resets low from time 0
    repeat (10) @(negedge core_clk);
    active = 1'b1;
    draining = 1'b1;
    rst_n = 1'b1;
    por_n = 1'b1;
    power_on_release = cycle;
    node = (test_name == "errors") ? error_node(error_first) : -1;
    if (node >= 0) begin
      arm_error(node, error_first);
      start_pass(node, error_status(error_first));
    end else begin
      start_pass(-1, 4'd0);
    end
    await_ready(power_on_release);

    case (test_name)
      "reset": begin
        node = error_node(0);

        // Beat 0 of the case is its configuration, and each descriptor takes four beats from
        // beat 1 on. A reset on a command beat is followed by one that waits for the first
        // node's results, which a node started by a discarded beat would displace.

        // builder reset on a middle beat of the second descriptor, whose last beat E2 takes
        reset_on_command(RESET_BUILDER, 6, 3, "on a middle beat of a descriptor");

        // builder reset on a children beat, with res_ready high from E0 to E3
        ready_setting = res_ready_percent;
        res_ready_percent = 100;
        fired = 0;
        while (!fired && !pass_done) begin
          @(negedge core_clk);
          if (res_valid && res_ready && res_data[127:124] == RES_CHILDREN) fired = 1;
        end
        if (!fired) report_error("no children beat met res_ready");
        pulse_reset(RESET_BUILDER, 4, "on a children beat", -1, -1);
        res_ready_percent = ready_setting;

        // builder reset on the last beat of the first descriptor
        reset_on_command(RESET_BUILDER, 4, 4, "on the last beat of a descriptor");

        // builder reset in mid-burst, with W held off across it
        fired = 0;
        while (!fired && !pass_done) begin
          @(negedge core_clk);
          if (m_axi_wvalid && m_axi_wready && !m_axi_wlast && writes_outstanding > 0) fired = 1;
        end
        if (!fired) $display("NOTE: no multi-beat write burst seen, reset applied after the pass");
        wready_force_low = 1'b1;
        wready_hold = 12;
        pulse_reset(RESET_BUILDER, 6, "in mid-burst", -1, -1);

        // builder reset as short as the interface allows, two edges low, on the first beat of the
        // first descriptor
        reset_on_command(RESET_BUILDER, 1, 2, "for two edges");

        // builder reset as an AW burst is first presented, with awready low across the reset
        await_new_address(1'b1, fired);
        if (!fired) report_error("no new AW burst seen");
        awready_force_low = 1'b1;
        address_hold = 8;
        pulse_reset(RESET_BUILDER, 4, "as an AW burst is first presented", -1, -1);

        // builder reset while triangle gathers are outstanding
        fired = 0;
        while (!fired && !pass_done) begin
          @(negedge core_clk);
          if (gathers >= 3 && reads_outstanding > 0) fired = 1;
        end
        if (!fired) $display("NOTE: no gathers outstanding, reset applied after the pass");
        pulse_reset(RESET_BUILDER, 5, "in mid-gather", node, (node >= 0) ? 0 : -1);

        // builder reset just after a node ended by a read error
        if (node >= 0) begin
          fired = 0;
          while (!fired && !pass_done) begin
            @(negedge core_clk);
            if (children > node) fired = 1;
          end
          if (!fired) report_error($sformatf("node %0d did not end with its read error", node));
          if (!r_inject_fired) report_error($sformatf("read error for node %0d never injected", node));
          pulse_reset(RESET_BUILDER, 4, "after the error-ended node", -1, -1);
        end

        // builder reset as an AR burst is first presented, with arready low across the reset
        await_new_address(1'b0, fired);
        if (!fired) report_error("no new AR burst seen");
        arready_force_low = 1'b1;
        address_hold = 8;
        pulse_reset(RESET_BUILDER, 4, "as an AR burst is first presented", -1, -1);

        // both resets together with the first node started and the second descriptor half sent
        reset_on_command(RESET_BOTH, 7, 6, "on a middle beat of a descriptor");

        // power-on reset with traffic in flight
        fired = 0;
        while (!fired && !pass_done) begin
          @(negedge core_clk);
          if (decisions > 0 && (reads_outstanding >= 2 || writes_outstanding >= 1)) fired = 1;
        end
        pulse_reset(RESET_POWER_ON, 8, "in mid-traffic", -1, -1);
        finish_pass();
      end

      "errors": begin
        for (int kind = error_first; kind < 4; kind++) begin
          node = error_node(kind);
          if (kind > error_first) begin
            r_inject_arm = 1'b0;
            b_inject_arm = 1'b0;
            @(negedge core_clk);
            if (node >= 0) begin
              arm_error(node, kind);
              start_pass(node, error_status(kind));
            end
          end
          if (node < 0) begin
            $display("NOTE: case has no node for error kind %0d", kind);
            continue;
          end
          finish_pass();
          if (kind < 2 && !r_inject_fired) report_error($sformatf("read error for node %0d never injected", node));
          if (kind >= 2 && !b_inject_fired) report_error($sformatf("write error for node %0d never injected", node));
        end
      end

      default: begin
        finish_pass();

        // take each further case of the list after a power-on reset
        for (int c = 1; c < case_names.size(); c++) begin
          check_memory();
          load_case(case_names[c]);
          pulse_reset(RESET_POWER_ON, 8, {"before case ", case_names[c]}, -1, -1);
          finish_pass();
        end
      end
    endcase

    if (test_name == "workload") report_figures();
    if (test_name == "large") report_large_figures();
    if (test_name == "latency") begin
      if (latency_nodes == 0) report_error("no node gave a decision latency");
      else $display("FIGURE decision_latency_cycles %0d", latency_max);
    end
    finish_run();
  end

endmodule
