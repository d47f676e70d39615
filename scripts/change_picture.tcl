# ============================================================================
# change_picture.tcl
# Layout picture with the change's spares and nets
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

# ============================================================================
# Change report
# ============================================================================

# Used cells are the first name of each line under Flip-flops and Gates, the
# flip-flops by their new names; changed nets follow "Nets changed"
set used {}
set nets {}
set section ""
foreach line [split [read [open $::env(CHANGE_REPORT)]] "\n"] {
  if {![string match " *" $line]} {
    set section [lindex [split $line :] 0]
    continue
  }
  set line [string trim $line]
  switch $section {
    "Flip-flops" {
      lappend used [lindex $line 0]
      if {[regexp {tie-high (spare_\S+)} $line -> tie]} {
        lappend used $tie
      }
    }
    "Gates"      { lappend used [lindex $line 1] }
    "Nets changed" { lappend nets $line }
  }
}
if {[llength $used] == 0 || [llength $nets] == 0} {
  utl::error FLW 981 "No used spare or changed net in $::env(CHANGE_REPORT)."
}

set free 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
    incr free
  }
}

# ============================================================================
# Picture
# ============================================================================

set die_w [um [expr {[$die xMax] - [$die xMin]}]]
set area [list [expr {[um [$die xMin]] - 0.02 * $die_w}] [expr {[um [$die yMin]] - 0.10 * $die_w}] \
               [expr {[um [$die xMax]] + 0.02 * $die_w}] [expr {[um [$die yMax]] + 0.02 * $die_w}]]

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Free spares in green, used ones in red, changed nets in yellow
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && [lsearch -exact $::used $name] < 0} {
      gui::highlight_inst $name 0
    }
  }
  foreach name $::used {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 982 "No cell $name in $::env(DEF_FILE)."
    }
    gui::highlight_inst [$inst getName] 4
  }
  foreach name $::nets {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net ne "NULL"} {
      gui::highlight_net [$net getName] 1
    }
  }

  set y [expr {[um [$::die yMin]] - 0.05 * $::die_w}]
  set x [um [$::die xMin]]
  foreach {colour text} [list #ff0000 "used spare cells ([llength $::used])" #ffff00 "changed nets ([llength $::nets])" \
                           #00ff00 "other spare cells ($::free)"] {
    add_label -position [list $x $y] -anchor "left center" -size 18 -color $colour $text
    set x [expr {$x + 0.25 * $::die_w}]
  }
  save_image -area $::area -width 1600 $::env(PICTURE_FILE)
}

# The display controls only act in a window, which runs offscreen here
gui::show draw_picture false
