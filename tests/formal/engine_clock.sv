// ============================================================================
// engine_clock.sv : core clock and cycle-stable inputs for the miter
// ============================================================================

// The engine's clock gates are latches, so the proof runs with one solver
// step per clock phase, and the clock toggles at every step. Inputs change
// only with the rising edge, as they come from the neighbour's flip-flops.
module engine_clock (
  input wire         rst_n,
  input wire         op_valid,
  input wire [255:0] op_a,
  input wire         mult_load,
  input wire [255:0] mult_b,
  input wire [255:0] mult_b3,
  input wire         res_ready,
  input wire [2:0]   scan_in
);

  reg core_clk = 1'b0;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  always @($global_clock) begin
    if (!$rose(core_clk)) begin
      assume ($stable(rst_n));
      assume ($stable(op_valid));
      assume ($stable(op_a));
      assume ($stable(mult_load));
      assume ($stable(mult_b));
      assume ($stable(mult_b3));
      assume ($stable(res_ready));
      assume ($stable(scan_in));
    end
  end

  engine_miter miter (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_a      (op_a),
    .mult_load (mult_load),
    .mult_b    (mult_b),
    .mult_b3   (mult_b3),
    .res_ready (res_ready),
    .scan_in   (scan_in)
  );

endmodule
