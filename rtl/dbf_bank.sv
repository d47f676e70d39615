// ============================================================================
// dbf_bank.sv
// Accumulator bank: SRAM, request mux and read capture
// ============================================================================

module dbf_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        capture,
  input  logic        write,
  input  logic [9:0]  read_address,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  output logic [54:0] read_data
);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic        enable;
  logic [9:0]  address;
  // verilator lint_off UNUSEDSIGNAL
  // Bits 63:55 are written as zero and ignored on read
  logic [63:0] sram_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign enable  = read | write;
  assign address = write ? write_address : read_address;

  dbf_sram u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // A_DOUT holds from one read to the next, and the lane takes this register
  // only in the cycle after its bank's read. The capture is clocked only in
  // that cycle and so holds the word that a free-running one would.
  logic capture_clk;

  dbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_read_data[54:0];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(read && write))
    else $error("bank sees a read and a write in one cycle");

endmodule
