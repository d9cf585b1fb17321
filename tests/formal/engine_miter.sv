// ============================================================================
// engine_miter.sv : engine against a mutated copy, shared inputs
// ============================================================================

module engine_miter
  import mqb_pkg::*;
#(
  // The mutant's post stage flags hold through a reset (mutant 0)
  parameter bit MUTANT_FLAGS_HELD_IN_RESET = 1'b0,

  // Shortest reset, in edges. One edge is outside the specification and
  // is used only to look for counterexamples.
  parameter int MIN_RESET_EDGES = 2
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          op_valid,
  input  logic [ELEM_W-1:0]             op_a,
  input  logic                          mult_load,
  input  logic [ELEM_W-1:0]             mult_b,
  input  logic [ELEM_W-1:0]             mult_b3,
  input  logic                          res_ready,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in
);

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic                          reference_op_ready;
  logic                          reference_res_valid;
  logic [ELEM_W-1:0]             reference_res_data;
  logic [ENGINE_SCAN_CHAINS-1:0] reference_scan_out;
  logic                          mutant_op_ready;
  logic                          mutant_res_valid;
  logic [ELEM_W-1:0]             mutant_res_data;
  logic [ENGINE_SCAN_CHAINS-1:0] mutant_scan_out;

  mqb_engine reference (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_ready  (reference_op_ready),
    .op_a      (op_a),
    .mult_load (mult_load),
    .mult_b    (mult_b),
    .mult_b3   (mult_b3),
    .res_valid (reference_res_valid),
    .res_ready (res_ready),
    .res_data  (reference_res_data),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (reference_scan_out)
  );

  mqb_engine_mutant mutant (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_ready  (mutant_op_ready),
    .op_a      (op_a),
    .mult_load (mult_load),
    .mult_b    (mult_b),
    .mult_b3   (mult_b3),
    .res_valid (mutant_res_valid),
    .res_ready (res_ready),
    .res_data  (mutant_res_data),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (mutant_scan_out)
  );

  // ==========================================================================
  // Reset history
  // ==========================================================================

  // Consecutive edges that sampled rst_n low, saturating at 2, and whether
  // the first reset of the run has had its edges
  logic [1:0] reset_edges = 2'd0;
  logic       started     = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (!rst_n && reset_edges >= 2'(MIN_RESET_EDGES - 1)) begin
      started <= 1'b1;
    end
  end

  // The run opens with a reset, and every reset lasts at least two edges.
  // The top holds the engine's reset for the core reset's minimum
  // length (Pyay-MQB Interface, section Resets, Minimum lengths: 16 core
  // cycles), which the core reset synchronizer passes on.
  always_comb begin
    if (!started || (reset_edges != 2'd0 && reset_edges < 2'(MIN_RESET_EDGES))) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Interface equality
  // ==========================================================================

  always_comb begin
    if (started) begin
      assert (mutant_op_ready == reference_op_ready);
      assert (mutant_res_valid == reference_res_valid);
      assert (mutant_scan_out == reference_scan_out);
      if (reference_res_valid) begin
        assert (mutant_res_data == reference_res_data);
      end
    end
  end

`ifdef PRODUCT_COVER

  // ==========================================================================
  // Reachability of the checked states
  // ==========================================================================

  always_comb begin
    cover (started && reference.loop_done);
    cover (started && reference_res_valid && mutant_res_valid);
  end

`endif

`ifdef FIXED_DATA

  // ==========================================================================
  // Fixed data for counterexample search
  // ==========================================================================

  // One operand and one coordinate, both below p as the Pyay-MQB
  // Specification requires (section Montgomery engine, Algorithm), an
  // operand always offered and every product taken. Only the reset and the
  // start state are free, which keeps a search over whole products short.
  localparam logic [ELEM_W-1:0] FIXED_A = P - 256'd2;
  localparam logic [ELEM_W-1:0] FIXED_B = P - 256'd3;

  always_comb begin
    assume (op_valid && res_ready && !mult_load);
    assume (op_a == FIXED_A);
    assume (mult_b == FIXED_B);
    assume (mult_b3 == 256'(3 * FIXED_B));
  end

`endif

`ifndef OUTPUTS_ONLY

  // ==========================================================================
  // Helper invariants
  // ==========================================================================

  // Reference control, shared by both copies once the first reset has acted
  logic                   operand_waiting;
  logic                   loop_active;
  logic                   loop_first;
  logic                   loop_done;
  logic [2:0]             post_step;
  logic                   post_idle;
  logic                   res_valid;

  assign operand_waiting = reference.operand_waiting;
  assign loop_active     = reference.loop_active;
  assign loop_first      = reference.loop_first;
  assign loop_done       = reference.loop_done;
  assign post_step       = reference.post_step;
  assign post_idle       = reference.post_idle;
  assign res_valid       = reference.res_valid;

  // A reset edge leaves every control register at its reset value
  always_comb begin
    assert (reset_edges != 2'd3);
    if (reset_edges != 2'd0) begin
      assert (!operand_waiting && !loop_active && !loop_first && !loop_done);
      assert (post_step == 3'b000 && post_idle && !res_valid);
      assert (reference.iteration == '0 && reference.in_flight == 2'd0 && !reference.op_ready);
    end
  end

  always_comb begin
    if (started) begin

      // Control equal
      assert (mutant.operand_waiting == reference.operand_waiting);
      assert (mutant.loop_active == reference.loop_active);
      assert (mutant.loop_first == reference.loop_first);
      assert (mutant.iteration == reference.iteration);
      assert (mutant.loop_done == reference.loop_done);
      assert (mutant.post_step == reference.post_step);
      assert (mutant.post_idle == reference.post_idle);
      assert (mutant.in_flight == reference.in_flight);
      assert (mutant.op_ready == reference.op_ready);
      assert (mutant.res_valid == reference.res_valid);

      // Post stage sequence
      assert (post_idle == (post_step == 3'b000));
      assert (post_step == 3'b000 || post_step == 3'b001 || post_step == 3'b010 || post_step == 3'b100);
      assert (!res_valid || post_step == 3'b000);
      assert (!loop_first || loop_active);

      // Multiples equal
      assert (mutant.u_loop.multiple_one == reference.u_loop.multiple_one);
      assert (mutant.u_loop.multiple_three == reference.u_loop.multiple_three);

      // Operand equal from its take, digits while the loop runs
      if (operand_waiting || loop_active) begin
        assert (mutant.u_loop.operand == reference.u_loop.operand);
      end
      if (loop_active) begin
        assert (mutant.u_loop.digit == reference.u_loop.digit);
        assert (mutant.u_loop.quotient == reference.u_loop.quotient);
      end

      // Loop sum from iteration 0 until the post stage captures it
      if ((loop_active && !loop_first) || loop_done) begin
        assert (mutant.u_loop.sum == reference.u_loop.sum);
        assert (mutant.u_loop.carry == reference.u_loop.carry);
        assert (mutant.u_loop.carry_low == reference.u_loop.carry_low);
      end

      // Post stage equal from capture until the product is taken
      if (post_step != 3'b000 || res_valid) begin
        assert (mutant.u_post.result == reference.u_post.result);
      end
      if (post_step != 3'b000) begin
        assert (mutant.u_post.carry_held == reference.u_post.carry_held);
        assert (mutant.u_post.ones_held == reference.u_post.ones_held);
        assert (mutant.u_post.subtract == reference.u_post.subtract);
      end

      // Subtract flag set only for step 2, or for the edge after a reset's
      // first edge, which the second edge clears
      assert (!reference.u_post.subtract || post_step[2] || reset_edges == 2'd1);
      if (MUTANT_FLAGS_HELD_IN_RESET) begin
        assert (!mutant.u_post.subtract || post_step[2] || reset_edges != 2'd0);
      end else begin
        assert (!mutant.u_post.subtract || post_step[2] || reset_edges == 2'd1);
      end

    end
  end

`endif

endmodule
