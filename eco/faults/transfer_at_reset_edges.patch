Deliberate test bug: never apply this patch to the design.

The register port's refusal judged from the reset state captured with the
address phase alone. A write addressed at the first or second edge that
samples fabric_rst_n low gets OKAY and is then cleared by the reset, so a
coordinate write is lost, and a read addressed at the second edge returns
0.

diff --git a/rtl/mqb_ahb.sv b/rtl/mqb_ahb.sv
--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -85,7 +85,7 @@
   // A write is also refused from the edge that takes the reset pin, and a
   // read once the internal reset is active, because the reset would clear
   // the write's commit or the read's data before the transfer ends.
-  assign in_reset = address_in_reset_q | ~rst_n | (write_q & ~rst_taken_n);
+  assign in_reset = address_in_reset_q;
 
   assign refuse = transfer_q & (in_reset | (size_q != 3'd2) | (write_q & busy & protected_word));
   assign accept = transfer_q & ~refuse;
