diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 22:01:16.835976667 +0000
+++ b/tb/README.rst	2026-12-23 22:44:19.003367149 +0000
@@ -42,10 +42,16 @@
                                       also takes ``+ready_after_valid=1``.
 ``+test=stall``            mixed      Every ready, R and B held low for stretches of 100 to 700
                                       cycles.
-``+test=reset``            mixed      Builder reset in mid-burst (with W held off across it), in
-                                      mid-gather and just after a node ended by a read error,
-                                      then a power-on reset in mid-traffic. The case is sent
-                                      again after each reset and the last pass must match.
+``+test=reset``            mixed      Builder resets on a middle beat of a descriptor, on a
+                                      children beat with ``res_ready`` high, on the last beat
+                                      of a descriptor, in mid-burst (with W held off across
+                                      it), for two edges only, as an AW and as an AR are first
+                                      presented (with that ready low across the reset), in
+                                      mid-gather and just after a node ended by a read error.
+                                      Then both resets together on a middle beat of a
+                                      descriptor, and a power-on reset in mid-traffic. The
+                                      case is sent again after each reset and the last pass
+                                      must match.
 ``+test=errors``           mixed      One clean pass, then one pass each with SLVERR and DECERR
                                       on a reference-list beat and on a child-list B.
 ``+test=edges``            edges      The case of edge conditions, light back-pressure.
@@ -71,16 +77,79 @@
   and before its children beat, because such a node is read in its binning
   pass alone,
 * no children beat while a write of the node is outstanding,
-* after each reset, ``cmd_ready`` and ``res_valid`` low and no new AR or AW
-  until ``cmd_ready`` rises, drain beats with ``wstrb`` 0, and ``cmd_ready``
-  first high four edges after the edge that samples the reset high, or
-  after the last R or B beat of the drain, whichever is later,
+* the ports in every reset, by the edges of the interface specification
+  (see Resets below),
 * no unknown value on a valid, a ready or a valid payload once reset has
   acted (in a four-state simulator).
 
 A watchdog ends a run after 20,000 cycles without a transfer on any port,
 or after 4,000,000 cycles in all.
 
+Resets
+------
+
+Every reset that a run applies, including the one from time 0, is checked
+by its edges. E0 is the first rising edge of ``core_clk`` with ``scan_en``
+low that samples a reset pin low, and E1, E2 and E3 follow it. From E0 until ``cmd_ready``
+rises again the bench checks the following:
+
+* result beats taken at E0, E1 and E2 against the expected beats of their
+  node,
+* ``cmd_ready`` and ``res_valid`` low from E3 on, so no command or result
+  beat is taken at E3 or later,
+* no AR or AW burst first presented after E3, while a burst first presented
+  after E0, E1 or E2 is held until it is accepted and is completed,
+* ``wstrb`` 0 on every W beat first presented after E3,
+* while ``por_n`` is low, the AR, AW and W valids and the R and B readies low
+  from E4 on,
+* ``cmd_ready`` first high four edges after the edge that samples the reset
+  high, or after the last R or B beat of the drain, whichever is later, and
+  no AXI transaction outstanding then.
+
+The command driver keeps presenting its beats through a builder reset, so
+the builder can take beats at E0, E1 and E2. The reset discards them, and
+the next pass restarts the case at its first beat, so any result of a beat
+taken before the restart shows up as a result beat that the case does not
+expect. A reset on a command beat is therefore followed by one that waits
+for the first results of the next pass. When the beats taken by E2 end in
+the middle of a descriptor, the next pass starts with the rest of that
+descriptor. Because these beats do not follow a type 2 beat after the
+reset, the builder must accept and drop them.
+
+While ``por_n`` is low the bench holds ``cmd_valid`` and ``res_ready`` low,
+and the L2 model is in reset, as the interface asks of the neighbours. A
+builder reset is held low for at least two clock periods, the shortest that
+the interface allows.
+
+Four-state reset check
+----------------------
+
+``reset_check_tb`` is a short simulation in four states that
+``tools/reset_sim.sh`` runs on the RTL with the ``latency`` case. Every
+register starts unknown, and both resets are low from time 0, so E0 is the
+first rising edge. While a reset acts, ``cmd_ready`` and ``res_valid`` must
+be known and low from E3 on, and the AR, AW and W valids and the R and B
+readies known and low from E4 on while ``por_n`` is low. Every other
+control output must be known from E4 on, except ``m_axi_wlast``, which is
+checked with the W payload while ``por_n`` is low. Payloads are checked
+while their valid is high.
+
+The check then runs one node, applies a builder reset in mid-gather and one
+in mid-burst, and runs the node again. Last, with an AR presented and reads
+outstanding, it shifts for 40 cycles at 10 ns with ``scan_en`` high and
+``scan_in`` random. ``scan_en`` then falls with ``por_n`` low, the ports are
+checked as at power-up, and the node runs once more. From the rise of
+``scan_en`` until ``por_n`` rises, the L2 port is idle and ``res_ready`` is
+low. The outputs are checked again only from E3 of that reset, as at
+power-up, because the interface leaves them undefined until the reset
+clears them. The check passes when its last line is ``RESET CHECK PASS``.
+
+Note that the RTL has no scan chains, because they are stitched in the
+layout. In RTL the shift only clocks the logic through the clock gates that
+``scan_en`` opens, so the state that it leaves is what that logic did with
+its inputs idle, not the arbitrary state that a shift leaves in the
+netlist.
+
 Plusargs
 --------
 
diff -ruN a/tb/axi_protocol_checker.sv b/tb/axi_protocol_checker.sv
--- a/tb/axi_protocol_checker.sv	2026-12-23 22:01:16.836119564 +0000
+++ b/tb/axi_protocol_checker.sv	2026-12-23 22:38:33.991175120 +0000
@@ -5,7 +5,8 @@
   input  logic         active,
   input  logic         flush,
   input  logic         draining,
