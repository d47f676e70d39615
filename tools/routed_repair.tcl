# ============================================================================
# routed_repair.tcl
# Clock tree, setup and hold repair on the routed layout
# ============================================================================

# Sourced after detailed routing where a level sets ROUTED_SETUP_MARGIN and
# ROUTED_HOLD_MARGIN. Each repair extracts, mends, routes again and keeps
# only rounds that gain.
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# With ROUTED_TREE_SKEW the routed trees are evened out first
if {[info exists ::env(ROUTED_TREE_SKEW)] && $::env(ROUTED_TREE_SKEW) ne ""} {
  repair_clock_tree -max_skew $::env(ROUTED_TREE_SKEW) -judge_by worst_slack -extract_args $extract_args
}

repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args $extract_args
