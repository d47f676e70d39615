# ============================================================================
# global_place_hooks.tcl
# Steps after global placement
# ============================================================================

# Register copies come first, so that the chains take them in too, and the
# spares last, so that they stay out of the chains
set hook_dir [file dirname [info script]]
source $hook_dir/capture_gates.tcl
source $hook_dir/duplicate.tcl
source $hook_dir/scan_stitch.tcl
source $hook_dir/spares.tcl
source $hook_dir/supplies.tcl
source $hook_dir/port_buffers.tcl