-  input  logic         quiet,
+  input  logic         in_reset,
+  input  longint       reset_edge,
 
   output logic         w_taken,
   output logic [15:0]  w_taken_word,
@@ -132,6 +133,13 @@
     logic ar_new;
     logic aw_new;
     logic w_new;
+    logic quiet;
+    longint reset_step;
+
+    // From E3 of a reset until cmd_ready rises no burst starts and new W beats carry no strobe,
+    // so a burst or beat is first seen breaking these rules at E4.
+    reset_step = cycle - reset_edge;
+    quiet = in_reset && reset_step >= 4;
 
     w_taken <= 1'b0;
     if (flush || !active) begin
@@ -176,12 +184,12 @@
       // new transactions
       if (ar_new) begin
         check_address("AR", ar_now);
-        if (quiet) report_error($sformatf("AR at %h started while cmd_ready is low after a reset", ar_now.addr));
+        if (quiet) report_error($sformatf("AR at %h first presented after E%0d of a reset, before cmd_ready rose", ar_now.addr, reset_step - 1));
         ar_pending = 1'b1;
       end
       if (aw_new) begin
         check_address("AW", aw_now);
-        if (quiet) report_error($sformatf("AW at %h started while cmd_ready is low after a reset", aw_now.addr));
+        if (quiet) report_error($sformatf("AW at %h first presented after E%0d of a reset, before cmd_ready rose", aw_now.addr, reset_step - 1));
         aw_presented.push_back('{word: word_of(aw_now.addr), len: aw_now.len});
         w_beats_owed = w_beats_owed + int'(aw_now.len) + 1;
         aw_pending = 1'b1;
@@ -190,7 +198,7 @@
       // write strobes
       if (w_new) begin
         if (quiet && m_axi_wstrb != '0)
-          report_error($sformatf("W beat with wstrb %h during the drain after a reset, must be 0", m_axi_wstrb));
+          report_error($sformatf("W beat with wstrb %h first presented after E%0d of a reset, must be 0", m_axi_wstrb, reset_step - 1));
         else if (draining && !quiet && m_axi_wstrb != '0 && m_axi_wstrb != '1)
           report_error($sformatf("W beat with partial wstrb %h", m_axi_wstrb));
         else if (!draining && m_axi_wstrb != '1)
diff -ruN a/tb/cmd_driver.sv b/tb/cmd_driver.sv
--- a/tb/cmd_driver.sv	2026-12-23 22:01:16.837189307 +0000
+++ b/tb/cmd_driver.sv	2026-12-23 22:27:15.023430456 +0000
@@ -3,15 +3,18 @@
 module cmd_driver (
   input  logic         clk,
   input  logic         start,
-  input  logic         abort,
   input  logic [31:0]  seed,
   input  int           gap_percent,
   input  int           gap_max,
+  input  int           lead_first,
+  input  int           lead_count,
   input  logic         cmd_ready,
   output logic         cmd_valid,
   output logic [127:0] cmd_data,
   output logic         done,
-  output int           sent
+  output int           sent,
+  output int           current,
+  output int           last_taken
 );
 
   import sbvh_tb_pkg::*;
@@ -20,6 +23,9 @@
   logic        seeded = 1'b0;
   logic        running = 1'b0;
   int          next_beat = 0;
+  int          lead_beat = 0;
+  int          lead_left = 0;
+  int          presented = 0;
   int          gap = 0;
 
   initial begin
@@ -27,6 +33,8 @@
     cmd_data = '0;
     done = 1'b0;
     sent = 0;
+    current = -1;
+    last_taken = -1;
   end
 
   always @(posedge clk) begin
@@ -35,26 +43,35 @@
       seeded = 1'b1;
     end
 
-    if (abort) begin
-      running = 1'b0;
-      cmd_valid <= 1'b0;
-      done <= 1'b0;
-    end else if (start) begin
+    if (start) begin
       // first beat goes out at once, so it meets the first cycle of cmd_ready
       running = 1'b1;
       next_beat = 0;
+      lead_beat = lead_first;
+      lead_left = lead_count;
       sent <= 0;
       done <= 1'b0;
       gap = 0;
       cmd_valid <= 1'b0;
-      if (num_cmd > 0) begin
+      last_taken <= -1;
+      if (lead_left > 0) begin
+        cmd_valid <= 1'b1;
+        cmd_data <= cmd_beats[lead_beat];
+        current <= -1;
+        presented = lead_beat;
+        lead_beat = lead_beat + 1;
+        lead_left = lead_left - 1;
+      end else if (num_cmd > 0) begin
         cmd_valid <= 1'b1;
         cmd_data <= cmd_beats[0];
+        current <= 0;
+        presented = 0;
         next_beat = 1;
       end
     end else if (running) begin
       if (cmd_valid && cmd_ready) begin
         sent <= sent + 1;
+        last_taken <= presented;
         cmd_valid <= 1'b0;
         state = random_step(state);
         gap = random_below(state, gap_percent) ? random_pick(random_step(state), 1, gap_max) : 0;
@@ -66,9 +83,18 @@
       if (running && (!cmd_valid || cmd_ready)) begin
         if (gap > 0) begin
           gap = gap - 1;
+        end else if (lead_left > 0) begin
+          cmd_valid <= 1'b1;
+          cmd_data <= cmd_beats[lead_beat];
+          current <= -1;
+          presented = lead_beat;
+          lead_beat = lead_beat + 1;
+          lead_left = lead_left - 1;
         end else if (next_beat < num_cmd) begin
           cmd_valid <= 1'b1;
           cmd_data <= cmd_beats[next_beat];
+          current <= next_beat;
+          presented = next_beat;
           next_beat = next_beat + 1;
         end
       end
diff -ruN a/tb/reset_check_tb.sv b/tb/reset_check_tb.sv
--- a/tb/reset_check_tb.sv	2026-12-23 22:01:16.837802745 +0000
+++ b/tb/reset_check_tb.sv	2026-12-23 22:41:08.274160885 +0000
@@ -9,15 +9,19 @@
   localparam int IDLE_CYCLES   = 300;
   localparam int NODE_TIMEOUT  = 20000;
   localparam int MAX_ERRORS    = 10;
+  localparam int SHIFT_CYCLES  = 40;
 
-  // Outputs are first checked this many rising edges after the first reset edge: two synchronizer
-  // stages, the unit reset flop, the unit registers and the port registers behind them.
-  localparam int RESET_ACT_EDGES = 6;
+  // Edges of a reset counted from E0, the first rising edge that samples a reset pin low.
+  // cmd_ready and res_valid are low from E3 on, and the AXI valids and readies from E4 on
+  // while por_n is low.
+  localparam int PORT_EDGE = 3;
+  localparam int AXI_EDGE  = 4;
+
+  // clock, 0.9 ns, or 10 ns in scan shift
+  logic    core_clk = 1'b0;
+  realtime half_period = 0.45;
 
-  // clock, 0.9 ns
-  logic core_clk = 1'b0;
-
-  always #0.45 core_clk = ~core_clk;
+  always #(half_period) core_clk = ~core_clk;
 
   longint cycle = 0;
 
@@ -137,6 +141,9 @@
 
   // Unknown-value check, from the moment the first reset has acted
   logic   checking = 1'b0;
+  logic   in_reset = 1'b1;
+  longint reset_edge = 0;
+  string  reset_name = "power-on";
   int     errors = 0;
   int     unknown_cycles [string];
   longint first_unknown [string];
@@ -155,6 +162,29 @@
     end
   endfunction
 
+  function automatic void report_port(string name, logic value, int first_edge);
+    errors++;
+    if (errors <= MAX_ERRORS) begin
+      $error("RESET CHECK FAIL: %s is %b at E%0d of the %s reset (cycle %0d), must be known and low from E%0d",
+             name, value, cycle - reset_edge, reset_name, cycle, first_edge);
+    end
+  endfunction
+
+  // Check the ports in reset until cmd_ready rises again
+  always @(posedge core_clk) begin
+    if (in_reset && cycle >= reset_edge + PORT_EDGE) begin
+      if (cmd_ready !== 1'b0) report_port("cmd_ready", cmd_ready, PORT_EDGE);
+      if (res_valid !== 1'b0) report_port("res_valid", res_valid, PORT_EDGE);
+    end
+    if (in_reset && por_n === 1'b0 && cycle >= reset_edge + AXI_EDGE) begin
+      if (m_axi_arvalid !== 1'b0) report_port("m_axi_arvalid", m_axi_arvalid, AXI_EDGE);
+      if (m_axi_awvalid !== 1'b0) report_port("m_axi_awvalid", m_axi_awvalid, AXI_EDGE);
+      if (m_axi_wvalid !== 1'b0) report_port("m_axi_wvalid", m_axi_wvalid, AXI_EDGE);
+      if (m_axi_rready !== 1'b0) report_port("m_axi_rready", m_axi_rready, AXI_EDGE);
+      if (m_axi_bready !== 1'b0) report_port("m_axi_bready", m_axi_bready, AXI_EDGE);
+    end
+  end
+
   always @(posedge core_clk) begin
     if (checking) begin
       if ($isunknown(cmd_ready)) report_unknown("cmd_ready");
@@ -162,11 +192,13 @@
       if ($isunknown(m_axi_arvalid)) report_unknown("m_axi_arvalid");
       if ($isunknown(m_axi_awvalid)) report_unknown("m_axi_awvalid");
       if ($isunknown(m_axi_wvalid)) report_unknown("m_axi_wvalid");
-      if ($isunknown(m_axi_wlast)) report_unknown("m_axi_wlast");
       if ($isunknown(m_axi_rready)) report_unknown("m_axi_rready");
       if ($isunknown(m_axi_bready)) report_unknown("m_axi_bready");
       if ($isunknown(scan_out)) report_unknown("scan_out");
 
+      // The interface bounds wlast only as part of a W beat, so it is left free while por_n is low.
+      if (por_n === 1'b1 && $isunknown(m_axi_wlast)) report_unknown("m_axi_wlast");
+
       // payloads while their valid is high
       if (res_valid === 1'b1 && $isunknown(res_data)) report_unknown("res_data");
       if (m_axi_arvalid === 1'b1) begin
@@ -184,6 +216,7 @@
         end
       end
       if (m_axi_wvalid === 1'b1) begin
+        if (por_n !== 1'b1 && $isunknown(m_axi_wlast)) report_unknown("m_axi_wlast");
         if ($isunknown(m_axi_wstrb)) begin
           report_unknown("m_axi_wstrb");
         end else begin
@@ -197,7 +230,8 @@
     end
   end
 
-  // L2 model: fixed latencies, readies from the run sequence, never reset
+  // L2 model: fixed latencies, readies from the run sequence. It is held idle during a scan shift
+  // and in reset while por_n is low, as the interface asks of the crossbar port.
   typedef struct {
     int     word;
     int     length;
@@ -212,6 +246,7 @@
   int     read_beats_taken = 0;
   int     write_beats_taken = 0;
   logic   axi_ready = 1'b0;
+  logic   axi_hold = 1'b0;
 
   function automatic logic [255:0] read_word(int word);
     if (word < 0 || word >= MEMORY_WORDS) begin
@@ -224,6 +259,14 @@
   always @(posedge core_clk) begin
     burst_t burst;
 
+    if (por_n !== 1'b1) begin
+      read_queue.delete();
+      write_queue.delete();
+      response_queue.delete();
+      read_beat = 0;
+      write_beat = 0;
+    end
+
     if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
       burst.word   = int'(m_axi_araddr >> 5);
       burst.length = int'(m_axi_arlen) + 1;
@@ -277,11 +320,11 @@
 
   // Drive the L2 side between rising edges
   always @(negedge core_clk) begin
-    m_axi_arready <= axi_ready;
-    m_axi_awready <= axi_ready;
-    m_axi_wready  <= axi_ready;
+    m_axi_arready <= axi_ready && !axi_hold && por_n;
+    m_axi_awready <= axi_ready && !axi_hold && por_n;
+    m_axi_wready  <= axi_ready && !axi_hold && por_n;
 
-    if (read_queue.size() > 0 && read_queue[0].due <= cycle) begin
+    if (!axi_hold && por_n && read_queue.size() > 0 && read_queue[0].due <= cycle) begin
       m_axi_rvalid <= 1'b1;
       m_axi_rdata  <= read_word(read_queue[0].word + read_beat);
       m_axi_rlast  <= (read_beat == read_queue[0].length - 1);
@@ -291,7 +334,7 @@
       m_axi_rlast  <= 1'b0;
     end
 
-    m_axi_bvalid <= (response_queue.size() > 0 && response_queue[0] <= cycle);
+    m_axi_bvalid <= !axi_hold && por_n && response_queue.size() > 0 && response_queue[0] <= cycle;
   end
 
   // Result beats as they are taken
@@ -366,14 +409,58 @@
     $display("reset check: %0d result beats %s match the case", count, what);
   endtask
 
+  // Wait for cmd_ready after a reset, which ends the checks of the ports in reset
+  task automatic end_reset(string what);
+    wait_command_ready($sformatf("after the %s reset %s", reset_name, what));
+    in_reset = 1'b0;
+    $display("reset check: cmd_ready high at cycle %0d after the %s reset %s", cycle, reset_name, what);
+  endtask
+
   // Pulse the builder reset and wait for cmd_ready
   task automatic builder_reset(string where);
-    $display("reset check: builder reset %s at cycle %0d", where, cycle);
+    $display("reset check: builder reset %s, E0 at cycle %0d", where, cycle);
+    reset_name = "builder";
+    reset_edge = cycle;
+    in_reset = 1'b1;
     rst_n <= 1'b0;
     wait_cycles(RESET_CYCLES);
     rst_n <= 1'b1;
-    wait_command_ready($sformatf("after the builder reset %s", where));
-    $display("reset check: cmd_ready high at cycle %0d after the builder reset %s", cycle, where);
+    end_reset(where);
+    received.delete();
+  endtask
+
+  // Shift for a few dozen cycles at 10 ns, then hold por_n low from the edge that follows the
+  // shift. The RTL has no scan chains, because they are stitched in the layout, so in RTL the
+  // shift only clocks the logic through the clock gates that scan_en opens. The outputs are
+  // undefined from the rise of scan_en until por_n clears them, so the neighbours ignore them.
+  task automatic scan_shift(string where);
+    $display("reset check: scan shift of %0d cycles %s at cycle %0d", SHIFT_CYCLES, where, cycle);
+    checking = 1'b0;
+    axi_hold <= 1'b1;
+    res_ready <= 1'b0;
+    scan_en <= 1'b1;
+    half_period = 5.0;
+    for (int i = 0; i < SHIFT_CYCLES; i++) begin
+      scan_in <= 16'($urandom);
+      @(negedge core_clk);
+    end
+    $display("reset check: after the shift cmd_ready %b res_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
+             cmd_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready);
+    half_period = 0.45;
+    scan_en <= 1'b0;
+    scan_in <= '0;
+    reset_name = "power-on";
+    reset_edge = cycle;
+    in_reset = 1'b1;
+    por_n <= 1'b0;
+    $display("reset check: por_n low after the shift, E0 at cycle %0d", cycle);
+    wait_cycles(AXI_EDGE);
+    checking = 1'b1;
+    wait_cycles(RESET_CYCLES - AXI_EDGE);
+    por_n <= 1'b1;
+    axi_hold <= 1'b0;
+    res_ready <= 1'b1;
+    end_reset("after the scan shift");
     received.delete();
   endtask
 
@@ -390,19 +477,20 @@
     end
     $display("reset check: case %s, first node of %0d references", case_dir, command_beats[3][63:40]);
 
-    // power-on and builder reset together, from an all-unknown start
-    wait_cycles(RESET_ACT_EDGES);
+    // power-on and builder reset together from an all-unknown start, E0 at the first rising edge
+    wait_cycles(AXI_EDGE);
     checking = 1'b1;
-    $display("reset check: checking outputs from cycle %0d, with both resets low", cycle);
-    wait_cycles(RESET_CYCLES - RESET_ACT_EDGES);
+    $display("reset check: checking every output from cycle %0d, with both resets low", cycle);
+    wait_cycles(RESET_CYCLES - AXI_EDGE);
     rst_n <= 1'b1;
     por_n <= 1'b1;
     $display("reset check: resets released at cycle %0d", cycle);
+    end_reset("from power-up");
     wait_cycles(IDLE_CYCLES);
     if (cmd_ready !== 1'b1) begin
       finish_failed("cmd_ready low after the idle stretch");
     end
-    $display("reset check: %0d idle cycles after reset, %0d unknown values so far", IDLE_CYCLES, errors);
+    $display("reset check: %0d idle cycles after reset, %0d unknown values or errors so far", IDLE_CYCLES, errors);
 
     // one node, undisturbed
     axi_ready <= 1'b1;
@@ -430,6 +518,19 @@
     // the node again after both resets
     send_beats(0, 4);
     expect_results(6, "after the builder resets");
+    received.delete();
+
+    // scan shift with an AR presented and reads outstanding, then por_n alone
+    start = read_beats_taken;
+    send_beats(0, 4);
+    while (read_beats_taken == start || m_axi_arvalid !== 1'b1) begin
+      @(negedge core_clk);
+    end
+    scan_shift("with reads outstanding");
+
+    // the node again after the shift
+    send_beats(0, 4);
+    expect_results(6, "after the scan shift");
     wait_cycles(IDLE_CYCLES);
 
     if (errors > 0) begin
diff -ruN a/tb/sbvh_builder_tb.sv b/tb/sbvh_builder_tb.sv
--- a/tb/sbvh_builder_tb.sv	2026-12-23 22:01:16.838474472 +0000
+++ b/tb/sbvh_builder_tb.sv	2026-12-23 22:43:42.590122795 +0000
@@ -4,7 +4,16 @@
 
   import sbvh_tb_pkg::*;
 
-  localparam int RESET_GRACE = 4;
+  // Edges of a reset counted from E0, the first rising edge that samples a reset pin low. The
+  // checks of cmd_ready and res_valid start at E3 and those of the AXI outputs at E4.
+  localparam int RESET_PORT_EDGE = 3;
+  localparam int RESET_AXI_EDGE = 4;
+
+  // reset kinds
+  localparam int RESET_BUILDER = 0;
+  localparam int RESET_POWER_ON = 1;
+  localparam int RESET_BOTH = 2;
+
   localparam int BIN_DEPTH = 16;
   localparam int DECISION_LATENCY_MAX = 16;
 
@@ -34,9 +43,9 @@
   logic         por_n = 1'b0;
   logic         scan_en = 1'b0;
   logic [15:0]  scan_in = '0;
-  logic         cmd_valid;
+  wire          cmd_valid;
   logic [127:0] cmd_data;
-  logic         res_ready;
+  wire          res_ready;
   logic         m_axi_arready;
   logic [3:0]   m_axi_rid;
   logic [255:0] m_axi_rdata;
@@ -167,12 +176,15 @@
   logic        active = 1'b0;
   logic        flush = 1'b0;
   logic        draining = 1'b0;
-  logic        quiet = 1'b0;
+  logic        reset_window = 1'b1;
+  longint      reset_edge = 0;
+  string       reset_name = "power-on";
   logic        driver_start = 1'b0;
-  logic        driver_abort = 1'b0;
   logic        board_start = 1'b0;
   logic        board_abort = 1'b0;
   logic        wready_force_low = 1'b0;
+  logic        arready_force_low = 1'b0;
+  logic        awready_force_low = 1'b0;
   int          inject_node = -1;
   logic [3:0]  inject_status = 4'd0;
   logic        r_inject_arm = 1'b0;
@@ -188,6 +200,8 @@
   logic [15:0] hold_list_word = '0;
   logic [15:0] hold_word = '0;
   int          pass_number = 0;
+  int          lead_first = 0;
+  int          lead_count = 0;
   bit          dirty [0:MAX_NODES-1];
 
   // status from the bench modules
@@ -205,7 +219,11 @@
   longint     last_completion_cycle;
   wire        last_completion_write;
   wire        driver_done;
+  wire        driver_valid;
+  wire        res_ready_allow;
   int         driver_sent;
+  int         driver_current;
+  int         driver_last_taken;
   int         result_beats;
   int         decisions;
   int         children;
@@ -219,14 +237,18 @@
   // The injected node can be in flight only while at most two children beats wait in the result queue.
   wire inject_window = children <= inject_node && children + 2 >= inject_node;
 
+  // The scheduler holds cmd_valid and res_ready low while por_n is low.
+  assign cmd_valid = driver_valid && por_n;
+  assign res_ready = res_ready_allow && por_n;
+
   // ready sources
   ready_source u_arready (
-    .clk(core_clk), .active(active), .force_low(1'b0), .seed(seed ^ 32'h0000_0011),
+    .clk(core_clk), .active(active), .force_low(arready_force_low), .seed(seed ^ 32'h0000_0011),
     .percent(arready_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
     .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(arready_allow)
   );
   ready_source u_awready (
-    .clk(core_clk), .active(active), .force_low(1'b0), .seed(seed ^ 32'h0000_0223),
+    .clk(core_clk), .active(active), .force_low(awready_force_low), .seed(seed ^ 32'h0000_0223),
     .percent(awready_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
     .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(awready_allow)
   );
@@ -238,7 +260,7 @@
   ready_source u_res_ready (
     .clk(core_clk), .active(active), .force_low(1'b0), .seed(seed ^ 32'h0004_5647),
     .percent(res_ready_percent), .high_min(stretch_high_min), .high_max(stretch_high_max),
-    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(res_ready)
+    .low_min(stretch_low_min), .low_max(stretch_low_max), .ready(res_ready_allow)
   );
   ready_source u_r_allow (
     .clk(core_clk), .active(active), .force_low(1'b0), .seed(seed ^ 32'h0056_7859),
@@ -279,7 +301,8 @@
   );
 
   axi_protocol_checker u_axi_check (
-    .clk(core_clk), .active(active), .flush(flush), .draining(draining), .quiet(quiet),
+    .clk(core_clk), .active(active), .flush(flush), .draining(draining),
+    .in_reset(reset_window), .reset_edge(reset_edge),
     .w_taken(w_taken), .w_taken_word(w_taken_word), .w_taken_cycle(w_taken_cycle),
     .reads_outstanding(reads_outstanding), .writes_outstanding(writes_outstanding),
     .port_busy(port_busy), .last_completion_cycle(last_completion_cycle),
@@ -299,9 +322,10 @@
   );
 
   cmd_driver u_cmd (
-    .clk(core_clk), .start(driver_start), .abort(driver_abort), .seed(seed ^ 32'h0077_0001),
-    .gap_percent(cmd_gap_percent), .gap_max(cmd_gap_max), .cmd_ready(cmd_ready),
-    .cmd_valid(cmd_valid), .cmd_data(cmd_data), .done(driver_done), .sent(driver_sent)
+    .clk(core_clk), .start(driver_start), .seed(seed ^ 32'h0077_0001),
+    .gap_percent(cmd_gap_percent), .gap_max(cmd_gap_max), .lead_first(lead_first), .lead_count(lead_count),
+    .cmd_ready(cmd_ready && por_n), .cmd_valid(driver_valid), .cmd_data(cmd_data), .done(driver_done), .sent(driver_sent),
+    .current(driver_current), .last_taken(driver_last_taken)
   );
 
   result_scoreboard u_results (
@@ -423,13 +447,13 @@
     pass_number++;
     inject_node = node;
     inject_status = status;
-    driver_abort = 1'b0;
     board_abort = 1'b0;
     driver_start = 1'b1;
     board_start = 1'b1;
     @(negedge core_clk);
     driver_start = 1'b0;
     board_start = 1'b0;
+    lead_count = 0;
     if (status != 4'd0) $display("cycle %0d: pass %0d starts, node %0d to end with status %0d", cycle, pass_number, node, status);
     else $display("cycle %0d: pass %0d starts", cycle, pass_number);
   endtask
@@ -458,7 +482,8 @@
       if (cmd_ready === 1'b1) break;
       if (waited > 100000) begin
         report_error("cmd_ready did not rise within 100000 cycles of the reset");
-        return;
+        $display("BENCH FAIL");
+        $fatal(1, "watchdog");
       end
     end
     // Both rules of the interface count four edges to the first edge that can take a command beat,
@@ -472,35 +497,98 @@
       $display("cycle %0d: cmd_ready high %0d cycles after the reset was released", cycle, cycle - released_edge);
     if (port_busy) report_error("cmd_ready high while AXI transactions are outstanding");
     if (!cmd_valid) report_error("bench did not present the first command beat at cmd_ready");
-    quiet = 1'b0;
+    reset_window = 1'b0;
     draining = 1'b0;
   endtask
 
-  // Assert a reset for a number of cycles, release it, restart the case and check the drain.
-  task automatic pulse_reset(input bit power_on, input int low_cycles, input string reason,
+  // Apply a reset when one beat of the case's command list meets cmd_ready. The beats go out back to
+  // back meanwhile, so that with rst_n alone E0, E1 and E2 can each take one.
+  task automatic reset_on_command(input int kind, input int index, input int low_cycles, input string reason);
+    int gap_setting;
+    bit found;
+    gap_setting = cmd_gap_percent;
+    cmd_gap_percent = 0;
+    found = 0;
+    while (!found && !pass_done) begin
+      @(negedge core_clk);
+      if (cmd_valid && cmd_ready && driver_current == index) found = 1;
+    end
+    if (!found) report_error($sformatf("command beat %0d never met cmd_ready", index));
+    pulse_reset(kind, low_cycles, reason, -1, -1);
+    cmd_gap_percent = gap_setting;
+  endtask
+
+  // Wait until an AR (or an AW) burst is first presented and its ready is low, so that the next
+  // rising edge does not take it.
+  task automatic await_new_address(input bit write, output bit found);
+    logic held;
+    held = write ? m_axi_awvalid && !m_axi_awready : m_axi_arvalid && !m_axi_arready;
+    found = 0;
+    while (!found && !pass_done) begin
+      @(negedge core_clk);
+      if (write) begin
+        if (m_axi_awvalid && !held && !m_axi_awready) found = 1;
+        held = m_axi_awvalid && !m_axi_awready;
+      end else begin
+        if (m_axi_arvalid && !held && !m_axi_arready) found = 1;
+        held = m_axi_arvalid && !m_axi_arready;
+      end
+    end
+  endtask
+
+  // A reset discards a descriptor of which E2 or an earlier edge took only the first beats. The pass
+  // after it starts with the rest of that descriptor, which the builder must accept and drop.
+  function automatic void choose_lead();
+    int last;
+    last = driver_last_taken;
+    lead_count = 0;
+    if (driver_done || last < 0 || last + 1 >= num_cmd || !(beat_type(cmd_beats[last]) inside {4'd2, 4'd3, 4'd4})) return;
+    lead_first = last + 1;
+    while (lead_first + lead_count < num_cmd && beat_type(cmd_beats[lead_first + lead_count]) != 4'd5
+           && beat_type(cmd_beats[lead_first + lead_count]) != 4'd2)
+      lead_count++;
+    if (lead_first + lead_count < num_cmd && beat_type(cmd_beats[lead_first + lead_count]) == 4'd5) lead_count++;
+    $display("cycle %0d: descriptor cut at command beat %0d, the next pass starts with beats %0d to %0d",
+             cycle, last, lead_first, lead_first + lead_count - 1);
+  endfunction
+
+  // Assert a reset for a number of cycles, release it, restart the case and check the drain. The
+  // driver keeps presenting its beats until the restart, so the builder can take some at E0 to E2.
+  task automatic pulse_reset(input int kind, input int low_cycles, input string reason,
                              input int next_node, input int next_kind);
     longint release_edge;
-    string  kind;
-    kind = power_on ? "power-on" : "builder";
-    $display("cycle %0d: %s reset %s", cycle, kind, reason);
-    driver_abort = 1'b1;
-    board_abort = 1'b1;
+    case (kind)
+      RESET_POWER_ON: reset_name = "power-on";
+      RESET_BOTH: reset_name = "power-on and builder";
+      default: reset_name = "builder";
+    endcase
+    $display("cycle %0d: %s reset %s, E0 at edge %0d", cycle, reset_name, reason, cycle);
+    reset_edge = cycle;
+    reset_window = 1'b1;
     draining = 1'b1;
     r_inject_arm = 1'b0;
     b_inject_arm = 1'b0;
-    if (power_on) begin
+    if (kind != RESET_BUILDER) begin
       por_n = 1'b0;
       flush = 1'b1;
-    end else begin
-      rst_n = 1'b0;
     end
-    repeat (RESET_GRACE) @(negedge core_clk);
-    quiet = 1'b1;
-    repeat (low_cycles - RESET_GRACE) @(negedge core_clk);
-    rst_n = 1'b1;
-    por_n = 1'b1;
-    flush = 1'b0;
-    release_edge = cycle;
+    if (kind != RESET_POWER_ON) rst_n = 1'b0;
+
+    // Result beats up to E2 still belong to the pass, and the next pass starts after both E2
+    // and the release.
+    for (int step = 1; step <= low_cycles || step <= RESET_PORT_EDGE; step++) begin
+      @(negedge core_clk);
+      if (step == RESET_PORT_EDGE) begin
+        board_abort = 1'b1;
+        choose_lead();
+      end
+      if (step == low_cycles) begin
+        rst_n = 1'b1;
+        por_n = 1'b1;
+        flush = 1'b0;
+        release_edge = cycle;
+      end
+    end
     if (next_kind >= 0) begin
       arm_error(next_node, next_kind);
       start_pass(next_node, error_status(next_kind));
@@ -644,15 +732,21 @@
   longint last_progress = 0;
   logic [31:0] drop_state = 32'd5;
   int     wready_hold = 0;
+  int     address_hold = 0;
   logic   res_held = 1'b0;
 
   always @(posedge core_clk) begin
-    int latency;
+    int     latency;
+    longint reset_step;
+    logic   axi_quiet;
+
+    reset_step = cycle - reset_edge;
+    axi_quiet = reset_window && reset_step >= RESET_AXI_EDGE;
 
     // watchdogs
     if ((cmd_valid && cmd_ready) || (res_valid && res_ready) || (m_axi_arvalid && m_axi_arready)
         || (m_axi_rvalid && m_axi_rready) || (m_axi_awvalid && m_axi_awready)
-        || (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready) || !active || quiet)
+        || (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready) || !active || reset_window)
       last_progress = cycle;
     if (cycle - last_progress > longint'(idle_limit)) begin
       report_error($sformatf("watchdog: no transfer on any port for %0d cycles (pass %0d, %0d of %0d result beats, %0d of %0d command beats, %0d reads and %0d writes outstanding, cmd_valid %0d cmd_ready %0d res_valid %0d res_ready %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d)",
@@ -667,17 +761,40 @@
       $fatal(1, "watchdog");
     end
 
+    // Ports in reset. cmd_ready and res_valid are low after E2 until cmd_ready rises again, and
+    // while por_n is low the AXI valids and the R and B readies are low after E3.
+    if (reset_window && reset_step >= RESET_PORT_EDGE) begin
+      if (cmd_ready !== 1'b0)
+        report_error($sformatf("cmd_ready %b at E%0d of the %s reset (E0 at edge %0d), must be low after E2 (cmd_valid %b)",
+                               cmd_ready, reset_step, reset_name, reset_edge, cmd_valid));
+      if (res_valid !== 1'b0)
+        report_error($sformatf("res_valid %b at E%0d of the %s reset (E0 at edge %0d), must be low after E2 (res_ready %b)",
+                               res_valid, reset_step, reset_name, reset_edge, res_ready));
+    end
+    if (axi_quiet && !por_n
+        && {m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready} !== 5'b0)
+      report_error($sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b at E%0d of the %s reset (E0 at edge %0d), must be low after E3 while por_n is low",
+                             m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready, reset_step,
+                             reset_name, reset_edge));
+
     // port rules outside the AXI channels
     if (active && !flush) begin
       if ($isunknown(cmd_ready)) report_error("cmd_ready unknown after reset");
-      if (quiet && cmd_ready) report_error("cmd_ready high while the builder is in reset or draining");
-      if (quiet && res_valid) report_error("res_valid high while the builder is in reset or draining");
       if (res_valid && !res_held && res_data[127:124] == RES_CHILDREN && !draining
           && (writes_outstanding > 0 || m_axi_awvalid || m_axi_wvalid))
         report_error("children beat sent before the last write response of the node");
     end
     res_held = res_valid && !res_ready;
 
+    // AR and AW readies held low across a reset
+    if (address_hold > 0) begin
+      address_hold--;
+      if (address_hold == 0) begin
+        arready_force_low <= 1'b0;
+        awready_force_low <= 1'b0;
+      end
+    end
+
     // W drops in mid-burst
     if (wready_hold > 0) begin
       wready_hold--;
@@ -704,7 +821,7 @@
 
       // A node of up to 512 references is read in its binning pass alone, so its child lists
       // may overlap its reference list.
-      if (!quiet && decisions == children + 1 && children < num_nodes && children < MAX_NODES
+      if (!axi_quiet && decisions == children + 1 && children < num_nodes && children < MAX_NODES
           && nodes[children].ref_count <= 24'd512)
         report_error($sformatf("AR at %h in the partition pass of node %0d, which has only %0d references",
                                m_axi_araddr, children, nodes[children].ref_count));
@@ -733,7 +850,7 @@
         large_last_write[k] = w_taken_cycle;
         large_write_beats[k]++;
       end
-      if (m_axi_rvalid && m_axi_rready && !quiet && decisions == large_node[k] + 1 && children == large_node[k]) begin
+      if (m_axi_rvalid && m_axi_rready && !axi_quiet && decisions == large_node[k] + 1 && children == large_node[k]) begin
         if (in_ref_list(large_node[k], r_word)) large_list_beats[k]++;
         else large_gather_beats[k]++;
       end
@@ -868,6 +985,7 @@
     int node;
     int skip;
     bit fired;
+    int ready_setting;
     longint power_on_release;
 
     for (int n = 0; n < MAX_NODES; n++) dirty[n] = 0;
@@ -888,7 +1006,6 @@
     // power-on reset, both resets low from time 0
     repeat (10) @(negedge core_clk);
     active = 1'b1;
-    quiet = 1'b1;
     draining = 1'b1;
     rst_n = 1'b1;
     por_n = 1'b1;
@@ -906,6 +1023,28 @@
       "reset": begin
         node = error_node(0);
 
+        // Beat 0 of the case is its configuration, and each descriptor takes four beats from
+        // beat 1 on. A reset on a command beat is followed by one that waits for the first
+        // node's results, which a node started by a discarded beat would displace.
+
+        // builder reset on a middle beat of the second descriptor, whose last beat E2 takes
+        reset_on_command(RESET_BUILDER, 6, 3, "on a middle beat of a descriptor");
+
+        // builder reset on a children beat, with res_ready high from E0 to E3
+        ready_setting = res_ready_percent;
+        res_ready_percent = 100;
+        fired = 0;
+        while (!fired && !pass_done) begin
+          @(negedge core_clk);
+          if (res_valid && res_ready && res_data[127:124] == RES_CHILDREN) fired = 1;
+        end
+        if (!fired) report_error("no children beat met res_ready");
+        pulse_reset(RESET_BUILDER, 4, "on a children beat", -1, -1);
+        res_ready_percent = ready_setting;
+
+        // builder reset on the last beat of the first descriptor
+        reset_on_command(RESET_BUILDER, 4, 4, "on the last beat of a descriptor");
+
         // builder reset in mid-burst, with W held off across it
         fired = 0;
         while (!fired && !pass_done) begin
@@ -915,7 +1054,18 @@
         if (!fired) $display("NOTE: no multi-beat write burst seen, reset applied after the pass");
         wready_force_low = 1'b1;
         wready_hold = 12;
-        pulse_reset(0, 6, "in mid-burst", -1, -1);
+        pulse_reset(RESET_BUILDER, 6, "in mid-burst", -1, -1);
+
+        // builder reset as short as the interface allows, two edges low, on the first beat of the
+        // first descriptor
+        reset_on_command(RESET_BUILDER, 1, 2, "for two edges");
+
+        // builder reset as an AW burst is first presented, with awready low across the reset
+        await_new_address(1'b1, fired);
+        if (!fired) report_error("no new AW burst seen");
+        awready_force_low = 1'b1;
+        address_hold = 8;
+        pulse_reset(RESET_BUILDER, 4, "as an AW burst is first presented", -1, -1);
 
         // builder reset while triangle gathers are outstanding
         fired = 0;
@@ -924,7 +1074,7 @@
           if (gathers >= 3 && reads_outstanding > 0) fired = 1;
         end
         if (!fired) $display("NOTE: no gathers outstanding, reset applied after the pass");
-        pulse_reset(0, 5, "in mid-gather", node, (node >= 0) ? 0 : -1);
+        pulse_reset(RESET_BUILDER, 5, "in mid-gather", node, (node >= 0) ? 0 : -1);
 
         // builder reset just after a node ended by a read error
         if (node >= 0) begin
@@ -935,16 +1085,26 @@
           end
           if (!fired) report_error($sformatf("node %0d did not end with its read error", node));
           if (!r_inject_fired) report_error($sformatf("read error for node %0d never injected", node));
-          pulse_reset(0, 4, "after the error-ended node", -1, -1);
+          pulse_reset(RESET_BUILDER, 4, "after the error-ended node", -1, -1);
         end
 
+        // builder reset as an AR burst is first presented, with arready low across the reset
+        await_new_address(1'b0, fired);
+        if (!fired) report_error("no new AR burst seen");
+        arready_force_low = 1'b1;
+        address_hold = 8;
+        pulse_reset(RESET_BUILDER, 4, "as an AR burst is first presented", -1, -1);
+
+        // both resets together with the first node started and the second descriptor half sent
+        reset_on_command(RESET_BOTH, 7, 6, "on a middle beat of a descriptor");
+
         // power-on reset with traffic in flight
         fired = 0;
         while (!fired && !pass_done) begin
           @(negedge core_clk);
-          if (reads_outstanding >= 2 || writes_outstanding >= 1) fired = 1;
+          if (decisions > 0 && (reads_outstanding >= 2 || writes_outstanding >= 1)) fired = 1;
         end
-        pulse_reset(1, 8, "in mid-traffic", -1, -1);
+        pulse_reset(RESET_POWER_ON, 8, "in mid-traffic", -1, -1);
         finish_pass();
       end
 
@@ -977,7 +1137,7 @@
         for (int c = 1; c < case_names.size(); c++) begin
           check_memory();
           load_case(case_names[c]);
-          pulse_reset(1, 8, {"before case ", case_names[c]}, -1, -1);
+          pulse_reset(RESET_POWER_ON, 8, {"before case ", case_names[c]}, -1, -1);
           finish_pass();
         end
       end
