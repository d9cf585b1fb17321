diff --git a/design.json b/design.json
index 849c68a..50ee87b 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "eco/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -76,7 +77,8 @@
       "+test=reset_core +seed=2",
       "+test=reset_fabric +seed=1",
       "+test=reset_fabric +seed=2",
-      "+test=reset_both +seed=1"
+      "+test=reset_both +seed=1",
+      "+test=reset_inflight +seed=1"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/mqb_ahb_tb.sv b/tb/mqb_ahb_tb.sv
index fcda495..f93216e 100644
--- a/tb/mqb_ahb_tb.sv
+++ b/tb/mqb_ahb_tb.sv
@@ -73,6 +73,20 @@ module mqb_ahb_tb;
   // Another slave's wait state holds the bus
   assign ahb_hready = ahb_hreadyout & ~other_wait;
 
+  // Core side at the port, from the model or driven by a test for a
+  // crossing order that the model's clocks never give
+  bit           drive_core      = 1'b0;
+  logic         driven_ack      = 1'b0;
+  logic         driven_in_reset = 1'b0;
+  logic [2:0]   driven_errors   = '0;
+  logic         port_ack;
+  logic         port_in_reset;
+  logic [2:0]   port_errors;
+
+  assign port_ack      = drive_core ? driven_ack : ack;
+  assign port_in_reset = drive_core ? driven_in_reset : core_in_reset;
+  assign port_errors   = drive_core ? driven_errors : core_errors;
+
   mqb_ahb dut (
     .fabric_clk     (fabric_clk),
     .rst_n          (fabric_rst_n),
@@ -90,9 +104,9 @@ module mqb_ahb_tb;
     .req            (req),
     .cfg_levels     (cfg_levels),
     .cfg_coord_base (cfg_coord_base),
-    .ack            (ack),
-    .core_in_reset  (core_in_reset),
-    .core_errors    (core_errors),
+    .ack            (port_ack),
+    .core_in_reset  (port_in_reset),
+    .core_errors    (port_errors),
     .core_eval      (core_eval),
     .coord_wen      (coord_wen),
     .coord_waddr    (coord_waddr),
@@ -829,6 +843,68 @@ module mqb_ahb_tb;
     clear_status();
   endtask
 
+  // Core reset in a job, with the acknowledge's fall taken by the fabric one
+  // edge ahead of the reset state, the latest that the crossing constraints
+  // allow. The job carries error bits, which an abort must not report.
+  task automatic test_reset_behind_end();
+    $display("test reset_behind_end");
+    job_length = 400;
+    write_word(ADDR_CONFIG, 32'h0000_0305);
+    read_eval(expected_eval);
+    starts_before = core_starts;
+    write_word(ADDR_CTRL, 32'h1);
+    while (!ack) begin
+      step();
+    end
+    idle_cycles(6);
+    check(req == 1'b0, "request withdrawn once acknowledged");
+
+    // The test takes over the port's core inputs
+    driven_ack      = 1'b1;
+    driven_in_reset = 1'b0;
+    driven_errors   = 3'b111;
+    drive_core      = 1'b1;
+    idle_cycles(2);
+
+    // Fall taken at the next edge, reset state at the edge after
+    driven_ack = 1'b0;
+    step();
+    driven_in_reset = 1'b1;
+    core_rst_pin_n  = 1'b0;
+
+    // Never a normal end, and DONE only with BUSY low
+    do begin
+      read_status(status);
+      check(!(status[DONE] && !status[ERR_RESET]), $sformatf("no normal end after a core reset, STATUS 0x%08h", status));
+      check(!(status[DONE] && status[BUSY]), $sformatf("DONE only once BUSY falls, STATUS 0x%08h", status));
+    end while (status[BUSY] && !status[DONE]);
+    idle_cycles(2);
+    read_status(status);
+    check(status == 32'h0000_1002, $sformatf("core reset behind the end, STATUS 0x%08h", status));
+    read_eval(eval_value);
+    check(eval_value === expected_eval, "EVAL unchanged by an abort behind the end");
+    check(core_starts == starts_before + 1, "one start before the core reset");
+
+    // Back to the model while its core is in reset, then the release
+    idle_cycles(4);
+    check(ack == 1'b0 && core_in_reset == 1'b1, "model core in reset at the hand-back");
+    drive_core     = 1'b0;
+    core_rst_pin_n = 1'b1;
+    idle_cycles(10);
+    clear_status();
+    read_status(status);
+    check(status == 32'h0, $sformatf("no later end after the abort, STATUS 0x%08h", status));
+
+    // A normal job afterwards
+    job_length    = 20;
+    starts_before = core_starts;
+    write_word(ADDR_CTRL, 32'h1);
+    wait_idle(status);
+    check(status == 32'h2, $sformatf("job after a core reset behind the end, STATUS 0x%08h", status));
+    check(core_starts == starts_before + 1, "job after the abort started once");
+    clear_status();
+  endtask
+
   task automatic test_fabric_reset_in_job();
     $display("test fabric_reset_in_job");
     job_length = 300;
@@ -949,6 +1025,7 @@ module mqb_ahb_tb;
     test_end_meets_clear();
     test_pipelined();
     test_core_reset_in_job();
+    test_reset_behind_end();
     test_fabric_reset_in_job();
     test_reset_mid_transfer();
     check(config_changes == 0, $sformatf("job configuration stable while the core runs (%0d changes)", config_changes));
diff --git a/tb/mqb_tb.sv b/tb/mqb_tb.sv
index 247a88e..cee36ac 100644
--- a/tb/mqb_tb.sv
+++ b/tb/mqb_tb.sv
@@ -206,6 +206,10 @@ module mqb_tb;
   // Last START taken
   real          start_taken;
 
+  // Edge after the fabric reset pin fell that took the last address phase,
+  // 1 or 2, and 0 at any other edge
+  int           address_edge;
+
   // The internal reset acts from the second edge after its pin falls until
   // the second edge after it rises, so a port is gated at an edge when the
   // pin was low two edges before.
@@ -385,7 +389,8 @@ module mqb_tb;
           break;
         end
       end while (!ahb_hready);
-      window = fabric_gated ? WINDOW_RESET : (fabric_fall ? WINDOW_FALL : WINDOW_NORMAL);
+      window       = fabric_gated ? WINDOW_RESET : (fabric_fall ? WINDOW_FALL : WINDOW_NORMAL);
+      address_edge = fabric_fall ? (fabric_pin_history[0] ? 1 : 2) : 0;
       #(DRIVE_DELAY);
       ahb_hsel   = 1'b0;
       ahb_htrans = HTRANS_IDLE;
@@ -578,10 +583,14 @@ module mqb_tb;
     endfunction
 
     static task load_case(input string name);
+      load_case_folder({"tests/cases/", name}, name);
+    endtask
+
+    static task load_case_folder(input string folder, input string name);
       string       path;
       logic [31:0] levels [1];
 
-      path      = {"tests/cases/", name, "/"};
+      path      = {folder, "/"};
       case_name = name;
       levels[0] = 0;
       $readmemh({path, "levels.hex"}, levels);
@@ -798,7 +807,7 @@ module mqb_tb;
     endtask
 
     // Transfer around a fabric reset. One taken at the two edges before the
-    // internal reset acts may get OKAY, but it changes nothing.
+    // internal reset acts gets ERROR, or OKAY and takes effect.
     static task reset_transfer(input bit now, input bit job_running, input int spare, input bit first);
       logic [31:0] rdata;
       bit          error;
@@ -823,7 +832,7 @@ module mqb_tb;
       if (write && job_running && window == WINDOW_NORMAL && !error) begin
         fail($sformatf("coordinate write to %h during a job got OKAY", address));
       end
-      if (write && window == WINDOW_NORMAL && !error) begin
+      if (write && window != WINDOW_RESET && !error) begin
         store_value[spare][32*word +: 32] = value;
       end
     endtask
@@ -1422,6 +1431,185 @@ module mqb_tb;
       run_job("size4", $urandom_range(31));
     endtask
 
+    // ------------------------------------------------------------------------
+    // Test reset_inflight
+    // ------------------------------------------------------------------------
+
+    // Idle fabric reset whose pin falls just after an edge, with one transfer
+    // taken at the first or second edge that samples the pin low. A transfer
+    // at the first edge must get OKAY and one at the second ERROR.
+    static task reset_with_transfer(input int edge_number, input bit write, input logic [31:0] address,
+                                    input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
+      real start;
+      int  window;
+
+      @(posedge fabric_clk);
+      #(DRIVE_DELAY);
+      start        = $realtime;
+      fabric_rst_n = 1'b0;
+      if (edge_number == 2) begin
+        @(posedge fabric_clk);
+        #(DRIVE_DELAY);
+      end
+      ahb_access(write, address, wdata, HSIZE_WORD, 1'b1, rdata, error, window);
+      if (address_edge != edge_number) begin
+        fail($sformatf("%s: address phase taken at edge %0d", activity, address_edge));
+      end
+      if (edge_number == 1 && error) begin
+        fail($sformatf("%s: ERROR, expected OKAY", activity));
+      end else if (edge_number != 1 && !error) begin
+        fail($sformatf("%s: OKAY, expected ERROR", activity));
+      end else if (error) begin
+        $display("NOTE %s: ERROR", activity);
+      end else begin
+        $display("NOTE %s: OKAY", activity);
+      end
+
+      wait_until(start + fabric_reset_length);
+      avoid_edges();
+      fabric_rst_n = 1'b1;
+      repeat (2) @(posedge fabric_clk);
+    endtask
+
+    static task check_idle_after_reset();
+      logic [31:0] status;
+      wait_idle(status);
+      if (status !== 32'h0) begin
+        fail($sformatf("STATUS %h after an idle fabric reset", status));
+      end
+    endtask
+
+    // COORD write in flight, then a job on its slot. A write taken at the
+    // first edge lands, so the job runs on the written word, and one taken
+    // at the second leaves the kept word.
+    static task inflight_write(input string round, input int edge_number);
+      string        folder;
+      logic [255:0] write [3];
+      int           slot;
+      int           word;
+      logic [31:0]  data;
+      logic [255:0] written;
+      logic [255:0] expected;
+      logic [31:0]  rdata;
+      bit           error;
+
+      folder = {"eco/cases/reset_inflight/", round};
+      $readmemh({folder, "/write.hex"}, write);
+      slot = int'(write[0]);
+      word = int'(write[1]);
+      data = write[2][31:0];
+      activity = $sformatf("COORD write %h to slot %0d word %0d at fabric reset edge %0d", data, slot, word,
+                           edge_number);
+
+      // outcomes differ in the written word alone
+      load_case_folder({folder, "/written"}, {"reset_inflight/", round, "/written"});
+      written = case_coord[0];
+      load_case_folder({folder, "/kept"}, {"reset_inflight/", round, "/kept"});
+      expected                = case_coord[0];
+      expected[32*word +: 32] = data;
+      if (written !== expected) begin
+        fail($sformatf("case %s: written coordinate %h, expected %h", round, written, expected));
+      end
+
+      // kept coordinates, word by word before the reset
+      load_coordinates(slot);
+
+      reset_with_transfer(edge_number, 1'b1, ADDR_COORD + 32'(32 * slot + 4 * word), data, rdata, error);
+      check_idle_after_reset();
+      if (edge_number == 1) begin
+        load_case_folder({folder, "/written"}, {"reset_inflight/", round, "/written"});
+        store_value[slot] = case_coord[0];
+      end
+
+      // job after the refill
+      prepare_job();
+      ahb_write(ADDR_CONFIG, config_word(case_levels, slot));
+      start_job();
+      finish_job(32'h0, 1'b1, 8);
+    endtask
+
+    // Register read in flight, which returns the value from before the reset
+    // at the first edge
+    static task inflight_read(input int edge_number, input logic [31:0] address, input logic [31:0] expected);
+      logic [31:0] rdata;
+      bit          error;
+
+      activity = $sformatf("read of %h at fabric reset edge %0d", address, edge_number);
+      reset_with_transfer(edge_number, 1'b0, address, 32'h0, rdata, error);
+      if (edge_number == 1 && !error && rdata !== expected) begin
+        fail($sformatf("%s: OKAY with %h, expected %h", activity, rdata, expected));
+      end
+      check_idle_after_reset();
+    endtask
+
+    // START in flight. One taken at the first edge raises the request before
+    // the reset withdraws it, so the job runs through the reset and its end
+    // is reported after the refill. One taken at the second starts nothing.
+    static task inflight_start(input int edge_number);
+      logic [31:0] rdata;
+      bit          error;
+      int          cycles;
+
+      activity = $sformatf("START at fabric reset edge %0d", edge_number);
+      load_case("size3");
+      prepare_job();
+      configure_job($urandom_range(31));
+      if (edge_number != 1) begin
+        u_quot.clear();
+        u_wback.clear();
+      end
+      table_run     = 1'b1;
+      table_take_ok = (edge_number == 1);
+      reset_with_transfer(edge_number, 1'b1, ADDR_CTRL, 32'h1, rdata, error);
+
+      // a beat taken with no job running fails in the table driver
+      if (edge_number != 1) begin
+        repeat (job_cycles(case_levels)) @(posedge core_clk);
+        table_run = 1'b0;
+        check_idle_after_reset();
+        return;
+      end
+
+      cycles = 0;
+      while (table_taken == 0 && cycles < 400) begin
+        @(posedge core_clk);
+        cycles++;
+      end
+      if (table_taken == 0) begin
+        fail($sformatf("%s: no table beat taken %0d core cycles after the reset", activity, cycles));
+        table_run     = 1'b0;
+        table_take_ok = 1'b0;
+        check_idle_after_reset();
+        return;
+      end
+      $display("NOTE %s: job took %0d table beats by the end of the reset", activity, table_taken);
+      finish_job(32'h0, 1'b1, 8);
+    endtask
+
+    static task test_reset_inflight();
+      logic [31:0] id;
+      logic [31:0] config_value;
+
+      table_valid_percent = 100;
+      id = {16'h4D51, 8'h01, 8'(engines)};
+
+      inflight_write("edge1", 1);
+      inflight_read(2, ADDR_ID, id);
+      inflight_write("edge2", 2);
+      inflight_read(1, ADDR_ID, id);
+
+      // CONFIG, which the reset clears
+      config_value = config_word(7, 19);
+      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+        ahb_write(ADDR_CONFIG, config_value);
+        ahb_read_check(ADDR_CONFIG, config_value);
+        inflight_read(edge_number, ADDR_CONFIG, config_value);
+      end
+
+      inflight_start(1);
+      inflight_start(2);
+    endtask
+
     // ------------------------------------------------------------------------
     // Test errors
     // ------------------------------------------------------------------------
@@ -1862,6 +2050,7 @@ module mqb_tb;
     core_last_edge     = 0.0;
     fabric_last_edge   = 0.0;
     fabric_stretch     = 0.0;
+    address_edge       = 0;
     core_pin_history   = 2'b00;
     fabric_pin_history = 3'b000;
 
@@ -1943,14 +2132,15 @@ module mqb_tb;
     u_wback.set_ready(100, 0, 0);
 
     case (test_name)
-      "workload":     steps::test_workload();
-      "backpressure": steps::test_backpressure();
-      "small":        steps::test_small();
-      "reset_core":   steps::test_reset(RESET_CORE);
-      "reset_fabric": steps::test_reset(RESET_FABRIC);
-      "reset_both":   steps::test_reset(RESET_BOTH);
-      "errors":       steps::test_errors();
-      default:        steps::fail($sformatf("unknown test %s", test_name));
+      "workload":       steps::test_workload();
+      "backpressure":   steps::test_backpressure();
+      "small":          steps::test_small();
+      "reset_core":     steps::test_reset(RESET_CORE);
+      "reset_fabric":   steps::test_reset(RESET_FABRIC);
+      "reset_both":     steps::test_reset(RESET_BOTH);
+      "errors":         steps::test_errors();
+      "reset_inflight": steps::test_reset_inflight();
+      default:          steps::fail($sformatf("unknown test %s", test_name));
     endcase
     steps::finish_run();
   end
