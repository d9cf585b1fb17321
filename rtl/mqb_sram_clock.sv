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

  // The enable is the ce that the port samples at the edge it passes, and
  // reset holds the gate open
  mqb_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
