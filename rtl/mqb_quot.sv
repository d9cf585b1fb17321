// ============================================================================
// mqb_quot.sv : quotient buffer and quotient stream master
// ============================================================================

module mqb_quot
  import mqb_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Push from the fold unit
  input  logic              push,
  input  logic              push_close,
  input  logic              push_last,
  input  logic [ELEM_W-1:0] push_data,
  output logic              full,
  output logic              empty,

  // AXI4-Stream master
  output logic [ELEM_W-1:0] quot_tdata,
  output logic              quot_tvalid,
  output logic              quot_tlast,
  input  logic              quot_tready
);

  localparam int ENTRIES = 128;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Entry k lives in macro k[0], word k[6:1]. The pointers carry a wrap bit.
  logic [7:0] push_pointer;
  logic [7:0] read_pointer;
  logic [7:0] used;
  logic       write_valid;
  logic       read_issue;

  assign used = push_pointer - read_pointer;

  // The fold unit pushes one cycle after it sees full low, so a push in flight counts here
  assign full = used[7] | (push & (used == 8'(ENTRIES - 1)));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic [ELEM_W-1:0] write_data;
  logic              write_last;
  logic [6:0]        write_entry;
  logic              write_clk;

  mqb_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // The closing beat of an abort carries zero data
  always_ff @(posedge write_clk) begin
    write_data  <= push_data & {ELEM_W{~push_close}};
    write_last  <= push_last;
    write_entry <= push_pointer[6:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push;
    end
  end

  // TLAST of each entry
  logic [ENTRIES-1:0] last_flag;

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      last_flag[write_entry] <= write_last;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // quot_tdata comes from the head register. The second register takes read data that
  // arrives while the head is held.
  logic              head_valid;
  logic [ELEM_W-1:0] head_data;
  logic              head_last;
  logic              second_valid;
  logic [ELEM_W-1:0] second_data;
  logic              second_last;
  logic              arriving;
  logic              arriving_macro;
  logic              arriving_last;
  logic [ELEM_W-1:0] arriving_data;
  logic              pop;
  logic              head_free;
  logic              head_load;
  logic              second_load;
  logic [1:0]        queued;
  logic              head_clk;
  logic              second_clk;

  assign pop         = head_valid & quot_tready;
  assign head_free   = ~head_valid | pop;
  assign head_load   = head_free & (second_valid | arriving);
  assign second_load = arriving & (second_valid | ~head_free);

  // Entries held or in flight, by the registers alone. A pop in this cycle
  // is not counted, so that a read, and with it the macro's clock enable,
  // never waits on quot_tready.
  assign queued = 2'(head_valid) + 2'(second_valid) + 2'(arriving);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= head_load | ~head_free;
      second_valid <= second_load | (second_valid & ~head_free);
    end
  end

  mqb_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= second_valid ? second_data : arriving_data;
  end

  // TLAST is reset, so that the port shows no unknown control value
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_last <= 1'b0;
    end else if (head_load) begin
      head_last <= second_valid ? second_last : arriving_last;
    end
  end

  mqb_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (second_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= arriving_data;
    second_last <= arriving_last;
  end

  assign quot_tdata  = head_data;
  assign quot_tlast  = head_last;
  assign quot_tvalid = head_valid & rst_n;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // A read waits while the write stage uses its macro
  logic       written;
  logic [1:0] macro_write;
  logic [1:0] macro_read;
  logic [ELEM_W-1:0] macro_rdata [2];

  assign written    = (used - 8'(write_valid)) != 8'd0;
  assign read_issue = written & (queued < 2'd2) & ~(write_valid & (write_entry[0] == read_pointer[0]));

  for (genvar m = 0; m < 2; m++) begin : gen_q
    assign macro_write[m] = write_valid & (write_entry[0] == 1'(m));
    assign macro_read[m]  = read_issue & (read_pointer[0] == 1'(m));

    mqb_sram_64x256 u_sram (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (macro_write[m] | macro_read[m]),
      .we      (macro_write[m]),
      .addr    (macro_write[m] ? write_entry[6:1] : read_pointer[6:1]),
      .wdata   (write_data),
      .rdata   (macro_rdata[m])
    );
  end

  // Read in flight
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= read_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      arriving_macro <= read_pointer[0];
      arriving_last  <= last_flag[read_pointer[6:0]];
    end
  end

  assign arriving_data = arriving_macro ? macro_rdata[1] : macro_rdata[0];

  assign empty = (used == 8'd0) & ~arriving & ~head_valid & ~second_valid;

endmodule
