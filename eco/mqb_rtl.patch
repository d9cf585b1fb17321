--- a/rtl/mqb_ahb.sv
+++ b/rtl/mqb_ahb.sv
@@ -47,6 +47,22 @@
   localparam logic [31:0] ID_VALUE        = {16'h4D51, 8'h01, 8'(ENGINES)};
 
   // ==========================================================================
+  // Late reset
+  // ==========================================================================
+  // The request and the coordinate write enable leave reset with the
+  // internal reset but enter it one edge later, so that a START or a COORD
+  // write taken just before the internal reset is seen lands before the
+  // reset clears it. Any other request is withdrawn at the first edge.
+  logic rst_held_q;
+  logic late_rst_n;
+
+  always_ff @(posedge fabric_clk) begin
+    rst_held_q <= rst_n;
+  end
+
+  assign late_rst_n = rst_n | rst_held_q;
+
+  // ==========================================================================
   // Address phase capture
   // ==========================================================================
   // These flops have no reset, so that an access made while the port is in
@@ -75,12 +91,18 @@
   // ==========================================================================
   logic busy;
   logic protected_word;
+  logic in_reset;
   logic refuse;
   logic accept;
 
   assign protected_word = (address_q == WORD_CTRL) | (address_q == WORD_CONFIG) | (address_q[9:8] == 2'b01);
 
-  assign refuse = transfer_q & (address_in_reset_q | (size_q != 3'd2) | (write_q & busy & protected_word));
+  // A transfer is also refused when the internal reset becomes active in
+  // its first data phase cycle, since its register would be cleared before
+  // the transfer lands.
+  assign in_reset = address_in_reset_q | ~rst_n;
+
+  assign refuse = transfer_q & (in_reset | (size_q != 3'd2) | (write_q & busy & protected_word));
   assign accept = transfer_q & ~refuse;
 
   // ==========================================================================
@@ -203,9 +225,9 @@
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
@@ -228,11 +250,13 @@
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
@@ -240,12 +264,18 @@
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
+  assign end_normal  = end_seen_q & ~ack_sync & ~core_reset_sync;
+  assign end_aborted = core_reset_sync & ~ack_sync & (end_seen_q | (job_q & ~ack_last_q));
 
   always_ff @(posedge fabric_clk) begin
     if (!rst_n) begin
@@ -259,11 +289,11 @@
 
   // Request
   always_ff @(posedge fabric_clk) begin
-    if (!rst_n) begin
+    if (!late_rst_n) begin
       req_q <= 1'b0;
     end else if (start_accepted) begin
       req_q <= 1'b1;
-    end else if (ack_sync | core_reset_sync) begin
+    end else if (ack_sync | core_reset_sync | ~rst_n) begin
       req_q <= 1'b0;
     end
   end
@@ -367,7 +397,7 @@
   logic        coord_upper_q;
 
   always_ff @(posedge fabric_clk) begin
-    if (!rst_n) begin
+    if (!late_rst_n) begin
       coord_wen_q <= 1'b0;
     end else begin
       coord_wen_q <= write_coord;
--- a/rtl/mqb_clock_check.sv
+++ b/rtl/mqb_clock_check.sv
@@ -10,24 +10,23 @@
 );
 
 `ifndef SYNTHESIS
-  // A gated clock may rise only in the time step in which the port clock
-  // rises. The two edges can be seen in either order within that step, so a
-  // port clock that is high while its last rise seen is older than its last
-  // fall is rising now.
-  realtime port_rise = -1.0;
-  realtime port_fall = -1.0;
+  // A gated clock may rise only in the time step in which its port clock
+  // rises, so at its rise the port clock must be high and a copy of it one
+  // picosecond late not yet high. The late copy keeps the check free of the
+  // order in which the simulator runs the processes of a time step: with
+  // blocks on the port clock's edges, it once missed a fall and flagged a
+  // rise that came with the port clock. The module's own time precision
+  // keeps the picosecond where another file's timescale is coarser.
+  timeunit 1ns;
+  timeprecision 1ps;
 
-  always @(posedge port_clk) begin
-    port_rise = $realtime;
-  end
+  logic port_clk_late;
 
-  always @(negedge port_clk) begin
-    port_fall = $realtime;
-  end
+  assign #1ps port_clk_late = port_clk;
 
   for (genvar i = 0; i < CLOCKS; i++) begin : gen_clock
     always @(posedge gclk[i]) begin
-      if (port_clk !== 1'b1 || (port_rise > port_fall && port_rise != $realtime)) begin
+      if (port_clk !== 1'b1 || port_clk_late === 1'b1) begin
         $error("gated clock rose without its port clock (%m)");
       end
     end
