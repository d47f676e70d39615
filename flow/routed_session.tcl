# ============================================================================
# routed_session.tcl
# Finished layout of one corner for timing
# ============================================================================

# The caller sets corner, sdc and spef. One corner a session, since corners
# timed together mix clock latencies. The parasitics are read again behind
# the constraints, since a load set after them is timed wrongly.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
