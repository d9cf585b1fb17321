--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -7,6 +7,7 @@
 (
   input  logic         fabric_clk,
   input  logic         rst_n,
+  input  logic         rst_taken_n,
 
   // AHB-Lite slave
   input  logic         ahb_hsel,
@@ -75,12 +76,18 @@
   // ==========================================================================
   logic busy;
   logic protected_word;
+  logic in_reset;
   logic refuse;
   logic accept;
 
   assign protected_word = (address_q == WORD_CTRL) | (address_q == WORD_CONFIG) | (address_q[9:8] == 2'b01);
 
-  assign refuse = transfer_q & (address_in_reset_q | (size_q != 3'd2) | (write_q & busy & protected_word));
+  // A write is also refused from the edge that takes the reset pin, and a
+  // read once the internal reset is active, because the reset would clear
+  // the write's commit or the read's data before the transfer ends.
+  assign in_reset = address_in_reset_q | ~rst_n | (write_q & ~rst_taken_n);
+
+  assign refuse = transfer_q & (in_reset | (size_q != 3'd2) | (write_q & busy & protected_word));
   assign accept = transfer_q & ~refuse;
 
   // ==========================================================================
@@ -203,9 +210,9 @@
     .q   (core_reset_sync)
   );
 
-  // Extra acknowledge stage and refill count. After a fabric reset the real
-  // acknowledge can fall from the reset value, so no end is taken until the
-  // chain holds only real values.
+  // Previous acknowledge, for its falling edge, and refill count. After a
+  // fabric reset the real acknowledge can fall from the reset value, so no
+  // end is taken until the chain holds only real values.
   always_ff @(posedge fabric_clk) begin
     if (!rst_n) begin
       ack_last_q <= 1'b1;
@@ -228,11 +235,13 @@
   logic start_refused;
   logic start_accepted;
   logic end_seen;
+  logic end_seen_q;
   logic end_normal;
   logic end_aborted;
 
-  // The acknowledge chain resets to 1, so BUSY also covers its refill
-  assign busy = job_q | ack_last_q;
+  // The acknowledge chain resets to 1, so BUSY also covers its refill, and
+  // it holds until the cycle that judges the end
+  assign busy = job_q | ack_last_q | end_seen_q;
 
   // Start rules
   assign start_command  = write_ctrl & write_data_q[0];
@@ -240,12 +249,18 @@
   assign start_refused  = start_command & (levels_invalid | core_reset_sync);
   assign start_accepted = start_command & ~start_refused;
 
-  // End of a job, taken one stage after the synchronized acknowledge falls.
-  // The core clears its acknowledge a cycle after its reset flop rises, so
-  // the extra stage lets a core reset arrive before the fall is taken.
-  assign end_seen    = filled & ack_last_q & ~ack_sync;
-  assign end_normal  = end_seen & ~core_reset_sync;
-  assign end_aborted = core_reset_sync & (end_seen | (job_q & ~ack_sync & ~ack_last_q));
+  // End of a job, judged one cycle after the fall of the acknowledge is
+  // seen. The core's reset state leads that fall by one core cycle at its
+  // source, and the extra fabric cycle keeps it ahead at the fabric whatever
+  // the two crossings' delays and their flip-flops' clock skew.
+  assign end_seen = filled & ack_last_q & ~ack_sync;
+
+  always_ff @(posedge fabric_clk) begin
+    end_seen_q <= end_seen;
+  end
+
+  assign end_normal  = end_seen_q & ~core_reset_sync;
+  assign end_aborted = core_reset_sync & ~ack_sync & (end_seen_q | (job_q & ~ack_last_q));
 
   always_ff @(posedge fabric_clk) begin
     if (!rst_n) begin
--- a/rtl/mqb_reset_sync.sv
+++ b/rtl/mqb_reset_sync.sv
@@ -6,7 +6,8 @@
   input  logic clk,
   input  logic rst_pin_n,
   input  logic test_mode,
-  output logic rst_n
+  output logic rst_n,
+  output logic pin_taken_n
 );
 
   logic [1:0] stage;
@@ -18,6 +19,10 @@
     stage[1] <= stage[0];
   end
 
+  // First stage, low from the first edge that takes the pin low, two edges
+  // before the domain's registers are cleared
+  assign pin_taken_n = stage[0];
+
   // Test bypass, as kit cells that synthesis keeps. With test_mode low
   // the pin's AND term is held at 0, so timing and the crossing search see
   // no path from the pin past the synchronizer. A mux left to synthesis
--- a/rtl/mqb.sv
+++ b/rtl/mqb.sv
@@ -56,19 +56,22 @@
 
   logic core_rst_int_n;
   logic fabric_rst_int_n;
+  logic fabric_rst_taken_n;
 
   mqb_reset_sync u_core_rst_sync (
-    .clk       (core_clk),
-    .rst_pin_n (core_rst_n),
-    .test_mode (test_mode),
-    .rst_n     (core_rst_int_n)
+    .clk         (core_clk),
+    .rst_pin_n   (core_rst_n),
+    .test_mode   (test_mode),
+    .rst_n       (core_rst_int_n),
+    .pin_taken_n ()
   );
 
   mqb_reset_sync u_fabric_rst_sync (
-    .clk       (fabric_clk),
-    .rst_pin_n (fabric_rst_n),
-    .test_mode (test_mode),
-    .rst_n     (fabric_rst_int_n)
+    .clk         (fabric_clk),
+    .rst_pin_n   (fabric_rst_n),
+    .test_mode   (test_mode),
+    .rst_n       (fabric_rst_int_n),
+    .pin_taken_n (fabric_rst_taken_n)
   );
 
   // ==========================================================================
@@ -92,6 +95,7 @@
   mqb_ahb u_ahb (
     .fabric_clk     (fabric_clk),
     .rst_n          (fabric_rst_int_n),
+    .rst_taken_n    (fabric_rst_taken_n),
     .ahb_hsel       (ahb_hsel),
     .ahb_haddr      (ahb_haddr),
     .ahb_htrans     (ahb_htrans),
