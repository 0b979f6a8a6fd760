diff -ruN a/rtl/axi_rd.sv b/rtl/axi_rd.sv
--- a/rtl/axi_rd.sv
+++ b/rtl/axi_rd.sv
@@ -167,11 +167,7 @@
                      + 1'b1;
 
   always_ff @(posedge clk) begin
-    if (por) begin
-      rready_q <= 1'b0;
-    end else begin
-      rready_q <= (skid_demand <= (SKID_BITS+2)'(SKID_DEPTH));
-    end
+    rready_q <= (skid_demand <= (SKID_BITS+2)'(SKID_DEPTH));
   end
 
   assign m_axi_rready = rready_q;
