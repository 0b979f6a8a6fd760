diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -89,10 +89,10 @@
       "+test=stall",
       "+test=reset",
       "+test=errors",
-      "+test=edges",
-      "+test=edges +case=sweep",
-      "+test=edges +case=counts",
-      "+test=edges +case=budget,store"
+      "+test=edges +case=edges,sweep",
+      "+test=edges +case=counts,degenerate",
+      "+test=edges +case=budget,store",
+      "+test=reset_state"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,6 +58,20 @@
 ``+test=edges``            budget,    The duplicate budget case, then, after a power-on reset,
 with                       store      nodes that fill the plane dispatcher's triangle store while
 ``+case=budget,store``                queued planes still need an entry, light back-pressure.
+``+test=edges`` with       counts,    The 16-bit count case, then the degenerate geometry case
+``+case=counts,``          degenerate (zero-area triangles, single points, nodes of zero extent).
+``degenerate``
+``+test=reset_state``      reset\_    ``reset_config`` from power-on with no configuration sent.
+                           config,    Then ``abandon``, whose node 1 writes its left list over its
+                           abandon    reference list: a builder reset abandons it once after its
+                                      last write response, with its children beat held back, and
+                                      once in mid-burst. Until ``cmd_ready`` rises only that
+                                      node's child lists may take a write with a strobe set. The
+                                      bench then restores the reference list from the case image
+                                      and the case is sent again, and must match. Last,
+                                      ``reset_config`` again after a builder reset, with no
+                                      configuration sent, so its results must be those of every
+                                      field at its reset value.
 ========================== ========== ==========================================================
 
 Every run checks the following:
@@ -100,8 +114,12 @@
 * no AR or AW burst first presented after E3, while a burst first presented
   after E0, E1 or E2 is held until it is accepted and is completed,
 * ``wstrb`` 0 on every W beat first presented after E3,
-* while ``por_n`` is low, the AR, AW and W valids and the R and B readies low
-  from E4 on,
+* while ``por_n`` is low, the seven handshake outputs (``cmd_ready``,
+  ``res_valid``, the AR, AW and W valids and the R and B readies) low at
+  every edge, from E0 on,
+* the same seven outputs 0 at 10 ps after every fall and every rise of
+  ``por_n``, so each one falls with ``por_n`` without a clock edge, and
+  each register behind them is already 0 when ``por_n`` rises,
 * ``cmd_ready`` first high four edges after the edge that samples the reset
   high, or after the last R or B beat of the drain, whichever is later, and
   no AXI transaction outstanding then.
@@ -116,39 +134,62 @@
 descriptor. Because these beats do not follow a type 2 beat after the
 reset, the builder must accept and drop them.
 
-While ``por_n`` is low the bench holds ``cmd_valid`` and ``res_ready`` low,
-and the L2 model is in reset, as the interface asks of the neighbours. A
-builder reset is held low for at least two clock periods, the shortest that
-the interface allows.
+While ``por_n`` is low the bench holds ``cmd_valid`` and ``res_ready`` low
+and the L2 model in reset. The interface asks the crossbar port to be reset
+with ``por_n`` only when AXI transactions may be outstanding, but the bench
+does it at every power-on reset. A builder reset is held low for at least
+two clock periods, the shortest that the interface allows.
+
+Strict macro models
+-------------------
+
+The models in ``tb/macros/strict/`` have the names and pins of those in
+``tb/macros/`` and differ in one way. The read data is valid only for the
+rising edge after the read, and is spoiled (unknown in four states, random
+in two) half a period later unless another edge of the macro's clock came.
+A gated macro clock gives no edge in idle cycles, so a read register that
+loads a cycle late sees spoiled data instead of the held word. The models
+take the period from ``+period_ns``. Use them in place of ``tb/macros/``
+by naming them in the macro models of a sign-off configuration, or in the
+simulator's file list.
 
 Four-state reset check
 ----------------------
 
 ``reset_check_tb`` is a short simulation in four states that
