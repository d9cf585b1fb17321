// ============================================================================
// mqb_sram_access_check.sv : simulation check of SRAM clock edges
// ============================================================================

module mqb_sram_access_check (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic sram_clk,
  input  logic ce
);

`ifndef SYNTHESIS
  // Every cycle with ce high must reach the macro as an edge of sram_clk,
  // and outside reset and scan shift no other cycle may. The values seen at
  // a falling edge of clk are those that the next rising edge samples.
  logic access    = 1'b0;
  logic idle      = 1'b0;
  logic edge_seen = 1'b0;

  always @(posedge sram_clk) begin
    edge_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (access === 1'b1 && !edge_seen) begin
      $error("SRAM clock gate passed no edge for an access (%m)");
    end
    if (idle === 1'b1 && edge_seen) begin
      $error("SRAM clock gate passed an edge without an access (%m)");
    end
    access    = ce;
    idle      = (ce === 1'b0) && (rst_n === 1'b1) && (scan_en === 1'b0);
    edge_seen = 1'b0;
  end
`endif

endmodule
