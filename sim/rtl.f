// ============================================================================
// rtl.f
// Simulation file list of the beamformer
// ============================================================================

// RTL, leaves first
rtl/dbf_reset_sync.sv
rtl/dbf_sync.sv
rtl/dbf_clock_gate.sv
rtl/dbf_revision.sv
rtl/dbf_sram.sv
rtl/dbf_sincos.sv
rtl/dbf_twiddle.sv
rtl/dbf_cmul.sv
rtl/dbf_secded_enc.sv
rtl/dbf_secded_dec.sv
rtl/dbf_steer.sv
rtl/dbf_regs.sv
rtl/dbf_bank.sv
rtl/dbf_lane.sv
rtl/dbf_seq.sv
rtl/dbf_sample_in.sv
rtl/dbf_window.sv
rtl/dbf_beam_out.sv
rtl/dbf.sv

// Kit models: the SRAM in its functional view, and the clock-gate cell with
// its primitives
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
