diff -ruN a/rtl/sbvh_builder.sv b/rtl/sbvh_builder.sv
--- a/rtl/sbvh_builder.sv
+++ b/rtl/sbvh_builder.sv
@@ -67,6 +67,27 @@
   // Scan chains are stitched after placement
   assign scan_out = 16'd0;
 
+  // Gate the handshake outputs by the power-on reset
+  // These seven outputs fall as soon as por_n falls, with no clock edge, so
+  // that no port offers or accepts a transfer at power-up or after a scan
+  // shift. Their registers are already 0 when por_n rises, because the
+  // logic has been in reset for at least four edges by then.
+  logic cmd_ready_q;
+  logic res_valid_q;
+  logic m_axi_arvalid_q;
+  logic m_axi_rready_q;
+  logic m_axi_awvalid_q;
+  logic m_axi_wvalid_q;
+  logic m_axi_bready_q;
+
+  assign cmd_ready     = cmd_ready_q & por_n;
+  assign res_valid     = res_valid_q & por_n;
+  assign m_axi_arvalid = m_axi_arvalid_q & por_n;
+  assign m_axi_rready  = m_axi_rready_q & por_n;
+  assign m_axi_awvalid = m_axi_awvalid_q & por_n;
+  assign m_axi_wvalid  = m_axi_wvalid_q & por_n;
+  assign m_axi_bready  = m_axi_bready_q & por_n;
+
   // Synchronize the resets
   logic por_n_sync;
   logic rst_n_sync;
@@ -154,7 +175,7 @@
     .rst         (rst_cmd_if),
     .port_rst    (builder_reset),
     .cmd_valid   (cmd_valid),
-    .cmd_ready   (cmd_ready),
+    .cmd_ready   (cmd_ready_q),
     .cmd_data    (cmd_data),
     .desc_valid  (desc_valid),
     .desc_ready  (desc_ready),
@@ -239,7 +260,7 @@
     .rst       (rst_res_if),
     .port_rst  (builder_reset),
     .scan_en   (scan_en),
-    .res_valid (res_valid),
+    .res_valid (res_valid_q),
     .res_ready (res_ready),
     .res_data  (res_data),
     .res_push  (res_push),
@@ -279,14 +300,14 @@
     .m_axi_arcache (m_axi_arcache),
     .m_axi_arprot  (m_axi_arprot),
     .m_axi_arqos   (m_axi_arqos),
-    .m_axi_arvalid (m_axi_arvalid),
+    .m_axi_arvalid (m_axi_arvalid_q),
     .m_axi_arready (m_axi_arready),
     .m_axi_rid     (m_axi_rid),
     .m_axi_rdata   (m_axi_rdata),
     .m_axi_rresp   (m_axi_rresp),
     .m_axi_rlast   (m_axi_rlast),
     .m_axi_rvalid  (m_axi_rvalid),
-    .m_axi_rready  (m_axi_rready)
+    .m_axi_rready  (m_axi_rready_q)
   );
 
   // Fetch
@@ -639,17 +660,17 @@
     .m_axi_awcache  (m_axi_awcache),
     .m_axi_awprot   (m_axi_awprot),
     .m_axi_awqos    (m_axi_awqos),
-    .m_axi_awvalid  (m_axi_awvalid),
+    .m_axi_awvalid  (m_axi_awvalid_q),
     .m_axi_awready  (m_axi_awready),
     .m_axi_wdata    (m_axi_wdata),
     .m_axi_wstrb    (m_axi_wstrb),
     .m_axi_wlast    (m_axi_wlast),
-    .m_axi_wvalid   (m_axi_wvalid),
+    .m_axi_wvalid   (m_axi_wvalid_q),
     .m_axi_wready   (m_axi_wready),
     .m_axi_bid      (m_axi_bid),
     .m_axi_bresp    (m_axi_bresp),
     .m_axi_bvalid   (m_axi_bvalid),
-    .m_axi_bready   (m_axi_bready)
+    .m_axi_bready   (m_axi_bready_q)
   );
 
   // Check the decision bound at the port. The bound holds only while the
@@ -658,7 +679,7 @@
   // the look-back, because the history before a reset acted holds no node.
   logic window_end;
 
-  assign window_end = res_valid & (~res_ready | (res_data[127:124] == RES_DECISION));
+  assign window_end = res_valid_q & (~res_ready | (res_data[127:124] == RES_DECISION));
 
   decision_bound: assert property (
     @(posedge core_clk) disable iff (rst_node_ctrl)
