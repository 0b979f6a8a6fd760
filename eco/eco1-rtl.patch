diff -ruN a/rtl/cmd_if.sv b/rtl/cmd_if.sv
--- a/rtl/cmd_if.sv
+++ b/rtl/cmd_if.sv
@@ -5,6 +5,7 @@
 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         port_rst,
 
   input  logic         cmd_valid,
   output logic         cmd_ready,
@@ -186,8 +187,10 @@
 
   // A beat taken in the cycle that the queue fills can only start a new
   // descriptor, so dropping ready one cycle after the last beat is enough.
+  // port_rst is the synchronized reset, a cycle ahead of rst, so that no beat
+  // is taken at the edge at which rst clears the unit.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || port_rst) begin
       cmd_ready <= 1'b0;
     end else begin
       cmd_ready <= (drained | axi_idle) & ~desc_valid_next;
diff -ruN a/rtl/res_if.sv b/rtl/res_if.sv
--- a/rtl/res_if.sv
+++ b/rtl/res_if.sv
@@ -5,6 +5,7 @@
 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         port_rst,
   input  logic         scan_en,
 
   output logic         res_valid,
@@ -118,8 +119,10 @@
 
   assign valid_next = output_load ? (res_push | ~queue_empty) : res_valid;
 
+  // Withdraw the beat on the synchronized reset, a cycle ahead of rst, so
+  // that no beat is given at the edge at which rst clears the unit.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || port_rst) begin
       res_valid <= 1'b0;
     end else begin
       res_valid <= valid_next;
diff -ruN a/rtl/sbvh_builder.sv b/rtl/sbvh_builder.sv
--- a/rtl/sbvh_builder.sv
+++ b/rtl/sbvh_builder.sv
@@ -152,6 +152,7 @@
   cmd_if u_cmd_if (
     .clk         (core_clk),
     .rst         (rst_cmd_if),
+    .port_rst    (builder_reset),
     .cmd_valid   (cmd_valid),
     .cmd_ready   (cmd_ready),
     .cmd_data    (cmd_data),
@@ -236,6 +237,7 @@
   res_if u_res_if (
     .clk       (core_clk),
     .rst       (rst_res_if),
+    .port_rst  (builder_reset),
     .scan_en   (scan_en),
     .res_valid (res_valid),
     .res_ready (res_ready),
