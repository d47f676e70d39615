// ============================================================================
// dbf_cmul.sv
// Twiddle multiply with rounding and saturation
// ============================================================================

module dbf_cmul (
  input  logic               clk,
  input  logic               advance,
  input  logic signed [32:0] operand_re,
  input  logic signed [32:0] operand_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic signed [23:0] result_re,
  output logic signed [23:0] result_im
);

  localparam logic signed [26:0] RESULT_MAX = 27'sd8388607;
  localparam logic signed [26:0] RESULT_MIN = -27'sd8388608;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic signed [48:0] product_rr;
  logic signed [48:0] product_ii;
  logic signed [48:0] product_ri;
  logic signed [48:0] product_ir;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_rr <= twiddle_re * operand_re;
      product_ii <= twiddle_im * operand_im;
      product_ri <= twiddle_re * operand_im;
      product_ir <= twiddle_im * operand_re;
    end
  end

  // ==========================================================================
  // Sum and rounding
  // ==========================================================================

  logic signed [49:0] sum_re;
  logic signed [49:0] sum_im;
  logic signed [26:0] rounded_re;
  logic signed [26:0] rounded_im;

  assign sum_re = 50'(product_rr) - 50'(product_ii);
  assign sum_im = 50'(product_ri) + 50'(product_ir);

  assign rounded_re = 27'((sum_re + 50'sd4194304) >>> 23);
  assign rounded_im = 27'((sum_im + 50'sd4194304) >>> 23);

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic signed [26:0] saturate(input logic signed [26:0] value);
    if (value > RESULT_MAX) begin
      saturate = RESULT_MAX;
    end else if (value < RESULT_MIN) begin
      saturate = RESULT_MIN;
    end else begin
      saturate = value;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      result_re <= 24'(saturate(rounded_re));
      result_im <= 24'(saturate(rounded_im));
    end
  end

endmodule
