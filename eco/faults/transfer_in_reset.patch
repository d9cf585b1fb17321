Deliberate test bug: never apply this patch to the design.

Pyay-MQB Design Review, case A3, on the repaired register port. A
transfer addressed while the fabric reset acts is no longer refused. It
gets an OKAY response, while the reset drops its write or its read data,
so software takes a lost START or coordinate write for a completed one.

diff --git a/rtl/mqb_ahb.sv b/rtl/mqb_ahb.sv
--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -85,7 +85,7 @@
   // A write is also refused from the edge that takes the reset pin, and a
   // read once the internal reset is active, because the reset would clear
   // the write's commit or the read's data before the transfer ends.
-  assign in_reset = address_in_reset_q | ~rst_n | (write_q & ~rst_taken_n);
+  assign in_reset = 1'b0;
 
   assign refuse = transfer_q & (in_reset | (size_q != 3'd2) | (write_q & busy & protected_word));
   assign accept = transfer_q & ~refuse;
