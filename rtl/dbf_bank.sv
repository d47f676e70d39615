// ============================================================================
// dbf_bank.sv
// Accumulator bank: SRAM, request mux and read capture
// ============================================================================

module dbf_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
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

  // The bank's clock stops in a freeze, and the SRAM holds A_DOUT until its
  // next read, so a capture delayed by a freeze still finds its word
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_read_data[54:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(read && write))
    else $error("bank sees a read and a write in one cycle");

endmodule
