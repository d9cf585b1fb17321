// ============================================================================
// mqb.sv : multilinear quotient builder top level
// ============================================================================

module mqb
  import mqb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fabric_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_rst_n,

  // Table input
  input  logic [ELEM_W-1:0]      table_tdata,
  input  logic                   table_tvalid,
  input  logic                   table_tlast,
  output logic                   table_tready,

  // Write-back
  output logic [ELEM_W-1:0]      wback_tdata,
  output logic                   wback_tvalid,
  output logic                   wback_tlast,
  input  logic                   wback_tready,

  // Quotients
  output logic [ELEM_W-1:0]      quot_tdata,
  output logic                   quot_tvalid,
  output logic                   quot_tlast,
  input  logic                   quot_tready,

  // Register port
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  output logic                   irq,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = TOP_FABRIC_CHAINS + TOP_CORE_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_int_n;
  logic fabric_rst_int_n;

  mqb_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_int_n)
  );

  mqb_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_pin_n (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_int_n)
  );

  // ==========================================================================
  // Register port and coordinate store
  // ==========================================================================

  logic               req;
  logic [5:0]         cfg_levels;
  logic [4:0]         cfg_coord_base;
  logic               ack;
  logic [2:0]         job_errors;
  logic [ELEM_W-1:0]  evaluation;
  logic               coord_wen;
  logic [6:0]         coord_waddr;
  logic [63:0]        coord_wdata;
  logic [63:0]        coord_wmask;
  logic               coord_ren;
  logic [6:0]         coord_raddr;
  logic [63:0]        coord_rdata;

  mqb_ahb u_ahb (
    .fabric_clk     (fabric_clk),
    .rst_n          (fabric_rst_int_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .req            (req),
    .cfg_levels     (cfg_levels),
    .cfg_coord_base (cfg_coord_base),
    .ack            (ack),
    .core_in_reset  (~core_rst_int_n),
    .core_errors    (job_errors),
    .core_eval      (evaluation),
    .coord_wen      (coord_wen),
    .coord_waddr    (coord_waddr),
    .coord_wdata    (coord_wdata),
    .coord_wmask    (coord_wmask)
  );

  mqb_coord_store u_coord_store (
    .wclk    (fabric_clk),
    .wrst_n  (fabric_rst_int_n),
    .wen     (coord_wen),
    .waddr   (coord_waddr),
    .wdata   (coord_wdata),
    .wmask   (coord_wmask),
    .rclk    (core_clk),
    .rrst_n  (core_rst_int_n),
    .ren     (coord_ren),
    .raddr   (coord_raddr),
    .rdata   (coord_rdata),
    .scan_en (scan_en)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        level_start;
  logic [4:0]  level_log;
  logic        level_stream;
  logic        level_read_b;
  logic        level_write_back;
  logic        level_write_b;
  logic        level_evaluation;
  logic [4:0]  level_slot;
  logic        level_end;
  logic        tlast_error;
  logic        element_error;
  logic        coord_error;
  logic        bank_busy;
  logic        quot_empty;
  logic        wback_busy;
  logic        eval_write;
  logic [ELEM_W-1:0] fold_data;
  logic        fold_last;

  mqb_seq u_seq (
    .core_clk         (core_clk),
    .rst_n            (core_rst_int_n),
    .scan_en          (scan_en),
    .req              (req),
    .cfg_levels       (cfg_levels),
    .cfg_coord_base   (cfg_coord_base),
    .ack              (ack),
    .job_errors       (job_errors),
    .evaluation       (evaluation),
    .level_start      (level_start),
    .level_log        (level_log),
    .level_stream     (level_stream),
    .level_read_b     (level_read_b),
    .level_write_back (level_write_back),
    .level_write_b    (level_write_b),
    .level_evaluation (level_evaluation),
    .level_slot       (level_slot),
    .level_end        (level_end),
    .tlast_error      (tlast_error),
    .element_error    (element_error),
    .coord_error      (coord_error),
    .bank_busy        (bank_busy),
    .quot_empty       (quot_empty),
    .wback_busy       (wback_busy),
    .eval_write       (eval_write),
    .eval_data        (fold_data)
  );

  // ==========================================================================
  // Table input
  // ==========================================================================

  logic              table_valid;
  logic [ELEM_W-1:0] table_data;
  logic              table_tlast_error;
  logic              table_take;

  mqb_table_in u_table_in (
    .core_clk            (core_clk),
    .rst_n               (core_rst_int_n),
    .scan_en             (scan_en),
    .table_tdata         (table_tdata),
    .table_tvalid        (table_tvalid),
    .table_tlast         (table_tlast),
    .table_tready        (table_tready),
    .level_start         (level_start),
    .level_stream        (level_stream),
    .level_log           (level_log),
    .element_valid       (table_valid),
    .element_data        (table_data),
    .element_tlast_error (table_tlast_error),
    .element_take        (table_take),
    .element_range_error (element_error)
  );

  // ==========================================================================
  // Coordinate unit
  // ==========================================================================

  logic              coord_ready;
  logic              mult_load;
  logic [ELEM_W-1:0] mult_b;
  logic [ELEM_W-1:0] mult_b3;

  mqb_coord u_coord (
    .core_clk      (core_clk),
    .rst_n         (core_rst_int_n),
    .scan_en       (scan_en),
    .level_start   (level_start),
    .level_slot    (level_slot),
    .store_read    (coord_ren),
    .store_address (coord_raddr),
    .store_data    (coord_rdata),
    .mult_load     (mult_load),
    .mult_b        (mult_b),
    .mult_b3       (mult_b3),
    .ready         (coord_ready),
    .range_error   (coord_error)
  );

  // ==========================================================================
  // Subtract-and-fold unit
  // ==========================================================================

  logic                           bank_pair_request;
  logic                           bank_read_valid;
  logic [ELEM_W-1:0]              bank_read_data;
  logic [ENGINES-1:0]             op_valid;
  logic [ENGINES-1:0]             op_ready;
  logic [ELEM_W-1:0]              op_a;
  logic [ENGINES-1:0]             res_valid;
  logic [ENGINES-1:0]             res_ready;
  logic [ENGINES-1:0][ELEM_W-1:0] res_data;
  logic                           quot_push;
  logic                           quot_close;
  logic                           quot_last;
  logic                           quot_full;
  logic                           bank_write;
  logic                           wback_load;
  logic                           wback_close;

  mqb_fold u_fold (
    .core_clk          (core_clk),
    .rst_n             (core_rst_int_n),
    .scan_en           (scan_en),
    .level_start       (level_start),
    .level_log         (level_log),
    .level_stream      (level_stream),
    .level_write_back  (level_write_back),
    .level_evaluation  (level_evaluation),
    .coord_ready       (coord_ready),
    .level_end         (level_end),
    .tlast_error       (tlast_error),
    .table_valid       (table_valid),
    .table_data        (table_data),
    .table_tlast_error (table_tlast_error),
    .table_take        (table_take),
    .bank_pair_request (bank_pair_request),
    .bank_read_valid   (bank_read_valid),
    .bank_read_data    (bank_read_data),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_a              (op_a),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .quot_push         (quot_push),
    .quot_close        (quot_close),
    .quot_last         (quot_last),
    .quot_full         (quot_full),
    .fold_data         (fold_data),
    .fold_last         (fold_last),
    .bank_write        (bank_write),
    .wback_load        (wback_load),
    .wback_close       (wback_close),
    .wback_busy        (wback_busy),
    .eval_write        (eval_write)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  // One register on each side of every engine chain. In functional mode
  // the ports' budgets are half the period, and an engine may sit 150 um
  // from its scan pins; the registers stand near the pins, and the engine
  // pins get a whole cycle. Shift then takes one cycle more at each end.
  // These registers stay out of the top's own chains.
  localparam int ENGINE_CHAINS = ENGINES * ENGINE_SCAN_CHAINS;

  logic [ENGINE_CHAINS-1:0] scan_pipe_in_q;
  logic [ENGINE_CHAINS-1:0] scan_pipe_out_q;
  logic [ENGINE_CHAINS-1:0] engine_scan_out;

  always_ff @(posedge core_clk) begin
    scan_pipe_in_q  <= scan_in[TOP_CHAINS +: ENGINE_CHAINS];
    scan_pipe_out_q <= engine_scan_out;
  end

  assign scan_out[TOP_CHAINS +: ENGINE_CHAINS] = scan_pipe_out_q;

  for (genvar k = 0; k < ENGINES; k++) begin : gen_engine
    mqb_engine u_engine (
      .core_clk  (core_clk),
      .rst_n     (core_rst_int_n),
      .op_valid  (op_valid[k]),
      .op_ready  (op_ready[k]),
      .op_a      (op_a),
      .mult_load (mult_load),
      .mult_b    (mult_b),
      .mult_b3   (mult_b3),
      .res_valid (res_valid[k]),
      .res_ready (res_ready[k]),
      .res_data  (res_data[k]),
      .scan_en   (scan_en),
      .scan_in   (scan_pipe_in_q[ENGINE_SCAN_CHAINS*k +: ENGINE_SCAN_CHAINS]),
      .scan_out  (engine_scan_out[ENGINE_SCAN_CHAINS*k +: ENGINE_SCAN_CHAINS])
    );
  end

  // Top-level chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Banks, write-back and quotient buffer
  // ==========================================================================

  mqb_bank u_bank (
    .core_clk      (core_clk),
    .rst_n         (core_rst_int_n),
    .scan_en       (scan_en),
    .level_start   (level_start),
    .level_log     (level_log),
    .level_read_b  (level_read_b),
    .level_write_b (level_write_b),
    .pair_request  (bank_pair_request),
    .read_valid    (bank_read_valid),
    .read_data     (bank_read_data),
    .write_valid   (bank_write),
    .write_data    (fold_data),
    .write_busy    (bank_busy)
  );

  mqb_wback u_wback (
    .core_clk     (core_clk),
    .rst_n        (core_rst_int_n),
    .scan_en      (scan_en),
    .load         (wback_load),
    .close        (wback_close),
    .data         (fold_data),
    .last         (fold_last),
    .busy         (wback_busy),
    .wback_tdata  (wback_tdata),
    .wback_tvalid (wback_tvalid),
    .wback_tlast  (wback_tlast),
    .wback_tready (wback_tready)
  );

  mqb_quot u_quot (
    .core_clk    (core_clk),
    .rst_n       (core_rst_int_n),
    .scan_en     (scan_en),
    .push        (quot_push),
    .push_close  (quot_close),
    .push_last   (quot_last),
    .push_data   (op_a),
    .full        (quot_full),
    .empty       (quot_empty),
    .quot_tdata  (quot_tdata),
    .quot_tvalid (quot_tvalid),
    .quot_tlast  (quot_tlast),
    .quot_tready (quot_tready)
  );

  // ==========================================================================
  // Simulation checks
  // ==========================================================================

  // The checks reach into the units by hierarchical references, which
  // synthesis does not accept, so their instances are left out of it too.
`ifndef SYNTHESIS
  // Every gated clock against its domain's clock at the ports, taken from
  // the output of each clock gate. A probe bound to every gate counts them,
  // and stops the run on a gate missing from the lists below, which hold 25
  // gates of the units, seven for each engine (its own five and two store
  // entries), twelve bank macros and the coordinate store's write port.
  localparam int CHECKED_GATES = 25 + 7 * ENGINES + 8 + 4 + 1;

  bind mqb_clock_gate mqb_clock_gate_probe u_probe (
    .clk  (clk),
    .gclk (gclk)
  );

  // Compared at the first clock edge, after every probe has counted
  initial begin
    @(posedge core_clk);
    if (mqb_clock_gate_count::found != CHECKED_GATES) begin
      $error("%0d clock gates, %0d of them checked (%m)", mqb_clock_gate_count::found, CHECKED_GATES);
    end
  end

  mqb_clock_check #(
    .CLOCKS (25)
  ) u_unit_clock_check (
    .port_clk (core_clk),
    .gclk     ({u_table_in.u_element_gate.gclk,
                u_seq.u_eval_gate.gclk,
                u_coord.gen_word[0].u_word_gate.gclk,
                u_coord.gen_word[1].u_word_gate.gclk,
                u_coord.gen_word[2].u_word_gate.gclk,
                u_coord.gen_word[3].u_word_gate.gclk,
                u_coord.u_triple_gate.gclk,
                u_coord_store.u_read_clock.u_gate.gclk,
                u_fold.u_held_gate.gclk,
                u_fold.u_upper_gate.gclk,
                u_fold.u_diff_gate.gclk,
                u_fold.u_operand_gate.gclk,
                u_fold.u_product_gate.gclk,
                u_fold.u_add.u_sum_gate.gclk,
                u_fold.u_add.u_result_gate.gclk,
                u_bank.u_a_write_gate.gclk,
                u_bank.u_a_read_gate.gclk,
                u_bank.u_b_write_gate.gclk,
                u_bank.u_b_read_gate.gclk,
                u_wback.u_data_gate.gclk,
                u_quot.u_write_gate.gclk,
                u_quot.u_head_gate.gclk,
                u_quot.u_second_gate.gclk,
                u_quot.gen_q[0].u_sram.u_clock.u_gate.gclk,
                u_quot.gen_q[1].u_sram.u_clock.u_gate.gclk})
  );

  for (genvar k = 0; k < ENGINES; k++) begin : gen_engine_check
    mqb_clock_check #(
      .CLOCKS (5)
    ) u_clock_check (
      .port_clk (core_clk),
      .gclk     ({gen_engine[k].u_engine.u_multiple_gate.gclk,
                  gen_engine[k].u_engine.u_operand_gate.gclk,
                  gen_engine[k].u_engine.u_loop_gate.gclk,
                  gen_engine[k].u_engine.u_flag_gate.gclk,
                  gen_engine[k].u_engine.u_result_gate.gclk})
    );
  end

  // Lower-element store, two entries an engine
  for (genvar e = 0; e < 2 * ENGINES; e++) begin : gen_store_check
    mqb_clock_check u_clock_check (
      .port_clk (core_clk),
      .gclk     (u_fold.gen_store[e].u_entry_gate.gclk)
    );
  end

  for (genvar m = 0; m < 8; m++) begin : gen_bank_a_check
    mqb_clock_check u_clock_check (
      .port_clk (core_clk),
      .gclk     (u_bank.gen_a[m].u_sram.u_clock.u_gate.gclk)
    );
  end

  for (genvar m = 0; m < 4; m++) begin : gen_bank_b_check
    mqb_clock_check u_clock_check (
      .port_clk (core_clk),
      .gclk     (u_bank.gen_b[m].u_sram.u_clock.u_gate.gclk)
    );
  end

  mqb_clock_check u_fabric_clock_check (
    .port_clk (fabric_clk),
    .gclk     (u_coord_store.u_write_clock.u_gate.gclk)
  );

  // Register gates whose extra edges change only power. Each must pass an
  // edge exactly when its registers load.
  for (genvar k = 0; k < ENGINES; k++) begin : gen_multiple_check
    mqb_gate_load_check u_load_check (
      .clk     (core_clk),
      .rst_n   (core_rst_int_n),
      .scan_en (scan_en),
      .gclk    (gen_engine[k].u_engine.u_multiple_gate.gclk),
      .load    (mult_load)
    );
  end

  // Bank read data registers, which load as a read returns
  mqb_gate_load_check u_bank_a_read_check (
    .clk     (core_clk),
    .rst_n   (core_rst_int_n),
    .scan_en (scan_en),
    .gclk    (u_bank.u_a_read_gate.gclk),
    .load    (|u_bank.a_reading)
  );

  mqb_gate_load_check u_bank_b_read_check (
    .clk     (core_clk),
    .rst_n   (core_rst_int_n),
    .scan_en (scan_en),
    .gclk    (u_bank.u_b_read_gate.gclk),
    .load    (|u_bank.b_reading)
  );
`endif

endmodule
