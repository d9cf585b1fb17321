Deliberate test bug: never apply this patch to the design.

Pyay-MQB Design Review, finding DR-7, on the repaired register port. The
job error bits cross to the fabric on synchronizers of their own, apart
from the acknowledge that marks the job's end. Their arrival is then not
tied to the end, and a fabric edge between the two can report done
without its error.

diff --git a/rtl/mqb_ahb.sv b/rtl/mqb_ahb.sv
--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -225,6 +225,21 @@
     .q   (core_reset_sync)
   );
 
+  // Job error bits, each on its own synchronizer
+  logic [2:0] errors_sync;
+
+  for (genvar i = 0; i < 3; i++) begin : gen_error_sync
+    mqb_sync #(
+      .STAGES      (2),
+      .RESET_VALUE (1'b0)
+    ) u_error_sync (
+      .clk (fabric_clk),
+      .rst (~rst_n),
+      .d   (core_errors[i]),
+      .q   (errors_sync[i])
+    );
+  end
+
   // Previous acknowledge, for its falling edge, and refill count. After a
   // fabric reset the real acknowledge can fall from the reset value, so no
   // end is taken until the chain holds only real values.
@@ -350,7 +365,7 @@
   assign error_clear = write_status ? write_data_q[12:8] : 5'b0;
 
   always_comb begin
-    error_set[2:0] = end_normal ? core_errors : 3'b0;
+    error_set[2:0] = end_normal ? errors_sync : 3'b0;
     error_set[3]   = start_refused & levels_invalid;
     error_set[4]   = end_aborted | (start_refused & core_reset_sync);
   end
