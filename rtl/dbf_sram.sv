// ============================================================================
// dbf_sram.sv
// One 1024x64 accumulator SRAM with its tie-offs
// ============================================================================

module dbf_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Shift must not disturb the contents, so scan_en holds the macro idle
  logic memory_enable;

  assign memory_enable = enable & ~scan_en;

  // Data inputs stay low between writes, because each toggle costs input
  // power in the macro whether or not it is enabled
  logic [63:0] held_data;

  assign held_data = write_data & {64{write}};

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (held_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
