// ============================================================================
// mqb_bank.sv : ping-pong element banks and their addressing
// ============================================================================

module mqb_bank
  import mqb_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Level
  input  logic              level_start,
  input  logic [4:0]        level_log,
  input  logic              level_read_b,
  input  logic              level_write_b,

  // Pair reads, lower then upper
  input  logic              pair_request,
  output logic              read_valid,
  output logic [ELEM_W-1:0] read_data,

  // Writes in index order
  input  logic              write_valid,
  input  logic [ELEM_W-1:0] write_data,
  output logic              write_busy
);

  localparam int A_MACROS = 8;
  localparam int B_MACROS = 4;

  // ==========================================================================
  // Element indices
  // ==========================================================================

  logic [9:0]  pair_index;
  logic        upper_next;
  logic [10:0] upper_offset;
  logic [10:0] read_element;
  logic [10:0] write_element;
  logic        read_request;

  // The upper element of pair i is i + N/2, where N/2 = 2^level_log
  assign upper_offset = 11'd1 << level_log;
  assign read_element = upper_next ? ({1'b0, pair_index} | upper_offset) : {1'b0, pair_index};
  assign read_request = pair_request | upper_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upper_next    <= 1'b0;
      pair_index    <= '0;
      write_element <= '0;
    end else begin
      upper_next <= pair_request;
      if (level_start) begin
        pair_index <= '0;
      end else if (upper_next) begin
        pair_index <= pair_index + 10'd1;
      end
      if (level_start) begin
        write_element <= '0;
      end else if (write_valid) begin
        write_element <= write_element + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Bank A, element i in macro i[10:8], word i[7:0]
  // ==========================================================================

  logic                a_read;
  logic                a_write;
  logic [A_MACROS-1:0] a_read_select;
  logic [A_MACROS-1:0] a_write_select;
  logic [A_MACROS-1:0] a_select;
  logic                a_we;
  logic [7:0]          a_address;
  logic [ELEM_W-1:0]   a_wdata;
  logic [A_MACROS-1:0] a_reading;
  logic                a_read_valid;
  logic [ELEM_W-1:0]   a_read_data;
  logic [ELEM_W-1:0]   a_read_next;
  logic [ELEM_W-1:0]   a_rdata [A_MACROS];
  logic                a_write_clk;
  logic                a_read_clk;

  assign a_read         = read_request & ~level_read_b;
  assign a_write        = write_valid & ~level_write_b;
  assign a_read_select  = {A_MACROS{a_read}} & (A_MACROS'(1) << read_element[10:8]);
  assign a_write_select = {A_MACROS{a_write}} & (A_MACROS'(1) << write_element[10:8]);

  // One control register drives every macro of the bank
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_select  <= '0;
      a_we      <= 1'b0;
      a_reading <= '0;
    end else begin
      a_select  <= a_read_select | a_write_select;
      a_we      <= a_write;
      a_reading <= a_select & {A_MACROS{~a_we}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (a_read | a_write) begin
      a_address <= a_write ? write_element[7:0] : read_element[7:0];
    end
  end

  mqb_clock_gate u_a_write_gate (
    .clk         (core_clk),
    .enable      (a_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (a_write_clk)
  );

  always_ff @(posedge a_write_clk) begin
    a_wdata <= write_data;
  end

  for (genvar m = 0; m < A_MACROS; m++) begin : gen_a
    mqb_sram_256x256 u_sram (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (a_select[m]),
      .we      (a_we),
      .addr    (a_address),
      .wdata   (a_wdata),
      .rdata   (a_rdata[m])
    );
  end

  // Read data registered beside the bank, after the macro select
  always_comb begin
    a_read_next = '0;
    for (int m = 0; m < A_MACROS; m++) begin
      a_read_next = a_read_next | (a_rdata[m] & {ELEM_W{a_reading[m]}});
    end
  end

  mqb_clock_gate u_a_read_gate (
    .clk         (core_clk),
    .enable      ((|a_reading) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (a_read_clk)
  );

  always_ff @(posedge a_read_clk) begin
    a_read_data <= a_read_next;
  end

  // ==========================================================================
  // Bank B, element i in macro i[9:8], word i[7:0]
  // ==========================================================================

  logic                b_read;
  logic                b_write;
  logic [B_MACROS-1:0] b_read_select;
  logic [B_MACROS-1:0] b_write_select;
  logic [B_MACROS-1:0] b_select;
  logic                b_we;
  logic [7:0]          b_address;
  logic [ELEM_W-1:0]   b_wdata;
  logic [B_MACROS-1:0] b_reading;
  logic                b_read_valid;
  logic [ELEM_W-1:0]   b_read_data;
  logic [ELEM_W-1:0]   b_read_next;
  logic [ELEM_W-1:0]   b_rdata [B_MACROS];
  logic                b_write_clk;
  logic                b_read_clk;

  assign b_read         = read_request & level_read_b;
  assign b_write        = write_valid & level_write_b;
  assign b_read_select  = {B_MACROS{b_read}} & (B_MACROS'(1) << read_element[9:8]);
  assign b_write_select = {B_MACROS{b_write}} & (B_MACROS'(1) << write_element[9:8]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_select  <= '0;
      b_we      <= 1'b0;
      b_reading <= '0;
    end else begin
      b_select  <= b_read_select | b_write_select;
      b_we      <= b_write;
      b_reading <= b_select & {B_MACROS{~b_we}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (b_read | b_write) begin
      b_address <= b_write ? write_element[7:0] : read_element[7:0];
    end
  end

  mqb_clock_gate u_b_write_gate (
    .clk         (core_clk),
    .enable      (b_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (b_write_clk)
  );

  always_ff @(posedge b_write_clk) begin
    b_wdata <= write_data;
  end

  for (genvar m = 0; m < B_MACROS; m++) begin : gen_b
    mqb_sram_256x256 u_sram (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (b_select[m]),
      .we      (b_we),
      .addr    (b_address),
      .wdata   (b_wdata),
      .rdata   (b_rdata[m])
    );
  end

  always_comb begin
    b_read_next = '0;
    for (int m = 0; m < B_MACROS; m++) begin
      b_read_next = b_read_next | (b_rdata[m] & {ELEM_W{b_reading[m]}});
    end
  end

  mqb_clock_gate u_b_read_gate (
    .clk         (core_clk),
    .enable      ((|b_reading) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (b_read_clk)
  );

  always_ff @(posedge b_read_clk) begin
    b_read_data <= b_read_next;
  end

  // ==========================================================================
  // Read and write status
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_read_valid <= 1'b0;
      b_read_valid <= 1'b0;
    end else begin
      a_read_valid <= |a_reading;
      b_read_valid <= |b_reading;
    end
  end

  assign read_valid = a_read_valid | b_read_valid;
  assign read_data  = level_read_b ? b_read_data : a_read_data;
  assign write_busy = a_we | b_we;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No macro is asked for a read and a write in one cycle. An unknown reset, as before the
  // first clock edges in a four-state simulation, disables the checks too.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (a_read_select & a_write_select) == '0);
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (b_read_select & b_write_select) == '0);

endmodule
