// ============================================================================
// mqb_gate_load_check.sv : simulation check of register clock gate edges
// ============================================================================

module mqb_gate_load_check (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gclk,
  input  logic load
);

`ifndef SYNTHESIS
  // Every cycle in which the registers behind the gate load must pass an
  // edge, and outside reset and scan shift no other cycle may. The values
  // seen at a falling edge of clk are those that the next rising edge
  // samples. A reset or scan enable that arrives in the low phase opens
  // the gate for that rising edge, so an idle cycle also needs both
  // inactive at the rising edge.
  logic loading   = 1'b0;
  logic idle      = 1'b0;
  logic quiet     = 1'b0;
  logic edge_seen = 1'b0;

  always @(posedge gclk) begin
    edge_seen = 1'b1;
  end

  always @(posedge clk) begin
    quiet = (rst_n === 1'b1) && (scan_en === 1'b0);
  end

  always @(negedge clk) begin
    if (loading === 1'b1 && !edge_seen) begin
      $error("register clock gate passed no edge for a load (%m)");
    end
    if (idle === 1'b1 && quiet && edge_seen) begin
      $error("register clock gate passed an edge without a load (%m)");
    end
    loading   = load;
    idle      = (load === 1'b0) && (rst_n === 1'b1) && (scan_en === 1'b0);
    edge_seen = 1'b0;
  end
`endif

endmodule
