# ============================================================================
# pdn.tcl
# Supply grid for the cells and the SRAMs
# ============================================================================

set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Cell grid
# ============================================================================

# TopMetal1 straps are the block's supply pins, and TopMetal2 stays free. The
# straps stand at half the kit's usual pitch, because the rails between them
# carried most of the drop in the dense lane clusters.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
# A level may re-pitch them to its outline (PDN_TOP_PITCH, PDN_TOP_OFFSET).
set top_pitch  [expr {[info exists ::env(PDN_TOP_PITCH)] && $::env(PDN_TOP_PITCH) ne "" ? $::env(PDN_TOP_PITCH) : 37.80}]
set top_offset [expr {[info exists ::env(PDN_TOP_OFFSET)] && $::env(PDN_TOP_OFFSET) ne "" ? $::env(PDN_TOP_OFFSET) : 13.60}]
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================

set strap_width 4.0
set strap_pitch 40.0

# Most of the macro's VDD! pins reach only a short way in from its pin edge,
# so one VDD strap of each row is put inside the reach of the shortest. The
# band lies at the bottom of an R0 macro and at the top of an MX one.
set master   [[ord::get_db] findMaster $sram]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set height   [expr {double([$master getHeight]) / $dbu}]
set band_top $height
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ne "VDD!"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set band_top [expr {min($band_top, double([$box yMax]) / $dbu)}]
    }
  }
}
if {$band_top < 2 * $strap_width} {
  utl::error FLW 941 "No usable VDD! band on $sram."
}

set band_centre(R0) [expr {$band_top / 2.0}]
set band_centre(MX) [expr {$height - $band_top / 2.0}]

foreach orient {R0 MX} {
  set offset [format %.2f [expr {fmod($band_centre($orient) - $strap_width / 2.0, $strap_pitch)}]]
  define_pdn_grid -name sram_$orient -macro -cells $sram -orient $orient \
    -grid_over_boundary -voltage_domains CORE -starts_with POWER
  add_pdn_stripe  -grid sram_$orient -layer Metal5 -width $strap_width \
    -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
  puts [format "Grid: SRAM %s straps from %.2f um, VDD! band centre %.2f um" \
    $orient $offset $band_centre($orient)]
}
