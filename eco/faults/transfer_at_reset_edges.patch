Deliberate test bug: never apply this patch to the design.

The register port's refusal judged from the reset state captured with the
address phase alone. A transfer addressed at the second edge that samples
fabric_rst_n low gets OKAY and is then cleared by the reset, so a
coordinate write there is lost and a read returns 0.

diff --git a/rtl/mqb_ahb.sv b/rtl/mqb_ahb.sv
--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -100,7 +100,7 @@
   // A transfer is also refused when the internal reset becomes active in
   // its first data phase cycle, since its register would be cleared before
   // the transfer lands.
-  assign in_reset = address_in_reset_q | ~rst_n;
+  assign in_reset = address_in_reset_q;
 
   assign refuse = transfer_q & (in_reset | (size_q != 3'd2) | (write_q & busy & protected_word));
   assign accept = transfer_q & ~refuse;
