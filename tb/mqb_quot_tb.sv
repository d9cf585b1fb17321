// ============================================================================
// mqb_quot_tb.sv : back-pressure testbench of the quotient buffer
// ============================================================================

`timescale 1ns/1ps

module mqb_quot_tb;

  localparam realtime CORE_HALF   = 0.4166;
  localparam int ELEMENT_W        = 256;
  localparam int ENTRIES          = 128;
  localparam int RATE_BEATS       = 8;
  localparam int RATE_CYCLES      = 130;
  localparam int IDLE_LIMIT       = 32;
  localparam int WAIT_LIMIT       = 20000;
  localparam int CYCLE_LIMIT      = 1500000;
  localparam int PRINT_LIMIT      = 20;
  localparam int RESET_CYCLES     = 3;

  // ==========================================================================
  // Clock and unit
  // ==========================================================================

  int                    seed;
  int                    cycle       = 0;
  logic                  core_clk    = 1'b0;
  logic                  rst_n       = 1'b0;
  logic                  push        = 1'b0;
  logic                  push_close  = 1'b0;
  logic                  push_last   = 1'b0;
  logic [ELEMENT_W-1:0]  push_data   = '0;
  logic                  full;
  logic                  empty;
  logic [ELEMENT_W-1:0]  quot_tdata;
  logic                  quot_tvalid;
  logic                  quot_tlast;
  logic                  quot_tready = 1'b0;

  mqb_quot dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push        (push),
    .push_close  (push_close),
    .push_last   (push_last),
    .push_data   (push_data),
    .full        (full),
    .empty       (empty),
    .quot_tdata  (quot_tdata),
    .quot_tvalid (quot_tvalid),
    .quot_tlast  (quot_tlast),
    .quot_tready (quot_tready)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Push side
  // ==========================================================================

  // Settings of the current phase, changed at falling edges
  bit push_on       = 1'b0;
  int push_percent  = 0;
  int last_percent  = 0;
  int close_percent = 0;
  int next_sequence = 1;

  // Data word: random high bits over a sequence number in bits 31:0, so a
  // misplaced beat shows which entry it is
  function automatic logic [ELEMENT_W-1:0] entry_data(input int number);
    logic [ELEMENT_W-1:0] word;
    for (int i = 0; i < ELEMENT_W / 32; i++) begin
      word[32*i +: 32] = $urandom;
    end
    word[31:0] = number;
    return word;
  endfunction

  // A push goes out one cycle after full is seen low, as the fold unit does
  always @(posedge core_clk) begin
    if (push_on && full === 1'b0 && $urandom_range(99) < push_percent) begin
      push          <= 1'b1;
      push_data     <= entry_data(next_sequence);
      next_sequence <= next_sequence + 1;
      if ($urandom_range(99) < close_percent) begin
        push_close <= 1'b1;
        push_last  <= 1'b1;
      end else begin
        push_close <= 1'b0;
        push_last  <= $urandom_range(99) < last_percent;
      end
    end else begin
      push       <= 1'b0;
      push_close <= 1'b0;
      push_last  <= 1'b0;
      push_data  <= entry_data(0);
    end
  end

  // ==========================================================================
  // Ready pattern
  // ==========================================================================

  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_STALLS, READY_PULSES} ready_mode_t;

  ready_mode_t ready_mode    = READY_LOW;
  int          ready_percent = 50;
  int          stall_min     = 200;
  int          stall_max     = 3000;
  int          stretch_max   = 200;
  bit          stretch_high  = 1'b0;
  int          stretch_left  = 0;
  int          gap_left      = 0;

  // Stalls: long low stretches of random length, high stretches with short
  // random gaps. Pulses: single cycles of ready between random gaps.
  always @(posedge core_clk) begin
    case (ready_mode)
      READY_LOW: begin
        quot_tready <= 1'b0;
      end
      READY_HIGH: begin
        quot_tready <= 1'b1;
      end
      READY_RANDOM: begin
        quot_tready <= $urandom_range(99) < ready_percent;
      end
      READY_STALLS: begin
        if (stretch_left == 0) begin
          stretch_high = !stretch_high;
          if (stretch_high) begin
            stretch_left = $urandom_range(1, stretch_max);
          end else if ($urandom_range(1) == 1) begin
            stretch_left = $urandom_range(stall_min, stall_max);
          end else begin
            stretch_left = $urandom_range(stall_min, stall_min + (stall_max - stall_min) / 8);
          end
        end
        stretch_left--;
        if (stretch_high && gap_left == 0 && $urandom_range(99) < 8) begin
          gap_left = $urandom_range(1, 6);
        end
        quot_tready <= stretch_high && gap_left == 0;
        if (gap_left > 0) begin
          gap_left--;
        end
      end
      READY_PULSES: begin
        if (gap_left == 0) begin
          gap_left    = $urandom_range(1, 40);
          quot_tready <= 1'b1;
        end else begin
          gap_left--;
          quot_tready <= 1'b0;
        end
      end
      default: begin
        quot_tready <= 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [ELEMENT_W-1:0] expected_data     [$];
  logic                 expected_last     [$];
  int                   expected_sequence [$];
  logic [ELEMENT_W-1:0] sent_data         [int];

  int pushed          = 0;
  int closes          = 0;
  int lasts           = 0;
  int delivered       = 0;
  int dropped         = 0;
  int lost            = 0;
  int held_most       = 0;
  int stall_longest   = 0;
  int stall_length    = 0;
  int idle_length     = 0;
  bit measure         = 1'b0;
  int measure_cycles  = 0;
  int measure_beats   = 0;

  // Where a beat that is not the oldest entry came from
  function automatic string misplaced(input logic [ELEMENT_W-1:0] data, input int expected);
    int seen;
    seen = int'(data[31:0]);
    if (seen > 0 && sent_data.exists(seen) != 0 && sent_data[seen] === data) begin
      if (seen < expected) begin
        return $sformatf("quotient %0d repeated where %0d was due", seen, expected);
      end
      return $sformatf("quotients %0d to %0d lost, %0d came next", expected, seen - 1, seen);
    end
    return $sformatf("quotient %0d wrong, tdata %h", expected, data);
  endfunction

  // Beats first, then pushes, since an entry never leaves at the edge that
  // brings it
  always @(posedge core_clk) begin
    int held;
    int index;

    held = expected_data.size();

    if (rst_n !== 1'b1) begin
      if (quot_tvalid !== 1'b0) begin
        fail("quot_tvalid not low in reset");
      end
      dropped += held;
      expected_data.delete();
      expected_last.delete();
      expected_sequence.delete();
    end else begin

      // Beat
      if (quot_tvalid === 1'b1 && quot_tready === 1'b1) begin
        if (held == 0) begin
          fail($sformatf("beat with no quotient held: %s", misplaced(quot_tdata, next_sequence)));
        end else if (quot_tdata !== expected_data[0]) begin
          fail(misplaced(quot_tdata, expected_sequence[0]));

          // Resynchronize on a lost run, so one fault gives one message
          index = -1;
          for (int i = 1; i < held; i++) begin
            if (expected_data[i] === quot_tdata && index < 0) begin
              index = i;
            end
          end
          if (index > 0) begin
            lost += index;
            for (int i = 0; i <= index; i++) begin
              void'(expected_data.pop_front());
              void'(expected_last.pop_front());
              void'(expected_sequence.pop_front());
            end
          end else if (int'(quot_tdata[31:0]) >= expected_sequence[0] || quot_tdata[31:0] == 32'd0) begin
            void'(expected_data.pop_front());
            void'(expected_last.pop_front());
            void'(expected_sequence.pop_front());
          end
        end else begin
          if (quot_tlast !== expected_last[0]) begin
            fail($sformatf("quotient %0d has tlast %b, expected %b", expected_sequence[0], quot_tlast, expected_last[0]));
          end
          void'(expected_data.pop_front());
          void'(expected_last.pop_front());
          void'(expected_sequence.pop_front());
        end
        delivered++;
      end

      // Rate while ready is high and an entry is held
      if (measure && quot_tready === 1'b1 && held > 0) begin
        measure_cycles++;
        if (quot_tvalid === 1'b1) begin
          measure_beats++;
        end
      end

      // Stream idle with ready high and entries held
      if (quot_tready === 1'b1 && held > 0 && quot_tvalid !== 1'b1) begin
        idle_length++;
        if (idle_length == IDLE_LIMIT) begin
          fail($sformatf("no beat for %0d cycles with tready high and %0d quotients held", IDLE_LIMIT, held));
        end
      end else begin
        idle_length = 0;
      end

      // Longest stretch of tready low with a beat offered
      if (quot_tvalid === 1'b1 && quot_tready !== 1'b1) begin
        stall_length++;
        if (stall_length > stall_longest) begin
          stall_longest = stall_length;
        end
      end else begin
        stall_length = 0;
      end

      // Capacity, counting a push in this cycle
      if (full === 1'b1 && held + int'(push === 1'b1) < ENTRIES) begin
        fail($sformatf("full with %0d quotients held, below %0d", held + int'(push === 1'b1), ENTRIES));
      end
      if (empty === 1'b1 && held > 0) begin
        fail($sformatf("empty with %0d quotients held", held));
      end
      if ($isunknown({full, empty})) begin
        fail("full or empty unknown");
      end

      // Push
      if (push === 1'b1) begin
        expected_data.push_back(push_close ? '0 : push_data);
        expected_last.push_back(push_last);
        expected_sequence.push_back(int'(push_data[31:0]));
        sent_data[int'(push_data[31:0])] = push_data;
        pushed++;
        closes += int'(push_close);
        lasts  += int'(push_last);
        if (expected_data.size() > held_most) begin
          held_most = expected_data.size();
        end
      end
    end
  end

  // ==========================================================================
  // Stream rules
  // ==========================================================================

  logic                 waiting      = 1'b0;
  logic [ELEMENT_W-1:0] waiting_data = '0;
  logic                 waiting_last = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n !== 1'b1) begin
      waiting <= 1'b0;
    end else begin
      if ($isunknown(quot_tvalid) || (quot_tvalid === 1'b1 && $isunknown({quot_tdata, quot_tlast}))) begin
        fail("unknown tvalid, tdata or tlast");
      end
      if (waiting && quot_tvalid !== 1'b1) begin
        fail("tvalid dropped before the beat was taken");
      end
      if (waiting && quot_tvalid === 1'b1 && (quot_tdata !== waiting_data || quot_tlast !== waiting_last)) begin
        fail("tdata or tlast changed while the beat waited for tready");
      end
      waiting      <= quot_tvalid === 1'b1 && quot_tready !== 1'b1;
      waiting_data <= quot_tdata;
      waiting_last <= quot_tlast;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic set_pushes(input int percent, input int last_chance, input int close_chance);
    push_on       = percent > 0;
    push_percent  = percent;
    last_percent  = last_chance;
    close_percent = close_chance;
  endtask

  task automatic set_stalls(input int shortest, input int longest, input int high_longest);
    ready_mode   = READY_STALLS;
    stall_min    = shortest;
    stall_max    = longest;
    stretch_max  = high_longest;
    stretch_high = 1'b1;
    stretch_left = 0;
    gap_left     = 0;
  endtask

  task automatic note(input string name, input int delivered_before);
    $display("phase %s: %0d beats, %0d held, longest stall %0d cycles",
             name, delivered - delivered_before, expected_data.size(), stall_longest);
  endtask

  // Fill with tready low until full has been high for a while
  task automatic fill();
    int high_count;
    int guard;

    ready_mode = READY_LOW;
    set_pushes(100, 10, 0);
    high_count = 0;
    guard      = 0;
    while (high_count < 16 && guard < WAIT_LIMIT) begin
      cycles(1);
      high_count = full === 1'b1 ? high_count + 1 : 0;
      guard++;
    end
    if (guard == WAIT_LIMIT) begin
      fail($sformatf("full not seen with tready low after %0d cycles, %0d held", WAIT_LIMIT, expected_data.size()));
    end
  endtask

  // Ready high until nothing is held
  task automatic drain();
    int guard;

    ready_mode = READY_HIGH;
    guard      = 0;
    while (expected_data.size() > 0 && guard < WAIT_LIMIT) begin
      cycles(1);
      guard++;
    end
    if (guard == WAIT_LIMIT) begin
      fail($sformatf("%0d quotients still held after %0d cycles of tready high", expected_data.size(), WAIT_LIMIT));
    end
  endtask

  real drain_rate = 0.0;
  real flow_rate  = 0.0;
  int  drain_beats;
  int  drain_cycles;

  task automatic phase_mixed();
    int delivered_start;

    delivered_start        = delivered;
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    set_pushes(50, 10, 1);
    cycles(4000);
    note("mixed", delivered_start);
  endtask

  task automatic phase_stalls(input string name, input int percent, input int rounds);
    int delivered_start;

    delivered_start = delivered;
    for (int round = 0; round < rounds; round++) begin
      set_stalls(100, 4000, $urandom_range(20, 300));
      set_pushes(percent == 0 ? $urandom_range(5, 100) : percent, $urandom_range(0, 25), $urandom_range(0, 3));
      cycles($urandom_range(5000, 15000));
    end
    note(name, delivered_start);
  endtask

  // Rate from a full buffer with no pushes, then with pushes at every chance
  task automatic phase_rate();
    int delivered_start;

    delivered_start = delivered;
    fill();
    set_pushes(0, 0, 0);
    cycles(8);
    measure_cycles = 0;
    measure_beats  = 0;
    measure        = 1'b1;
    drain();
    measure        = 1'b0;
    drain_beats    = measure_beats;
    drain_cycles   = measure_cycles;
    drain_rate     = drain_cycles > 0 ? real'(drain_beats) / real'(drain_cycles) : 0.0;
    $display("rate drain: %0d beats in %0d cycles with tready high, %.3f beats a cycle, %.1f per %0d",
             drain_beats, drain_cycles, drain_rate, drain_rate * RATE_CYCLES, RATE_CYCLES);

    fill();
    measure_cycles = 0;
    measure_beats  = 0;
    measure        = 1'b1;
    ready_mode     = READY_HIGH;
    cycles(10 * RATE_CYCLES);
    measure        = 1'b0;
    flow_rate      = measure_cycles > 0 ? real'(measure_beats) / real'(measure_cycles) : 0.0;
    $display("rate flow:  %0d beats in %0d cycles with tready high and pushes, %.3f beats a cycle, %.1f per %0d",
             measure_beats, measure_cycles, flow_rate, flow_rate * RATE_CYCLES, RATE_CYCLES);
    set_pushes(0, 0, 0);
    drain();

    if (drain_cycles == 0 || drain_rate * RATE_CYCLES < RATE_BEATS) begin
      fail($sformatf("read rate %.3f beats a cycle, below %0d per %0d", drain_rate, RATE_BEATS, RATE_CYCLES));
    end
    if (flow_rate * RATE_CYCLES < RATE_BEATS) begin
      fail($sformatf("read rate with pushes %.3f beats a cycle, below %0d per %0d", flow_rate, RATE_BEATS, RATE_CYCLES));
    end
    note("rate", delivered_start);
  endtask

  // Single cycles of ready on a full buffer with pushes at every chance
  task automatic phase_pulses();
    int delivered_start;

    delivered_start = delivered;
    fill();
    ready_mode = READY_PULSES;
    gap_left   = 0;
    set_pushes(100, 20, 2);
    cycles(20000);
    note("pulses", delivered_start);
  endtask

  // Reset in mid-traffic with entries held, pushes during it, and a push
  // in the first cycle after it
  task automatic phase_reset();
    int delivered_start;

    delivered_start = delivered;
    set_stalls(100, 1500, 100);
    set_pushes(70, 10, 1);
    cycles($urandom_range(2000, 4000));
    set_pushes(100, 10, 1);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n         = 1'b1;
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    cycles(1);
    set_pushes(70, 10, 1);
    cycles(3000);
    note("reset", delivered_start);
  endtask

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("FAIL seed %0d: watchdog at %0d cycles", seed, CYCLE_LIMIT);
      $fatal(1, "quotient buffer bench stopped by its watchdog");
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(2);

    phase_mixed();
    phase_stalls("stalls", 0, 30);
    phase_rate();
    phase_stalls("stalls sparse", 4, 10);
    phase_pulses();
    phase_reset();
    phase_stalls("stalls full", 100, 10);

    // Every pushed quotient leaves, and nothing follows
    set_pushes(0, 0, 0);
    cycles(2);
    drain();
    cycles(64);
    if (expected_data.size() != 0) begin
      fail($sformatf("%0d quotients never left", expected_data.size()));
    end
    if (pushed != delivered + dropped) begin
      fail($sformatf("%0d pushed, %0d delivered, %0d dropped by reset", pushed, delivered, dropped));
    end
    if (empty !== 1'b1 || quot_tvalid !== 1'b0) begin
      fail($sformatf("after the drain, empty %b and tvalid %b", empty, quot_tvalid));
    end

    if (errors == 0) begin
      $display("PASS seed %0d: %0d quotients pushed (%0d closing, %0d with tlast), %0d delivered, %0d dropped by reset, %0d cycles, at most %0d held, longest stall %0d cycles, rate %.3f beats a cycle with tready high (%.1f per %0d)",
               seed, pushed, closes, lasts, delivered, dropped, cycle, held_most, stall_longest, drain_rate,
               drain_rate * RATE_CYCLES, RATE_CYCLES);
      $finish;
    end else begin
      $display("FAIL seed %0d: %0d errors, %0d quotients pushed, %0d delivered, %0d seen lost, %0d dropped by reset",
               seed, errors, pushed, delivered, lost, dropped);
      $fatal(1, "quotient buffer bench failed");
    end
  end

endmodule
