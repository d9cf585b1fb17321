// ============================================================================
// mqb_coord_store.sv : two-clock 128 by 64 coordinate register file
// ============================================================================

module mqb_coord_store (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  // Each port's clock passes only with its enable
  logic write_clk;
  logic read_clk;

  mqb_sram_clock u_write_clock (
    .clk     (wclk),
    .rst_n   (wrst_n),
    .scan_en (scan_en),
    .ce      (wen),
    .gclk    (write_clk)
  );

  mqb_sram_clock u_read_clock (
    .clk     (rclk),
    .rst_n   (rrst_n),
    .scan_en (scan_en),
    .ce      (ren),
    .gclk    (read_clk)
  );

  mqb_sram_access_check u_write_check (
    .clk      (wclk),
    .rst_n    (wrst_n),
    .scan_en  (scan_en),
    .sram_clk (write_clk),
    .ce       (wen)
  );

  mqb_sram_access_check u_read_check (
    .clk      (rclk),
    .rst_n    (rrst_n),
    .scan_en  (scan_en),
    .sram_clk (read_clk),
    .ce       (ren)
  );

  // A mask bit of 1 writes its data bit
  fakeregfile_128x64 u_regfile (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
