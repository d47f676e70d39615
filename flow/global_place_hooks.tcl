# ============================================================================
# global_place_hooks.tcl
# Steps after global placement
# ============================================================================

set hook_dir [file dirname [info script]]
source $hook_dir/duplicate.tcl
source $hook_dir/supplies.tcl
