# ============================================================================
# synth.tcl
# Synthesis of the beamformer with gatesyn
# ============================================================================

# Arguments: LANES OUT_DIR SOURCES..
lassign $argv lanes out_dir
set sources [lrange $argv 2 end]
set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $out_dir
set_thread_count 4

# ============================================================================
# Libraries, slow corner
# ============================================================================

# The standard cells come first, because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives wires by layer in place of the wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# Cells that the layout flow bars as well
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and polarity, so that sign-off can pair them
# with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

read_rtl -top dbf -define DBF_LANES=$lanes $sources
read_sdc -read_dir /opt/signoff constraints/dbf_func.sdc

# Every register group's clock gate is instantiated in dbf_clock_gate and
# must stay as written, also where a gate would be always open
set clock_gates [get_cells -hierarchical *.u_cell]
if {![llength $clock_gates]} { error "no dbf_clock_gate cell found" }
set_dont_touch $clock_gates

# The revision ties stay as cells, the open twin of each bit too, so that a
# metal-only change finds both values at every bit
set revision_ties [get_cells -hierarchical {*.u_revision.*.u_high *.u_revision.*.u_low}]
if {[llength $revision_ties] != 16} { error "expected 16 revision tie cells, found [llength $revision_ties]" }
set_dont_touch $revision_ties

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages

# Registers carry a tag of their inferred kind, which the make step takes off
write_netlist $out_dir/mapped.v

# ============================================================================
# Reports
# ============================================================================

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_design_area            > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_check_types            > $out_dir/electrical.txt
