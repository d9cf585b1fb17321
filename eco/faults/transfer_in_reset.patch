Deliberate test bug: never apply this patch to the design.

Pyay-MQB Design Review, case A3, on the repaired register port. A
transfer addressed while the fabric reset acts is no longer refused. It
gets an OKAY response, while the reset drops its write or its read data,
so software takes a lost START or coordinate write for a completed one.

diff --git a/rtl/mqb_ahb.sv b/rtl/mqb_ahb.sv
--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -100,7 +100,7 @@
   // A transfer is also refused when the internal reset becomes active in
   // its first data phase cycle, since its register would be cleared before
   // the transfer lands.
-  assign in_reset = address_in_reset_q | ~rst_n;
+  assign in_reset = 1'b0;
 
   assign refuse = transfer_q & (in_reset | (size_q != 3'd2) | (write_q & busy & protected_word));
   assign accept = transfer_q & ~refuse;