-``tools/reset_sim.sh`` runs on the RTL with the ``latency`` case. Every
-register starts unknown, and both resets are low from time 0, so E0 is the
-first rising edge. While a reset acts, ``cmd_ready`` and ``res_valid`` must
-be known and low from E3 on, and the AR, AW and W valids and the R and B
-readies known and low from E4 on while ``por_n`` is low. Every other
-control output must be known from E4 on, except ``m_axi_wlast``, which is
-checked with the W payload while ``por_n`` is low. Payloads are checked
-while their valid is high.
+``tools/reset_sim.sh`` runs with the ``latency`` case, on the RTL or, with
+``-n``, on a netlist. Every register starts unknown, and both resets are
+low from time 0, so E0 is the first rising edge. While ``por_n`` is low the
+seven handshake outputs must be known and low at every sample. A sample is
+taken every 100 ps, off the clock edges, and the first one at 10 ps, so the
+outputs are checked before any clock edge at power-up and within 100 ps of
+a fall of ``por_n``. While a builder reset acts, ``cmd_ready`` and
+``res_valid`` must be known and low from E3 on. Every other control output
+must be known from E4 on, except ``m_axi_wlast``, which is checked with the
+W payload while ``por_n`` is low. Payloads are checked while their valid is
+high.
 
 The check then runs one node, applies a builder reset in mid-gather and one
 in mid-burst, and runs the node again. Last, with an AR presented and reads
-outstanding, it shifts for 40 cycles at 10 ns with ``scan_en`` high and
-``scan_in`` random. ``scan_en`` then falls with ``por_n`` low, the ports are
-checked as at power-up, and the node runs once more. From the rise of
-``scan_en`` until ``por_n`` rises, the L2 port is idle and ``res_ready`` is
-low. The outputs are checked again only from E3 of that reset, as at
-power-up, because the interface leaves them undefined until the reset
-clears them. The check passes when its last line is ``RESET CHECK PASS``.
+outstanding, it shifts at 10 ns with ``scan_en`` high and ``scan_in``
+random. ``scan_en`` and ``por_n`` then fall together, the ports are checked
+as at power-up, and the node runs once more. From the rise of ``scan_en``
+until ``por_n`` rises, the L2 port is idle and ``res_ready`` is low. The
+check passes when its last line is ``RESET CHECK PASS``.
+
+On a netlist the cells are simulated from their Liberty functions without
+delays, and the shift lasts 16 cycles longer than the longest chain could
+be (the scan flops over 16), so every flop on a chain holds random data
+when ``por_n`` falls. ``scan_out`` is not checked there, because it is the
+last flop of a chain, a data register that no reset clears.
 
 Note that the RTL has no scan chains, because they are stitched in the
-layout. In RTL the shift only clocks the logic through the clock gates that
-``scan_en`` opens, so the state that it leaves is what that logic did with
-its inputs idle, not the arbitrary state that a shift leaves in the
-netlist.
+layout, so on the RTL the shift lasts 40 cycles and only clocks the logic
+through the clock gates that ``scan_en`` opens. The random state is then
+stood in for by the state that the logic holds when the shift begins: with
+an AR presented and reads outstanding, the registers behind
+``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_bready`` and ``cmd_ready`` are
+1 when ``por_n`` falls.
 
 Plusargs
 --------
