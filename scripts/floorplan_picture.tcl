# ============================================================================
# floorplan_picture.tcl
# Floorplan picture with each unit in its own colour
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# ============================================================================
# Units
# ============================================================================

# Unit, highlight group, legend colour, legend text and name pattern. The
# legend colours follow the GUI's eight highlight groups. There is no ninth,
# so the SRAMs are drawn in outline and labelled instead.
set units {
  spare    0 #00ff00 "spare cells"          {^spare_}
  lanes    1 #ffff00 "lanes"                {^gen_lane\[}
  steering 2 #00ffff "steering"             {^u_steer\.}
  window   3 #ff00ff "window"               {^u_window\.}
  beam     4 #ff0000 "beam output"          {^u_beam_out\.}
  regs     5 #00c000 "APB registers"        {^u_regs\.}
  sequence 6 #c040c0 "sequencer"            {^u_seq\.}
  other    7 #6060ff "bank and other logic" {^gen_bank\[}
}

# A level with unit regions shows its region unit in the beam output's group
# and the read captures in the spares' group. The window shares its colour
# with the beam output, and spare clusters are drawn as marks alone.
set region_units {}
set unit_regions {}
if {[info exists ::env(UNIT_REGIONS_TCL)] && $::env(UNIT_REGIONS_TCL) ne ""} {
  source [file dirname [info script]]/../flow/units.tcl
  source $::env(UNIT_REGIONS_TCL)
  foreach {unit box} $unit_regions {
    if {$unit ni $region_units} {
      lappend region_units $unit
    }
  }
  if {[llength $region_units] != 1} {
    error "floorplan_picture: [llength $region_units] units in $::env(UNIT_REGIONS_TCL), the picture has a colour for one"
  }
  set unit [lindex $region_units 0]
  if {![dict exists $unit_patterns $unit]} {
    error "floorplan_picture: unit $unit of $::env(UNIT_REGIONS_TCL) has no register pattern"
  }

  set units [list \
    $unit    4  #ff0000 $unit                    [dict get $unit_patterns $unit] \
    spare    -1 #ffa000 "spare cells (+)"        {^spare_} \
    captures 0  #00ff00 "read captures"          {^gen_bank\[\d+\]\.u_bank\.read_data\[} \
    lanes    1  #ffff00 "rest of lanes"          {^gen_lane\[} \
    steering 2  #00ffff "steering"               {^u_steer\.} \
    window   3  #ff00ff "window and beam output" {^u_(window|beam_out)\.} \
    regs     5  #00c000 "APB registers"          {^u_regs\.} \
    sequence 6  #c040c0 "sequencer"              {^u_seq\.} \
    other    7  #6060ff "bank and other logic"   {^gen_bank\[}]
}

proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  foreach {unit group colour text pattern} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc is_logic {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}}]
}

# Scan and clock pins say nothing of the unit that a cell serves
proc is_data_load {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] ni {SCD SCE CLK GATE}}]
}

# ============================================================================
# Cells of each unit
# ============================================================================

# Only the registers, the macros and a few named cells keep their hierarchy in
# the flat netlist. Every other cell takes the unit of the cells that its
# output drives, wave by wave back from the registers, by majority. Clock tree
# cells and cells that drive only scan pins are left to other logic.
set unit_of [dict create]
set macros  {}
set wave    {}

# A region unit takes its whole cone first, as the placement held it
if {[llength $region_units] > 0} {
  set members [unit_cells $block $unit_patterns]
  foreach unit $region_units {
    foreach inst [dict get $members $unit] {
      if {![[$inst getMaster] isBlock]} {
        dict set unit_of $inst $unit
        lappend wave $inst
      }
    }
  }
}

# Seeds by name
foreach inst [$block getInsts] {
  if {![is_logic $inst] || [dict exists $unit_of $inst]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set unit other
  } else {
    set unit [unit_of_name [$inst getName]]
  }
  if {$unit ne ""} {
    dict set unit_of $inst $unit
    lappend wave $inst
  }
}

proc driver_insts {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![is_data_load $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

proc load_units {inst} {
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[is_data_load $load] && [dict exists $::unit_of [$load getInst]]} {
        lappend units [dict get $::unit_of [$load getInst]]
      }
    }
  }
  return $units
}

# Waves back from the seeds
while {[llength $wave] > 0} {
  set candidates {}
  foreach inst $wave {
    foreach driver [driver_insts $inst] {
      if {![dict exists $unit_of $driver] && [is_logic $driver]} {
        dict set candidates $driver 1
      }
    }
  }
  set wave {}
  foreach inst [dict keys $candidates] {
    set votes [dict create]
    foreach unit [load_units $inst] {
      dict incr votes $unit
    }
    if {[dict size $votes] > 0} {
      dict set unit_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend wave $inst
    }
  }
}

# Macros drawn apart, the rest to other logic
foreach inst $macros {
  dict unset unit_of $inst
}
foreach inst [$block getInsts] {
  if {[is_logic $inst] && ![[$inst getMaster] isBlock] && ![dict exists $unit_of $inst]} {
    dict set unit_of $inst other
  }
}

