// ============================================================================
// dbf_secded_dec.sv
// Hsiao (55,48) syndrome decoder and single-bit corrector
// ============================================================================

module dbf_secded_dec (
  input  logic [47:0] data,
  input  logic [6:0]  check,
  output logic [47:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Same matrix as the encoder
  localparam logic [47:0] CHECK_MASK [7] = '{
    48'hF9F0_0000_7FFF,
    48'h77E0_01FF_801F,
    48'hEBC8_7E07_81E1,
    48'hD79B_8E38_8E22,
    48'hAF3D_B2C9_3244,
    48'hDE7E_D552_5488,
    48'h3CFF_69A4_6910
  };

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  logic [6:0] syndrome;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      syndrome[bit_index] = check[bit_index] ^ (^(data & CHECK_MASK[bit_index]));
    end
  end

  // ==========================================================================
  // Column match
  // ==========================================================================

  logic [47:0] data_hit;
  logic [6:0]  check_hit;

  always_comb begin
    for (int column = 0; column < 48; column++) begin
      data_hit[column] = 1'b1;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        data_hit[column] &= syndrome[bit_index] == CHECK_MASK[bit_index][column];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      check_hit[bit_index] = syndrome == 7'(1 << bit_index);
    end
  end

  // ==========================================================================
  // Correction and flags
  // ==========================================================================

  // An odd syndrome that matches no column comes from three or more flips and
  // is reported as uncorrectable rather than as a single error
  assign corrected    = data ^ data_hit;
  assign single_error = (|data_hit) | (|check_hit);
  assign double_error = (syndrome != 7'd0) & ~single_error;

endmodule
