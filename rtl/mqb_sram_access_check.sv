// ============================================================================
// mqb_sram_access_check.sv : simulation check of SRAM clock edges
// ============================================================================

module mqb_sram_access_check (
  input  logic clk,
  input  logic sram_clk,
  input  logic ce
);

`ifndef SYNTHESIS
  // Every cycle with ce high must reach the macro as an edge of sram_clk.
  // The ce seen at a falling edge of clk is the one that the next rising
  // edge samples.
  logic access    = 1'b0;
  logic edge_seen = 1'b0;

  always @(posedge sram_clk) begin
    edge_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (access === 1'b1 && !edge_seen) begin
      $error("SRAM clock gate passed no edge for an access (%m)");
    end
    access    = ce;
    edge_seen = 1'b0;
  end
`endif

endmodule