diff -ruN a/tb/macros/strict/fakeram7_256x32.sv b/tb/macros/strict/fakeram7_256x32.sv
--- a/tb/macros/strict/fakeram7_256x32.sv
+++ b/tb/macros/strict/fakeram7_256x32.sv
@@ -0,0 +1,50 @@
+// Strict simulation model of fakeram7_256x32
+
+module fakeram7_256x32 (
+  input  logic          clk,
+  input  logic          ce_in,
+  input  logic          we_in,
+  input  logic [7:0]    addr_in,
+  input  logic [31:0]  wd_in,
+  output logic [31:0]  rd_out
+);
+
+  logic [31:0] memory [256];
+  real          period_ns = 0.9;
+  longint       edges = 0;
+
+  initial void'($value$plusargs("period_ns=%f", period_ns));
+
+  // Give unknown data in four states, and random data in two, where the
+  // X folds to a constant.
+  function automatic logic [31:0] spoiled();
+    logic [31:0] value;
+    for (int i = 0; i < 1; i++) value[32*i +: 32] = $urandom;
+    return value ^ {32{1'bx}};
+  endfunction
+
+  // Spoil the read data half a period after the edge that may sample it. A
+  // gated clock gives no edge in idle cycles, so the data must not simply
+  // hold until the next access.
+  task automatic spoil_after(input longint mark);
+    #(1.5 * period_ns * 1ns);
+    if (edges == mark) rd_out = spoiled();
+  endtask
+
+  // Write replaces the whole word, because the macro has no write mask.
+  always @(posedge clk) begin
+    if (ce_in && we_in) begin
+      memory[addr_in] <= wd_in;
+    end
+    if (ce_in && !we_in) begin
+      rd_out <= memory[addr_in];
+    end else begin
+      rd_out <= spoiled();
+    end
+    edges = edges + 1;
+    fork
+      spoil_after(edges);
+    join_none
+  end
+
+endmodule
diff -ruN a/tb/macros/strict/fakeram7_64x256.sv b/tb/macros/strict/fakeram7_64x256.sv
--- a/tb/macros/strict/fakeram7_64x256.sv
+++ b/tb/macros/strict/fakeram7_64x256.sv
@@ -0,0 +1,50 @@
+// Strict simulation model of fakeram7_64x256
+
+module fakeram7_64x256 (
+  input  logic          clk,
+  input  logic          ce_in,
+  input  logic          we_in,
+  input  logic [5:0]    addr_in,
+  input  logic [255:0]  wd_in,
+  output logic [255:0]  rd_out
+);
+
+  logic [255:0] memory [64];
+  real          period_ns = 0.9;
+  longint       edges = 0;
+
+  initial void'($value$plusargs("period_ns=%f", period_ns));
+
+  // Give unknown data in four states, and random data in two, where the
+  // X folds to a constant.
+  function automatic logic [255:0] spoiled();
+    logic [255:0] value;
+    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
+    return value ^ {256{1'bx}};
+  endfunction
+
+  // Spoil the read data half a period after the edge that may sample it. A
+  // gated clock gives no edge in idle cycles, so the data must not simply
+  // hold until the next access.
+  task automatic spoil_after(input longint mark);
+    #(1.5 * period_ns * 1ns);
+    if (edges == mark) rd_out = spoiled();
+  endtask
+
+  // Write replaces the whole word, because the macro has no write mask.
+  always @(posedge clk) begin
+    if (ce_in && we_in) begin
+      memory[addr_in] <= wd_in;
+    end
+    if (ce_in && !we_in) begin
+      rd_out <= memory[addr_in];
+    end else begin
+      rd_out <= spoiled();
+    end
+    edges = edges + 1;
+    fork
+      spoil_after(edges);
+    join_none
+  end
+
+endmodule
diff -ruN a/tb/macros/strict/fakeram_256x128.sv b/tb/macros/strict/fakeram_256x128.sv
--- a/tb/macros/strict/fakeram_256x128.sv
+++ b/tb/macros/strict/fakeram_256x128.sv
@@ -0,0 +1,50 @@
+// Strict simulation model of fakeram_256x128
+
+module fakeram_256x128 (
+  input  logic          clk,
+  input  logic          ce_in,
+  input  logic          we_in,
+  input  logic [7:0]    addr_in,
+  input  logic [127:0]  wd_in,
+  output logic [127:0]  rd_out
+);
+
+  logic [127:0] memory [256];
+  real          period_ns = 0.9;
+  longint       edges = 0;
+
+  initial void'($value$plusargs("period_ns=%f", period_ns));
+
+  // Give unknown data in four states, and random data in two, where the
+  // X folds to a constant.
+  function automatic logic [127:0] spoiled();
+    logic [127:0] value;
+    for (int i = 0; i < 4; i++) value[32*i +: 32] = $urandom;
+    return value ^ {128{1'bx}};
+  endfunction
+
+  // Spoil the read data half a period after the edge that may sample it. A
+  // gated clock gives no edge in idle cycles, so the data must not simply
+  // hold until the next access.
+  task automatic spoil_after(input longint mark);
+    #(1.5 * period_ns * 1ns);
+    if (edges == mark) rd_out = spoiled();
+  endtask
+
+  // Write replaces the whole word, because the macro has no write mask.
+  always @(posedge clk) begin
+    if (ce_in && we_in) begin
+      memory[addr_in] <= wd_in;
+    end
+    if (ce_in && !we_in) begin
+      rd_out <= memory[addr_in];
+    end else begin
+      rd_out <= spoiled();
+    end
+    edges = edges + 1;
+    fork
+      spoil_after(edges);
+    join_none
+  end
+
+endmodule
diff -ruN a/tb/reset_check_tb.sv b/tb/reset_check_tb.sv
--- a/tb/reset_check_tb.sv
+++ b/tb/reset_check_tb.sv
@@ -12,11 +12,16 @@
   localparam int SHIFT_CYCLES  = 40;
 
   // Edges of a reset counted from E0, the first rising edge that samples a reset pin low.
-  // cmd_ready and res_valid are low from E3 on, and the AXI valids and readies from E4 on
-  // while por_n is low.
+  // cmd_ready and res_valid are low from E3 of a builder reset, and the other control outputs
+  // known from E4.
   localparam int PORT_EDGE = 3;
   localparam int AXI_EDGE  = 4;
 
+  // Samples of the handshake outputs while por_n is low, in ns. The offset keeps every sample
+  // off the clock edges at both periods, and the first comes before the first rising edge.
+  localparam realtime SAMPLE_PERIOD = 0.1;
+  localparam realtime SAMPLE_OFFSET = 0.01;
+
   // clock, 0.9 ns, or 10 ns in scan shift
   logic    core_clk = 1'b0;
   realtime half_period = 0.45;
@@ -139,6 +144,10 @@
   logic [127:0] result_beats [64];
   logic [255:0] memory [MEMORY_WORDS];
 
+  // A netlist's scan_out is the last flop of each chain, a data register that no reset clears.
+  bit     netlist = 1'b0;
+  int     shift_cycles = SHIFT_CYCLES;
+
   // Unknown-value check, from the moment the first reset has acted
   logic   checking = 1'b0;
   logic   in_reset = 1'b1;
@@ -176,15 +185,61 @@
       if (cmd_ready !== 1'b0) report_port("cmd_ready", cmd_ready, PORT_EDGE);
       if (res_valid !== 1'b0) report_port("res_valid", res_valid, PORT_EDGE);
     end
-    if (in_reset && por_n === 1'b0 && cycle >= reset_edge + AXI_EDGE) begin
-      if (m_axi_arvalid !== 1'b0) report_port("m_axi_arvalid", m_axi_arvalid, AXI_EDGE);
-      if (m_axi_awvalid !== 1'b0) report_port("m_axi_awvalid", m_axi_awvalid, AXI_EDGE);
-      if (m_axi_wvalid !== 1'b0) report_port("m_axi_wvalid", m_axi_wvalid, AXI_EDGE);
-      if (m_axi_rready !== 1'b0) report_port("m_axi_rready", m_axi_rready, AXI_EDGE);
-      if (m_axi_bready !== 1'b0) report_port("m_axi_bready", m_axi_bready, AXI_EDGE);
+  end
+
+  // Handshake outputs, which por_n gates at the pins
+  wire [0:6] handshake = {cmd_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready};
+  string     handshake_names [7] = '{"cmd_ready", "res_valid", "m_axi_arvalid", "m_axi_awvalid", "m_axi_wvalid",
+                                     "m_axi_rready", "m_axi_bready"};
+
+  string   por_phase = "at power-up";
+  int      phase_samples = 0;
+  int      phase_failures = 0;
+  int      gated_failures [string];
+  realtime gated_first [string];
+  realtime gated_last [string];
+
+  // Check that each handshake output is low while por_n is low, with no clock edge needed
+  function automatic void check_handshake();
+    longint seen;
+    string  name;
+    string  where;
+    phase_samples++;
+    seen = cycle - reset_edge;
+    for (int i = 0; i < 7; i++) begin
+      if (handshake[i] !== 1'b0) begin
+        name = {handshake_names[i], " ", por_phase};
+        where = (seen == 0) ? "before E0" : $sformatf("after E%0d", seen - 1);
+        errors++;
+        phase_failures++;
+        if (!gated_failures.exists(name)) begin
+          gated_failures[name] = 0;
+          gated_first[name] = $realtime;
+          $display("RESET CHECK FAIL: %s is %b at %0.3f ns with por_n low %s, %s (cycle %0d), must be low at every sample",
+                   handshake_names[i], handshake[i], $realtime, por_phase, where, cycle);
+        end
+        gated_failures[name]++;
+        gated_last[name] = $realtime;
+      end
+    end
+  endfunction
+
+  initial begin
+    #(SAMPLE_OFFSET);
+    forever begin
+      if (por_n !== 1'b1) check_handshake();
+      #(SAMPLE_PERIOD);
     end
   end
 
+  // Report the samples of one por_n pulse as it ends
+  task automatic end_por_phase();
+    $display("reset check: %0d samples with por_n low %s, %0d handshake output values not low in them",
+             phase_samples, por_phase, phase_failures);
+    phase_samples = 0;
+    phase_failures = 0;
+  endtask
+
   always @(posedge core_clk) begin
     if (checking) begin
       if ($isunknown(cmd_ready)) report_unknown("cmd_ready");
@@ -194,7 +249,7 @@
       if ($isunknown(m_axi_wvalid)) report_unknown("m_axi_wvalid");
       if ($isunknown(m_axi_rready)) report_unknown("m_axi_rready");
       if ($isunknown(m_axi_bready)) report_unknown("m_axi_bready");
-      if ($isunknown(scan_out)) report_unknown("scan_out");
+      if (!netlist && $isunknown(scan_out)) report_unknown("scan_out");
 
       // The interface bounds wlast only as part of a W beat, so it is left free while por_n is low.
       if (por_n === 1'b1 && $isunknown(m_axi_wlast)) report_unknown("m_axi_wlast");
@@ -352,6 +407,10 @@
       $display("reset check: %s unknown in %0d cycles, from cycle %0d to %0d", name, unknown_cycles[name],
                first_unknown[name], last_unknown[name]);
     end
+    foreach (gated_failures[name]) begin
+      $display("reset check: %s not low in %0d samples with por_n low, from %0.3f to %0.3f ns", name,
+               gated_failures[name], gated_first[name], gated_last[name]);
+    end
   endtask
 
   task automatic finish_failed(string reason);
@@ -429,18 +488,18 @@
     received.delete();
   endtask
 
-  // Shift for a few dozen cycles at 10 ns, then hold por_n low from the edge that follows the
-  // shift. The RTL has no scan chains, because they are stitched in the layout, so in RTL the
-  // shift only clocks the logic through the clock gates that scan_en opens. The outputs are
-  // undefined from the rise of scan_en until por_n clears them, so the neighbours ignore them.
+  // Shift at 10 ns, then drop scan_en and take por_n low together. On a netlist the shift fills
+  // every chain with random data. The RTL has no scan chains, because they are stitched in the
+  // layout, so there the shift only clocks the logic through the clock gates that scan_en opens,
+  // and the port registers keep the AR and the reads that were outstanding when it began.
   task automatic scan_shift(string where);
-    $display("reset check: scan shift of %0d cycles %s at cycle %0d", SHIFT_CYCLES, where, cycle);
+    $display("reset check: scan shift of %0d cycles %s at cycle %0d", shift_cycles, where, cycle);
     checking = 1'b0;
     axi_hold <= 1'b1;
     res_ready <= 1'b0;
     scan_en <= 1'b1;
     half_period = 5.0;
-    for (int i = 0; i < SHIFT_CYCLES; i++) begin
+    for (int i = 0; i < shift_cycles; i++) begin
       scan_in <= 16'($urandom);
       @(negedge core_clk);
     end
@@ -452,11 +511,13 @@
     reset_name = "power-on";
     reset_edge = cycle;
     in_reset = 1'b1;
+    por_phase = "after the scan shift";
     por_n <= 1'b0;
     $display("reset check: por_n low after the shift, E0 at cycle %0d", cycle);
     wait_cycles(AXI_EDGE);
     checking = 1'b1;
     wait_cycles(RESET_CYCLES - AXI_EDGE);
+    end_por_phase();
     por_n <= 1'b1;
     axi_hold <= 1'b0;
     res_ready <= 1'b1;
@@ -469,6 +530,8 @@
     int start;
 
     void'($value$plusargs("case=%s", case_dir));
+    void'($value$plusargs("netlist=%d", netlist));
+    void'($value$plusargs("shift_cycles=%d", shift_cycles));
     $readmemh({case_dir, "/cmd.hex"}, command_beats);
     $readmemh({case_dir, "/res.hex"}, result_beats);
     $readmemh({case_dir, "/mem.hex"}, memory);
@@ -482,6 +545,7 @@
     checking = 1'b1;
     $display("reset check: checking every output from cycle %0d, with both resets low", cycle);
     wait_cycles(RESET_CYCLES - AXI_EDGE);
+    end_por_phase();
     rst_n <= 1'b1;
     por_n <= 1'b1;
     $display("reset check: resets released at cycle %0d", cycle);
diff -ruN a/tb/sbvh_builder_tb.sv b/tb/sbvh_builder_tb.sv
--- a/tb/sbvh_builder_tb.sv
+++ b/tb/sbvh_builder_tb.sv
@@ -5,7 +5,8 @@
   import sbvh_tb_pkg::*;
 
   // Edges of a reset counted from E0, the first rising edge that samples a reset pin low. The
-  // checks of cmd_ready and res_valid start at E3 and those of the AXI outputs at E4.
+  // checks of cmd_ready and res_valid start at E3 and those of new AXI bursts at E4. While por_n
+  // is low every handshake output is checked at every edge.
   localparam int RESET_PORT_EDGE = 3;
   localparam int RESET_AXI_EDGE = 4;
 
@@ -389,6 +390,16 @@
         cmd_gap_percent = 10;
         cmd_gap_max = 3;
       end
+      "reset_state": begin
+        case_choice = "reset_config";
+        lat_min = 20;
+        lat_max = 60;
+        arready_percent = 90;
+        awready_percent = 90;
+        wready_percent = 90;
+        res_ready_percent = 90;
+        b_lat_max = 8;
+      end
       "edges": begin
         case_choice = "edges";
         lat_min = 20;
@@ -762,7 +773,7 @@
     end
 
     // Ports in reset. cmd_ready and res_valid are low after E2 until cmd_ready rises again, and
-    // while por_n is low the AXI valids and the R and B readies are low after E3.
+    // por_n holds every handshake output low at the pins.
     if (reset_window && reset_step >= RESET_PORT_EDGE) begin
       if (cmd_ready !== 1'b0)
         report_error($sformatf("cmd_ready %b at E%0d of the %s reset (E0 at edge %0d), must be low after E2 (cmd_valid %b)",
@@ -771,11 +782,10 @@
         report_error($sformatf("res_valid %b at E%0d of the %s reset (E0 at edge %0d), must be low after E2 (res_ready %b)",
                                res_valid, reset_step, reset_name, reset_edge, res_ready));
     end
-    if (axi_quiet && !por_n
-        && {m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready} !== 5'b0)
-      report_error($sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b at E%0d of the %s reset (E0 at edge %0d), must be low after E3 while por_n is low",
-                             m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready, reset_step,
-                             reset_name, reset_edge));
+    if (!por_n && {cmd_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready} !== 7'b0)
+      report_error($sformatf("cmd_ready %b res_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b at E%0d of the %s reset (E0 at edge %0d), must be low while por_n is low",
+                             cmd_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready,
+                             reset_step, reset_name, reset_edge));
 
     // port rules outside the AXI channels
     if (active && !flush) begin
@@ -873,6 +883,20 @@
     end
   end
 
+  // Check the handshake outputs just after each edge of por_n. The gate at the pins takes them
+  // low as por_n falls, and every gated register must already be 0 when it rises, or that output
+  // would rise with por_n.
+  task automatic check_por_edge(input string what);
+    #10ps;
+    if ({cmd_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready} !== 7'b0)
+      report_error($sformatf("cmd_ready %b res_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b just after por_n %s, before edge %0d, must be 0",
+                             cmd_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready,
+                             what, cycle));
+  endtask
+
+  always @(negedge por_n) check_por_edge("fell");
+  always @(posedge por_n) check_por_edge("rose");
+
   // held triangle of the node in flight
   always @(posedge core_clk) begin
     int          node;
@@ -980,6 +1004,64 @@
     end
   endtask
 
+  // Allow writes with a strobe set in one node's child lists alone.
+  function automatic void allow_node_only(input int node);
+    for (int i = 0; i < MEM_WORDS; i++) may_write[i] = in_child_lists(node, 16'(i));
+  endfunction
+
+  // Allow writes in every child list of the case again.
+  function automatic void allow_case_writes();
+    for (int i = 0; i < MEM_WORDS; i++) may_write[i] = 0;
+    for (int i = 0; i < num_wr; i++) if (wr_addr[i] < 32'(MEM_WORDS)) may_write[wr_addr[i]] = 1;
+  endfunction
+
+  // Abandon a node by a builder reset, after its last write response or in mid-burst, and send
+  // the case again. Until cmd_ready rises only the node's own child lists may take a write. Its
+  // left list overlaps its reference list, so the list is restored from the case image before
+  // the node comes round again, as the interface asks of the scheduler.
+  task automatic abandon_node(input int node, input bit writes_done);
+    bit fired;
+    int ready_setting;
+    ready_setting = res_ready_percent;
+    fired = 0;
+    while (!fired && !pass_done) begin
+      @(negedge core_clk);
+      if (writes_done) begin
+        // hold the children beat back, so that the reset finds the node's writes complete
+        if (decisions > node) res_ready_percent = 0;
+        if (decisions > node && children == node && res_valid && res_data[127:124] == RES_CHILDREN
+            && writes_outstanding == 0 && !m_axi_awvalid && !m_axi_wvalid)
+          fired = 1;
+      end else if (decisions > node && children == node && m_axi_wvalid && m_axi_wready && !m_axi_wlast) begin
+        fired = 1;
+      end
+    end
+    if (!fired) report_error($sformatf("node %0d never reached the point of its reset", node));
+    allow_node_only(node);
+    pulse_reset(RESET_BUILDER, 4, writes_done ? "after the last write response of node 1" : "in mid-burst of node 1", -1, -1);
+    $readmemh({case_dir, "/mem.hex"}, memory);
+    allow_case_writes();
+    res_ready_percent = ready_setting;
+  endtask
+
+  // A node sent with no configuration after a reset, first at power-on, then after the abandon
+  // case has left every field of its configuration away from its value at reset.
+  task automatic reset_state_run();
+    finish_pass();
+    check_memory();
+
+    load_case("abandon");
+    pulse_reset(RESET_POWER_ON, 8, "before case abandon", -1, -1);
+    abandon_node(1, 1'b1);
+    abandon_node(1, 1'b0);
+    finish_pass();
+    check_memory();
+
+    load_case("reset_config");
+    pulse_reset(RESET_BUILDER, 4, "before case reset_config, with no configuration sent", -1, -1);
+    finish_pass();
+  endtask
+
   // run sequence
   initial begin
     int node;
@@ -1108,6 +1190,8 @@
         finish_pass();
       end
 
+      "reset_state": reset_state_run();
+
       "errors": begin
         for (int kind = error_first; kind < 4; kind++) begin
           node = error_node(kind);
