# ============================================================================
# write_abstract.tcl
# Abstract LEF of the routed block
# ============================================================================

read_db $::env(ODB_FILE)

set block     [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]

# ============================================================================
# Supply pins
# ============================================================================

set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        dict set pin_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
}

# The TopMetal1 straps and the vias onto them leave this session before the
# abstract is written, because the abstract would otherwise block the whole
# layer. Every strap must also be a supply pin shape, or the top could route
# over metal that the LEF no longer shows. The database file is not changed.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set on_top [expr {[$via getTopLayer] eq $top_layer}]
      } else {
        set on_top [expr {[$box getTechLayer] eq $top_layer}]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$on_top && ![dict exists $pin_shapes $shape]} {
          utl::error FLW 981 "TopMetal1 strap of [$net getName] at $shape is no supply pin shape."
        }
      }
      if {$on_top} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Abstract: $removed TopMetal1 straps and vias left out, [dict size $pin_shapes] supply pin shapes kept"

# ============================================================================
# Abstract
# ============================================================================

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
