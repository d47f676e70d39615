# ============================================================================
# cts_repair.tcl
# Constraints behind the tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which only exists now
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC_FILE)

# The functional constraints hold scan_en low, which leaves its own paths to
# every SE pin and to the lane's clock gate untimed. It is released here so
# that shift gets hold and setup repair too, and the constraints written for
# the later stages keep it free. The flops check SCD in either state.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
