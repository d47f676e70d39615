// ============================================================================
// dbf_steer.sv
// Doppler-centroid steering of the new and leaving samples
// ============================================================================

module dbf_steer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic        [23:0] offset,
  input  logic        [23:0] slope,
  // A beat may be offered at most once every 4 advancing edges. Its results
  // and out_valid hold for one cycle after the 8th advancing edge, counting
  // the edge that takes the beat as the first.
  input  logic               in_valid,
  input  logic               in_session_start,
  input  logic               in_leave_zero,
  input  logic        [6:0]  in_gate,
  input  logic        [63:0] in_data,
  output logic               out_valid,
  output logic        [6:0]  out_gate,
  output logic signed [25:0] out_diff_re,
  output logic signed [25:0] out_diff_im,
  output logic signed [16:0] out_leave_re,
  output logic signed [16:0] out_leave_im
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // stage[k] is high in the k-th cycle after the edge that took the beat
  logic [7:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage     <= '0;
      out_valid <= 1'b0;
    end else if (advance) begin
      stage     <= {stage[6:1], in_valid};
      out_valid <= stage[7];
    end
  end

  // ==========================================================================
  // Beat capture and pulse phase law
  // ==========================================================================

  logic        capture_leave_zero;
  logic [6:0]  capture_gate;
  logic [63:0] capture_data;

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      capture_leave_zero <= in_leave_zero;
      capture_gate       <= in_gate;
      capture_data       <= in_data;
    end
  end

  logic [23:0] new_base;
  logic [23:0] new_step;

  always_ff @(posedge clk) begin
    if (advance && in_valid && in_session_start) begin
      new_base <= 24'd0;
      new_step <= 24'd0;
    end else if (advance && in_valid && in_gate == 7'd0) begin
      new_base <= new_base + offset;
      new_step <= new_step + slope;
    end
  end

  // ==========================================================================
  // Gate phase
  // ==========================================================================

  // One phase a cycle: leaving, leaving turned a quarter, new, new turned a
  // quarter. The leaving phase law is that of 64 pulses before, A - 64 OFFSET
  // and B - 64 SLOPE, so both phases take the form A + g B.
  logic        leave_turn;
  logic        quarter_turn;
  logic [23:0] phase_base;
  logic [23:0] phase_step;
  logic [9:0]  phase;

  assign leave_turn   = stage[1] || stage[2];
  assign quarter_turn = stage[2] || stage[4];
  assign phase_base   = leave_turn ? new_base - {offset[17:0], 6'd0} : new_base;
  assign phase_step   = leave_turn ? new_step - {slope[17:0], 6'd0} : new_step;

  // The rounding half of the 10-bit phase is added here, so the table reads
  // the top bits with nothing left to round
  always_ff @(posedge clk) begin
    if (advance) begin
      phase <= 10'((phase_base + 24'(capture_gate) * phase_step + 24'd8192 +
                    (quarter_turn ? 24'h40_0000 : 24'd0)) >> 14);
    end
  end

  // ==========================================================================
  // Cosine and sine
  // ==========================================================================

  // A quarter turn of the phase gives (-sin, cos) from the table, the pair
  // that the imaginary products take
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] turn_cosine;
  logic signed [15:0] turn_sine;

  dbf_sincos u_sincos (
    .phase  ({phase, 14'd0}),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      turn_cosine <= table_cosine;
      turn_sine   <= table_sine;
    end
  end

  // ==========================================================================
  // Shared rotation
  // ==========================================================================

  // The next beat may overwrite the capture at the 5th edge, so the new pair
  // is copied at that edge and the leaving pair two edges before
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  logic sample_load;
  logic sample_clk;

  assign sample_load = advance && (stage[2] || stage[4]);

  dbf_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_load),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (sample_load) begin
      if (stage[2]) begin
        sample_i <= capture_leave_zero ? 16'sd0 : capture_data[47:32];
        sample_q <= capture_leave_zero ? 16'sd0 : capture_data[63:48];
      end else begin
        sample_i <= capture_data[15:0];
        sample_q <= capture_data[31:16];
      end
    end
  end

  // Leaving real, leaving imaginary, new real, new imaginary
  logic signed [16:0] rotated;

  always_ff @(posedge clk) begin
    if (advance) begin
      rotated <= 17'((sample_i * turn_cosine + sample_q * turn_sine + 32'sd16384) >>> 15);
    end
  end

  // ==========================================================================
  // Damped difference
  // ==========================================================================

  // 256 N - rnd(32704 L, 7) equals 256 (N - L) + floor(L / 2). The low byte
  // is bits 8:1 of L, so only the upper 18 bits are added and stored.
  logic signed [16:0] leave_value;
  logic signed [17:0] difference;
  logic signed [17:0] diff_re_high;
  logic signed [17:0] diff_im_high;

  // Outputs are written from the 5th edge on, because those of the beat
  // before hold until then
  assign leave_value = stage[6] ? out_leave_re : out_leave_im;
  assign difference  = 18'(rotated) - (18'(leave_value) - 18'(leave_value >>> 9));

  // The outputs load at edges 5 to 8 of a beat only
  logic out_load;
  logic out_clk;

  assign out_load = advance && stage[7:4] != 4'd0;

  dbf_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (advance) begin
      if (stage[4]) begin
        out_gate     <= capture_gate;
        out_leave_re <= rotated;
      end
      if (stage[5]) begin
        out_leave_im <= rotated;
      end
      if (stage[6]) begin
        diff_re_high <= difference;
      end
      if (stage[7]) begin
        diff_im_high <= difference;
      end
    end
  end

  assign out_diff_re = {diff_re_high, out_leave_re[8:1]};
  assign out_diff_im = {diff_im_high, out_leave_im[8:1]};

endmodule
