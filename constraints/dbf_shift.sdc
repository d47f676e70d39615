# ============================================================================
# dbf_shift.sdc
# Scan shift mode constraints of the beamformer
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 40.00 [get_ports core_clk]
create_clock -name apb_clk  -period 40.00 [get_ports apb_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Budgets count from the mean clock arrival at the registers once the tree is
# built, so they must follow the clocks, the case analysis and the loads
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set apb_clock  [at_mean_arrival apb_clk]

# Sample link
set sample_inputs  [get_ports {sample_valid sample_first sample_data[*]}]
set sample_outputs [get_ports sample_ready]
set_input_delay  {*}$core_clock -max 10.0 $sample_inputs
set_input_delay  {*}$core_clock -min  0.0 $sample_inputs
set_output_delay {*}$core_clock -max 10.0 $sample_outputs
set_output_delay {*}$core_clock -min  0.0 $sample_outputs

# Beam link
set beam_inputs  [get_ports beam_ready]
set beam_outputs [get_ports {beam_valid beam_data[*] beam_gate[*] beam_pair[*]}]
set_input_delay  {*}$core_clock -max 10.0 $beam_inputs
set_input_delay  {*}$core_clock -min  0.0 $beam_inputs
set_output_delay {*}$core_clock -max 10.0 $beam_outputs
set_output_delay {*}$core_clock -min  0.0 $beam_outputs

# APB slave
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay  {*}$apb_clock -min  0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min  0.0 $apb_outputs

# Scan, chain 0 on apb_clk and chains 1 to 7 on core_clk
set scan_core_inputs  [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 10.0 $scan_core_inputs
set_input_delay  {*}$core_clock -min  0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_core_outputs
set_output_delay {*}$core_clock -min  0.0 $scan_core_outputs
set_input_delay  {*}$apb_clock  -max 10.0 [get_ports scan_in[0]]
set_input_delay  {*}$apb_clock  -min  0.0 [get_ports scan_in[0]]
set_output_delay {*}$apb_clock  -max 10.0 [get_ports scan_out[0]]
set_output_delay {*}$apb_clock  -min  0.0 [get_ports scan_out[0]]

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
