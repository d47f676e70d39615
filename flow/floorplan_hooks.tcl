# ============================================================================
# floorplan_hooks.tcl
# Steps before the floorplan
# ============================================================================

set hook_dir [file dirname [info script]]
source $hook_dir/outline.tcl

# The revision ties must survive the tie repair, which would replace them by
# one new tie for each load and drop the open twin of each bit
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_revision.gen_bit* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  utl::error FLW 905 "Expected 16 revision tie cells, found $revision_ties."
}
