// ============================================================================
// mqb_clock_gate_probe.sv : simulation probe bound to every clock gate
// ============================================================================

`ifndef SYNTHESIS
// Clock gates that carry a probe, for the top's clock check
class mqb_clock_gate_count;
  static int found = 0;
endclass

module mqb_clock_gate_probe (
  input  logic clk,
  input  logic gclk
);

  // Counted at time zero
  initial begin
    mqb_clock_gate_count::found++;
  end

  // Output against the gate's own clock, which also covers a gate missing
  // from the top's lists
  always @(posedge gclk) begin
    if (clk !== 1'b1) begin
      $error("clock gate output rose while its clock was low (%m)");
    end
  end

endmodule
`endif
