// ============================================================================
// kit_clock_gate.sv
// Clock-gate cell model for the formal jobs
// ============================================================================

// The kit's own model builds the latch from a primitive table, which the
// prover cannot read. This one has the same function: the enable is taken
// while CLK is low and held while it is high.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

`ifdef GATE_AT_EDGE

  // A job that compares one clock cycle has no low phase, so it reads the
  // enable that the latch would hold at the rising edge
  assign GCLK = CLK && (GATE || SCE);

`else

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_latched;

`endif

endmodule
