# ============================================================================
# write_timing_view.tcl
# Parasitics and Liberty model of one corner
# ============================================================================

# Only this corner's libraries are loaded, because a model written with
# several corners loaded can take the slow corner's clock-to-output
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# ============================================================================
# Parasitics
# ============================================================================

# A shift session reads the SPEF that the functional session of its corner
# wrote, so that both modes carry the same parasitics
if {[info exists ::env(SPEF_IN_FILE)]} {
  read_spef $::env(SPEF_IN_FILE)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
}

# ============================================================================
# Constraints
# ============================================================================

# The copy has no set_driving_cell, whose delay the model would otherwise
# add to every arc from an input
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_clock_latency -source 0 [all_clocks]

# The timer's own settings that make it time gates as the sign-off does
source $::env(VIEW_TIMER_SETTINGS)

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name dbf $::env(LIBERTY_FILE)
report_checks -path_delay min_max -digits 3