# Counts
set counts [dict create]
foreach {unit group colour text pattern} $units {
  dict set counts $unit 0
}
dict for {inst unit} $unit_of {
  dict incr counts $unit
}

# A unit that is missing means a renamed hierarchy, which would otherwise
# pass for other logic
puts [format "Unit %-9s %6d macros" sram [llength $macros]]
if {[llength $macros] == 0} {
  error "floorplan_picture: no SRAM in $::env(DEF_FILE)"
}
foreach {unit group colour text pattern} $units {
  set count [dict get $counts $unit]
  puts [format "Unit %-9s %6d cells" $unit $count]
  if {$count == 0 && $unit ne "spare"} {
    error "floorplan_picture: no cell of the $text in $::env(DEF_FILE)"
  }
}

# Spare cells in clusters, each named in the picture, as a cluster is only a
# few pixels across
set clusters {}
dict for {inst unit} $unit_of {
  if {$unit ne "spare"} {
    continue
  }
  lassign [centre $inst] x y
  set top [um [[$inst getBBox] yMax]]
  set found -1
  for {set i 0} {$i < [llength $clusters] && $found < 0} {incr i} {
    lassign [lindex $clusters $i] count sum_x sum_y
    if {hypot($x - $sum_x / $count, $y - $sum_y / $count) < 150} {
      set found $i
    }
  }
  if {$found < 0} {
    lappend clusters [list 1 $x $y $top]
  } else {
    lassign [lindex $clusters $found] count sum_x sum_y cluster_top
    lset clusters $found [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {max($top, $cluster_top)}]]
  }
}
puts "Spare clusters: [llength $clusters]"

# Region boxes on the die, each with the units that it holds
set region_boxes [dict create]
set core [$block getCoreArea]
foreach {unit box} $unit_regions {
  lassign $box x0 y0 x1 y1
  set die_box [list [expr {[um [$core xMin]] + $x0}] [expr {[um [$core yMin]] + $y0}] \
                    [expr {[um [$core xMin]] + $x1}] [expr {[um [$core yMin]] + $y1}]]
  dict lappend region_boxes $die_box $unit
  puts [format "Region %s: %.2f %.2f %.2f %.2f um from the core" $unit {*}$box]

  # A layout older than the file can hold another box, which is printed
  set region [$block findRegion unit_$unit]
  if {$region ne "NULL"} {
    set layout_box [lindex [$region getBoundaries] 0]
    set layout [list [um [expr {[$layout_box xMin] - [$core xMin]}]] [um [expr {[$layout_box yMin] - [$core yMin]}]] \
                     [um [expr {[$layout_box xMax] - [$core xMin]}]] [um [expr {[$layout_box yMax] - [$core yMin]}]]]
    if {[lmap value $layout {format %.2f $value}] ne [lmap value $box {format %.2f $value}]} {
      puts [format "Region %s: the layout's box is %.2f %.2f %.2f %.2f um" $unit {*}$layout]
    }
  }
}

# Lane count
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
set lane_count [dict size $lanes]

# ============================================================================
# Pin edges
# ============================================================================

# Links named by their port prefixes, in the order of the labels
set links {
  {^sample_}  "sample link"
  {^beam_}    "beam link"
  {^apb_}     "APB"
  {_clk$}     "clocks"
  {_rst_n$}   "resets"
  {^scan_}    "scan"
}

