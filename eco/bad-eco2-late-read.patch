diff -ruN a/rtl/staging_buffer.sv b/rtl/staging_buffer.sv
--- a/rtl/staging_buffer.sv
+++ b/rtl/staging_buffer.sv
@@ -29,6 +29,8 @@
   logic [1:0][255:0]  bank_rdata;
   logic               read_q1;
   logic               bank_q1;
+  logic               bank_q2;
+  logic               late_q2;
   logic [255:0]       read_data_q;
 
   // grant when partition leaves the buffer free
@@ -68,18 +70,23 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       read_q1 <= 1'b0;
+      late_q2 <= 1'b0;
       stg_rd_valid <= 1'b0;
     end else begin
       read_q1 <= stg_rd_gnt;
-      stg_rd_valid <= read_q1;
+      late_q2 <= read_q1 && !bank_ce[bank_q1];
+      stg_rd_valid <= (read_q1 && bank_ce[bank_q1]) || late_q2;
     end
   end
 
   // register the read data beside the macros
   always_ff @(posedge clk) begin
     bank_q1 <= stg_rd_buf;
-    if (read_q1) begin
+    bank_q2 <= bank_q1;
+    if (read_q1 && bank_ce[bank_q1]) begin
       read_data_q <= bank_q1 ? bank_rdata[1] : bank_rdata[0];
+    end else if (late_q2) begin
+      read_data_q <= bank_q2 ? bank_rdata[1] : bank_rdata[0];
     end
   end
 
