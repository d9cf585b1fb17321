// ============================================================================
// mqb_sram_256x256.sv : single-port 256 by 256 SRAM
// ============================================================================

module mqb_sram_256x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic sram_clk;

  mqb_sram_clock u_clock (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (ce),
    .gclk    (sram_clk)
  );

  mqb_sram_access_check u_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .sram_clk (sram_clk),
    .ce       (ce)
  );

  // Read data follows in the next cycle
  fakeram7_256x256 u_sram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
