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
diff --git a/tb/mqb_tb.sv b/tb/mqb_tb.sv
index 247a88e..ac7b7d6 100644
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
@@ -1422,6 +1431,136 @@ module mqb_tb;
       run_job("size4", $urandom_range(31));
     endtask
 
+    // ------------------------------------------------------------------------
+    // Test reset_inflight
+    // ------------------------------------------------------------------------
+
+    // Idle fabric reset whose pin falls just after an edge, with one transfer
+    // taken at the first or second edge that samples the pin low
+    static task reset_with_transfer(input int edge_number, input bit write, input logic [31:0] address,
+                                    input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
+      logic [31:0] status;
+      real         start;
+      int          window;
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
+        fail($sformatf("address phase to %h taken at fabric reset edge %0d, expected %0d", address, address_edge,
+                       edge_number));
+      end
+
+      wait_until(start + fabric_reset_length);
+      avoid_edges();
+      fabric_rst_n = 1'b1;
+
+      // first normal transfer at the third edge
+      repeat (2) @(posedge fabric_clk);
+      wait_idle(status);
+      if (status !== 32'h0) begin
+        fail($sformatf("STATUS %h after an idle fabric reset", status));
+      end
+    endtask
+
+    // COORD write in flight, then a job on its slot. The expected outputs
+    // follow the response: the written word after OKAY, the kept one after
+    // ERROR.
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
+      string        what;
+
+      folder = {"eco/cases/reset_inflight/", round};
+      $readmemh({folder, "/write.hex"}, write);
+      slot = int'(write[0]);
+      word = int'(write[1]);
+      data = write[2][31:0];
+      what = $sformatf("COORD write %h to slot %0d word %0d at fabric reset edge %0d", data, slot, word, edge_number);
+      activity = what;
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
+      if (error) begin
+        $display("NOTE %s: ERROR, job on the kept word", what);
+      end else begin
+        $display("NOTE %s: OKAY, job on the written word", what);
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
+    // Register read in flight, which gets ERROR or the value from before the
+    // reset
+    static task inflight_read(input int edge_number, input logic [31:0] address, input logic [31:0] expected);
+      logic [31:0] rdata;
+      bit          error;
+      string       what;
+
+      what     = $sformatf("read of %h at fabric reset edge %0d", address, edge_number);
+      activity = what;
+      reset_with_transfer(edge_number, 1'b0, address, 32'h0, rdata, error);
+      if (error) begin
+        $display("NOTE %s: ERROR", what);
+      end else if (rdata !== expected) begin
+        fail($sformatf("%s: OKAY with %h, expected %h", what, rdata, expected));
+      end else begin
+        $display("NOTE %s: OKAY with %h", what, rdata);
+      end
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
+    endtask
+
     // ------------------------------------------------------------------------
     // Test errors
     // ------------------------------------------------------------------------
@@ -1862,6 +2001,7 @@ module mqb_tb;
     core_last_edge     = 0.0;
     fabric_last_edge   = 0.0;
     fabric_stretch     = 0.0;
+    address_edge       = 0;
     core_pin_history   = 2'b00;
     fabric_pin_history = 3'b000;
 
@@ -1943,14 +2083,15 @@ module mqb_tb;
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
