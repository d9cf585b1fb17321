// ============================================================================
// mqb_clock_gate_probe.sv : simulation probe bound to every clock gate
// ============================================================================

module mqb_clock_gate_probe (
  input  logic clk,
  input  logic gclk
);

`ifndef SYNTHESIS
  // Counted at time zero for the top's clock check
  initial begin
    mqb.clock_gates_found++;
  end

  // Output against the gate's own clock, which also covers a gate missing
  // from the top's lists
  always @(posedge gclk) begin
    if (clk !== 1'b1) begin
      $error("clock gate output rose while its clock was low (%m)");
    end
  end
`endif

endmodule
