Deliberate test bug: never apply this patch to the design.

The register port's request entering reset with the internal reset rather
than one edge later. A START addressed at the first edge that samples
fabric_rst_n low still gets OKAY, but the reset clears the request at the
edge that would raise it, so the core never takes the job and no end is
reported.

diff --git a/rtl/mqb_ahb.sv b/rtl/mqb_ahb.sv
--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -289,7 +289,7 @@
 
   // Request
   always_ff @(posedge fabric_clk) begin
-    if (!late_rst_n) begin
+    if (!rst_n) begin
       req_q <= 1'b0;
     end else if (start_accepted) begin
       req_q <= 1'b1;
