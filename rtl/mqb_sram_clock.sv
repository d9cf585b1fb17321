// ============================================================================
// mqb_sram_clock.sv : clock gate of one SRAM port
// ============================================================================

module mqb_sram_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ce,
  output logic gclk
);

  // The enable is the ce that the port samples at the edge it passes.
  // Reset holds the gate open, so that a macro caught in an access by its
  // domain's reset samples ce low on the next edges, as without the gate.
  mqb_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
