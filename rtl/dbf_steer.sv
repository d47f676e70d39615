// ============================================================================
// dbf_steer.sv
// Doppler-centroid steering of the new and leaving samples
// ============================================================================

module dbf_steer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic        [23:0] offset,
  input  logic        [23:0] slope,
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
  // Stage 1: beat capture and pulse phase law
  // ==========================================================================

  logic        capture_valid;
  logic [6:0]  capture_gate;
  logic [63:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (advance) begin
      capture_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      capture_gate <= in_gate;
      capture_data <= {in_leave_zero ? 32'd0 : in_data[63:32], in_data[31:0]};
    end
  end

  // The leaving phase is kept as its own base and step, A - 64 OFFSET and
  // B - 64 SLOPE, so both phases take the same form A + g B in stage 2
  logic [23:0] new_base;
  logic [23:0] new_step;
  logic [23:0] leave_base;
  logic [23:0] leave_step;
  logic        take_beat;

  assign take_beat = advance & in_valid;

  always_ff @(posedge clk) begin
    if (take_beat && in_session_start) begin
      new_base   <= 24'd0;
      new_step   <= 24'd0;
      leave_base <= 24'd0 - {offset[17:0], 6'd0};
      leave_step <= 24'd0 - {slope[17:0], 6'd0};
    end else if (take_beat && in_gate == 7'd0) begin
      new_base   <= new_base + offset;
      new_step   <= new_step + slope;
      leave_base <= leave_base + offset;
      leave_step <= leave_step + slope;
    end
  end

  // ==========================================================================
  // Stage 2: phases rounded to 10 bits
  // ==========================================================================

  logic [9:0] new_phase;
  logic [9:0] leave_phase;

  // The rounding half of the 10-bit phase is added here, so the tables read
  // the top bits with nothing left to round
  assign new_phase   = 10'((new_base + 24'(capture_gate) * new_step + 24'd8192) >> 14);
  assign leave_phase = 10'((leave_base + 24'(capture_gate) * leave_step + 24'd8192) >> 14);

  logic        phase_valid;
  logic [6:0]  phase_gate;
  logic [63:0] phase_data;
  logic [9:0]  phase_new;
  logic [9:0]  phase_leave;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else if (advance) begin
      phase_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_gate  <= capture_gate;
      phase_data  <= capture_data;
      phase_new   <= new_phase;
      phase_leave <= leave_phase;
    end
  end

  // ==========================================================================
  // Stage 3: cosine and sine
  // ==========================================================================

  logic signed [15:0] new_cosine;
  logic signed [15:0] new_sine;
  logic signed [15:0] leave_cosine;
  logic signed [15:0] leave_sine;

  dbf_sincos u_new_sincos (
    .phase  ({phase_new, 14'd0}),
    .cosine (new_cosine),
    .sine   (new_sine)
  );

  dbf_sincos u_leave_sincos (
    .phase  ({phase_leave, 14'd0}),
    .cosine (leave_cosine),
    .sine   (leave_sine)
  );

  logic               trig_valid;
  logic        [6:0]  trig_gate;
  logic        [63:0] trig_data;
  logic signed [15:0] trig_new_cosine;
  logic signed [15:0] trig_new_sine;
  logic signed [15:0] trig_leave_cosine;
  logic signed [15:0] trig_leave_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
    end else if (advance) begin
      trig_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      trig_gate         <= phase_gate;
      trig_data         <= phase_data;
      trig_new_cosine   <= new_cosine;
      trig_new_sine     <= new_sine;
      trig_leave_cosine <= leave_cosine;
      trig_leave_sine   <= leave_sine;
    end
  end

  // ==========================================================================
  // Stage 4: rotation and damped difference
  // ==========================================================================

  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic signed [15:0] leave_i;
  logic signed [15:0] leave_q;

  assign new_i   = trig_data[15:0];
  assign new_q   = trig_data[31:16];
  assign leave_i = trig_data[47:32];
  assign leave_q = trig_data[63:48];

  logic signed [16:0] rotated_new_re;
  logic signed [16:0] rotated_new_im;
  logic signed [16:0] rotated_leave_re;
  logic signed [16:0] rotated_leave_im;

  assign rotated_new_re   = round_q15(new_i * trig_new_cosine + new_q * trig_new_sine);
  assign rotated_new_im   = round_q15(new_q * trig_new_cosine - new_i * trig_new_sine);
  assign rotated_leave_re = round_q15(leave_i * trig_leave_cosine + leave_q * trig_leave_sine);
  assign rotated_leave_im = round_q15(leave_q * trig_leave_cosine - leave_i * trig_leave_sine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= trig_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_gate     <= trig_gate;
      out_diff_re  <= damped_difference(rotated_new_re, rotated_leave_re);
      out_diff_im  <= damped_difference(rotated_new_im, rotated_leave_im);
      out_leave_re <= rotated_leave_re;
      out_leave_im <= rotated_leave_im;
    end
  end

  // ==========================================================================
  // Rounding functions
  // ==========================================================================

  function automatic logic signed [16:0] round_q15(input logic signed [31:0] value);
    round_q15 = 17'((value + 32'sd16384) >>> 15);
  endfunction

  // 256 N - rnd(32704 L, 7), with 8 fraction bits
  function automatic logic signed [25:0] damped_difference(
    input logic signed [16:0] new_value,
    input logic signed [16:0] leave_value
  );
    logic signed [24:0] damped;
    damped            = 25'((32'(leave_value) * 32'sd32704 + 32'sd64) >>> 7);
    damped_difference = (26'(new_value) <<< 8) - 26'(damped);
  endfunction

endmodule
