# ============================================================================
# port_buffers.tcl
# Port buffers kept through timing repair
# ============================================================================

# Timing repair removes buffers where that gains slack, and a port's own
# buffer among them, which leaves logic at the pin. Each data port's buffer
# is therefore kept from here on. The clock ports lead to their trees.
set block [ord::get_db_block]

set kept 0
set bare {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || $name in {core_clk apb_clk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    } else {
      lappend bare "$name [$inst getName]"
    }
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 981 "[llength $bare] ports meet a cell other than their buffer, first [lindex $bare 0]."
}
puts "Ports: $kept port buffers kept"
