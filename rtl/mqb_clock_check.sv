// ============================================================================
// mqb_clock_check.sv : simulation check of gated clocks against a port
// ============================================================================

module mqb_clock_check #(
  parameter int CLOCKS = 1
) (
  input  logic              port_clk,
  input  logic [0:CLOCKS-1] gclk
);

`ifndef SYNTHESIS
  // A gated clock may rise only in the time step in which the port clock
  // rises. The two edges can be seen in either order within that step, so a
  // port clock that is high while its last rise seen is older than its last
  // fall is rising now.
  realtime port_rise = -1.0;
  realtime port_fall = -1.0;

  always @(posedge port_clk) begin
    port_rise = $realtime;
  end

  always @(negedge port_clk) begin
    port_fall = $realtime;
  end

  for (genvar i = 0; i < CLOCKS; i++) begin : gen_clock
    always @(posedge gclk[i]) begin
      if (port_clk !== 1'b1 || (port_rise > port_fall && port_rise != $realtime)) begin
        $error("gated clock rose without its port clock (%m)");
      end
    end
  end
`endif

endmodule
