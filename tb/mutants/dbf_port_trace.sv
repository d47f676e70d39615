// ============================================================================
// dbf_port_trace.sv
// Output port trace for mutant comparisons
// ============================================================================

`timescale 1ns / 1ps

module dbf_port_trace (
  input logic        core_clk,
  input logic        apb_clk,
  input logic        sample_ready,
  input logic        beam_valid,
  input logic [63:0] beam_data,
  input logic [6:0]  beam_gate,
  input logic [4:0]  beam_pair,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [7:0]  scan_out
);

  int    trace;
  string path;

  initial begin
    trace = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
    end
  end

  // Sample at every edge of either clock, which is where the bench reads
  // the outputs, and write a line only when a value has changed
  logic [191:0] last;
  logic [191:0] now;

  assign now = {sample_ready, beam_valid, beam_data, beam_gate, beam_pair,
                apb_prdata, apb_pready, apb_pslverr, scan_out};

  initial last = '1;

  always @(posedge core_clk or posedge apb_clk) begin
    if (trace != 0 && now !== last) begin
      $fdisplay(trace, "%0t ready=%b valid=%b data=%h gate=%h pair=%h prdata=%h pready=%b pslverr=%b scan=%h",
                $time, sample_ready, beam_valid, beam_data, beam_gate, beam_pair,
                apb_prdata, apb_pready, apb_pslverr, scan_out);
      last = now;
    end
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

bind dbf dbf_port_trace u_port_trace (.*);
