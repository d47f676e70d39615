# ============================================================================
# dbf_shift.sdc
# Stand-alone scan shift constraints of the routed compact beamformer
# ============================================================================

set_units -time ns -capacitance pF

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 40.00 [get_ports core_clk]
create_clock -name apb_clk  -period 40.00 [get_ports apb_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The file is for the routed netlist with its parasitics, so the clocks are
# propagated through the block's own tree
set_propagated_clock [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# Shift holds both scan controls high, so the chains are the only register
# paths and the lane clock gates are open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive through shift. Without this the
# bypassed apb_rst_n would reach apb_pready in a path that no bound can meet.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every budget counts from the clock's propagated arrival at one register
# clock pin (-reference_pin), not from the clock port. The register named for
# each clock is the one whose arrival lies nearest, at the slow, typical and
# fast corners, the mean arrival of all its registers, which is the reference
# of the block's budgets (make handoff-reference). Where no register lies
# within 4 ps at every corner, the output of the clock-tree buffer that lies
# nearest is named. The names are those of the routed netlist of this
# layout.

# Sample link
set_input_delay  10.0 -max -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {sample_valid sample_first sample_data[*]}]
set_input_delay   0.0 -min -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {sample_valid sample_first sample_data[*]}]
set_output_delay 10.0 -max -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports sample_ready]
set_output_delay  0.0 -min -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports sample_ready]

# Beam link
set_input_delay  10.0 -max -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports beam_ready]
set_input_delay   0.0 -min -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports beam_ready]
set_output_delay 10.0 -max -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {beam_valid beam_data[*] beam_gate[*] beam_pair[*]}]
set_output_delay  0.0 -min -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {beam_valid beam_data[*] beam_gate[*] beam_pair[*]}]

# APB slave
set_input_delay  10.0 -max -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay   0.0 -min -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay 10.0 -max -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay  0.0 -min -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan, chain 0 on apb_clk and chains 1 to 7 on core_clk
set_input_delay  10.0 -max -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay   0.0 -min -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay 10.0 -max -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay  0.0 -min -clock core_clk -reference_pin [get_pins {clkbuf_leaf_76__00526_/X}] [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  10.0 -max -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {scan_in[0]}]
set_input_delay   0.0 -min -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {scan_in[0]}]
set_output_delay 10.0 -max -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {scan_out[0]}]
set_output_delay  0.0 -min -clock apb_clk -reference_pin [get_pins {u_regs.u_reload_sync.stage1/CLK}] [get_ports {scan_out[0]}]

# ============================================================================
# Clock crossings
# ============================================================================

# Configuration crosses by a request through dbf_sync and held data, so the
# data only needs to settle within one functional core period (8.33 ns)
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold has no meaning across the crossing
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Status returns the same way and takes the same bound
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so hold has no meaning across the crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
