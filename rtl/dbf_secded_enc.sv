// ============================================================================
// dbf_secded_enc.sv
// Hsiao (55,48) check-bit encoder
// ============================================================================

module dbf_secded_enc (
  input  logic [47:0] data,
  output logic [6:0]  check
);

  // Data columns are the 35 of weight three and 13 of weight five, picked so
  // that every check bit covers 24 or 25 data bits. The decoder holds a copy.
  localparam logic [47:0] CHECK_MASK [7] = '{
    48'hF9F0_0000_7FFF,
    48'h77E0_01FF_801F,
    48'hEBC8_7E07_81E1,
    48'hD79B_8E38_8E22,
    48'hAF3D_B2C9_3244,
    48'hDE7E_D552_5488,
    48'h3CFF_69A4_6910
  };

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      check[bit_index] = ^(data & CHECK_MASK[bit_index]);
    end
  end

endmodule