proc edge_of {box} {
  set distances [list \
    north [expr {[$::die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    west  [expr {[$box xMin] - [$::die xMin]}] \
    east  [expr {[$::die xMax] - [$box xMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set edges      [dict create]
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set link [$bterm getName]
  foreach {pattern name} $links {
    if {[regexp $pattern [$bterm getName]]} {
      set link $name
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
  lassign [centre $bterm] x y
  dict update edges [edge_of [$bterm getBBox]] entry {
    dict lappend entry links $link
    dict lappend entry x $x
    dict lappend entry y $y
  }
}

# ============================================================================
# Picture
# ============================================================================

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_w  [expr {$die_x1 - $die_x0}]

# The margins hold the edge labels and the legend. They scale with the die
# width, as does the picture, so that text keeps its size at either level.
set margin_west  [expr {0.16 * $die_w}]
set margin_east  [expr {0.02 * $die_w}]
set margin_north [expr {0.06 * $die_w}]
set margin_south [expr {0.12 * $die_w}]

# Legend entries to a row, and room for a third row with a region unit
set legend_row   5
set margin_extra 0
if {[llength $region_units] > 0} {
  set legend_row   4
  set margin_extra [expr {0.025 * $die_w}]
}
set area [list [expr {$die_x0 - $margin_west}] [expr {$die_y0 - $margin_south - $margin_extra}] \
               [expr {$die_x1 + $margin_east}] [expr {$die_y1 + $margin_north}]]

# Text size in pixels, and the line height and character width in microns
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set text_size     18
set um_per_px     [expr {([lindex $area 2] - [lindex $area 0]) / $picture_width}]
set line_height   [expr {1.6 * $text_size * $um_per_px}]
set char_width    [expr {0.75 * $text_size * $um_per_px}]

proc label {x y anchor colour text} {
  add_label -position [list $x $y] -anchor $anchor -size $::text_size -color $colour $text
}

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Highlights are drawn without the cells' own outlines, which at this scale
  # only add noise and size to the file
  gui::set_display_controls "Instances/StdCells/*" visible false

  # Pins are drawn only with their nets, whose wires stay hidden. The pin
  # markers take their layer's colour, which is set apart from the units'.
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  foreach layer [dict keys $::pin_layers] {
    gui::set_display_controls "Layers/$layer" color white
  }

  # Units
  dict for {inst unit} $::unit_of {
    set group [lindex $::units [expr {[lsearch -exact $::units $unit] + 1}]]
    if {$group >= 0} {
      gui::highlight_inst [$inst getName] $group
    }
  }

  # Both lanes share a colour, so each bank's label names the lane it serves
  foreach inst $::macros {
    set text SRAM
    if {[regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      set text "bank $bank"
      if {$::lane_count > 1} {
        append text ", lane [expr {$bank % $::lane_count}]"
      }
    }
    label {*}[centre $inst] center #c0c0c0 $text
  }

  # Spare clusters, each marked at its centre, since their cells are small
  set spare_colour [lindex $::units [expr {[lsearch -exact $::units spare] + 2}]]
  foreach cluster $::clusters {
    lassign $cluster count sum_x sum_y top
    label [expr {$sum_x / $count}] [expr {$sum_y / $count}] center $spare_colour "+"
  }

  # Region boxes in outline, each side a ruler that gives its length
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Rulers" color white
  dict for {box names} $::region_boxes {
    lassign $box x0 y0 x1 y1
    gui::add_ruler $x0 $y0 $x1 $y0
    gui::add_ruler $x1 $y0 $x1 $y1
    gui::add_ruler $x1 $y1 $x0 $y1
    gui::add_ruler $x0 $y1 $x0 $y0
    label [expr {$x0 + 0.5 * $::char_width}] [expr {$y1 - 0.8 * $::line_height}] "left center" white "[join $names {, }] region"
  }

  # Edge labels, stacked two links to a line at the west and east edges
  dict for {edge entry} $::edges {
    set names {}
    foreach {pattern name} $::links {
      if {$name in [dict get $entry links]} {
        lappend names $name
      }
    }
    foreach link [lsort -unique [dict get $entry links]] {
      if {$link ni $names} {
        lappend names $link
      }
    }
    set pins "[llength [dict get $entry links]] pins"
    set x [median [dict get $entry x]]
    set y [median [dict get $entry y]]
    puts "Pins $edge: [join $names {, }] ($pins)"
    switch $edge {
      north {
        label $x [expr {$::die_y1 + 0.5 * $::margin_north}] "bottom center" white "[join $names {, }] ($pins)"
      }
      south {
        label $x [expr {$::die_y0 - 0.25 * $::margin_south}] "top center" white "[join $names {, }] ($pins)"
      }
      west - east {
        set lines {}
        for {set i 0} {$i < [llength $names]} {incr i 2} {
          lappend lines [join [lrange $names $i [expr {$i + 1}]] {, }]
        }
        lappend lines "($pins)"
        set y [expr {$y + 0.5 * ([llength $lines] - 1) * $::line_height}]
        foreach line $lines {
          if {$edge eq "west"} {
            label [expr {$::die_x0 - 0.2 * $::margin_west}] $y "right center" white $line
          } else {
            label [expr {$::die_x1 + 0.3 * $::margin_east}] $y "left center" white $line
          }
          set y [expr {$y - $::line_height}]
        }
      }
    }
  }

  # Legend
  set entries [list #c0c0c0 "SRAMs ([llength $::macros])"]
  foreach {unit group colour text pattern} $::units {
    lappend entries $colour "$text ([dict get $::counts $unit])"
  }
  set rows {}
  for {set i 0} {$i < [llength $entries]} {incr i [expr {2 * $::legend_row}]} {
    lappend rows [lrange $entries $i [expr {$i + 2 * $::legend_row - 1}]]
  }
  set y [expr {$::die_y0 - 0.6 * $::margin_south}]
  foreach row $rows {
    set width 0
    foreach {colour text} $row {
      set width [expr {$width + ([string length $text] + 3) * $::char_width}]
    }
    set x [expr {($::die_x0 + $::die_x1 - $width) / 2}]
    foreach {colour text} $row {
      label $x $y "left center" $colour $text
      set x [expr {$x + ([string length $text] + 3) * $::char_width}]
    }
    set y [expr {$y - $::line_height}]
  }

  save_image -area $::area -width $::picture_width $::env(PICTURE_FILE)
}

# The display controls only act in a window, which runs offscreen here
gui::show draw_picture false
