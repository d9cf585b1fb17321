// ============================================================================
// mqb_reset_sync.sv : reset pin synchronizer for one clock domain
// ============================================================================

module mqb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  // Assertion and release both wait for the clock, so every register of the
  // domain enters reset on the same edge as the gated handshake outputs.
  always_ff @(posedge clk) begin
    stage[0] <= rst_pin_n;
    stage[1] <= stage[0];
  end

  // Test bypass, as kit cells that synthesis keeps. With test_mode low
  // the pin's AND term is held at 0, so timing and the crossing search see
  // no path from the pin past the synchronizer. A mux left to synthesis
  // came out with a consensus term that passed the pin in either mode.
  // Each synchronizer has its own inverter beside its AND-OR cell: one
  // shared inverter drove both, far apart, with 0.52 ns of slew, and
  // layout repair leaves a net that case analysis holds constant alone.
  logic test_mode_n;

  INVx2_ASAP7_75t_L u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (test_mode_n),
    .B2 (stage[1]),
    .Y  (rst_n)
  );

endmodule
