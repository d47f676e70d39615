# ============================================================================
# layout_picture.tcl
# Picture of the placed layout from its DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros, keep-outs and pins, without the supply wires that hide them
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1600 $::env(PICTURE_FILE)
}

# The display controls only act in a window, which runs offscreen here
gui::show draw_picture false
