// ============================================================================
// dbf_sample_in.sv
// Sample link: ready register and beat tags for steering
// ============================================================================

module dbf_sample_in (
  input  logic       clk,
  input  logic       rst_n,

  // Port
  input  logic       sample_valid,
  output logic       sample_ready,
  input  logic       sample_first,

  // Sequencer
  input  logic       admit,
  input  logic       framed,
  input  logic [6:0] gate_count,
  input  logic       leave_zero,
  output logic       beat_taken,
  output logic       beat_first,

  // Steering
  output logic       steer_valid,
  output logic       steer_session_start,
  output logic       steer_leave_zero,
  output logic [6:0] steer_gate
);

  // Low in reset, so no beat is taken before the synchronizer releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= admit;
    end
  end

  assign beat_taken = sample_valid && sample_ready;
  assign beat_first = sample_first;

  // Before framing, only a beat with sample_first is processed, as gate 0 of
  // pulse 0
  assign steer_valid         = beat_taken && (framed || sample_first);
  assign steer_session_start = !framed;
  assign steer_leave_zero    = !framed || leave_zero;
  assign steer_gate          = framed ? gate_count : 7'd0;

endmodule
