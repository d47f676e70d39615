# ============================================================================
# layout_picture.tcl
# Picture of the placed or routed layout from its DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set ::picture_width   [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set ::picture_routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]

# Cells, macros, keep-outs and pins, without the supply wires that hide them.
# A routed picture shows the signal and clock wires by layer over the macros,
# and leaves out the cells and fill, which would cover the whole core.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  if {$::picture_routing} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  } else {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::picture_width $::env(PICTURE_FILE)
}

# The display controls only act in a window, which runs offscreen here
gui::show draw_picture false
