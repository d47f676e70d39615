# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 911 "Port scan_en is missing or unconnected."
}
set scan_enable [$scan_enable_port getNet]

# Each instance is rebuilt under its own name on the scan master, because the
# masters differ in their pins and cannot be swapped in place. Until the chains
# are stitched, SCD reads the flop's own Q, so shift holds the state and Q
# already carries the load that the chain will give it.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_(\d+)$} $master_name -> q_only drive]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "No scan master for $master_name."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  set q_pin [$scan_inst findITerm Q]
  set q_net [$q_pin getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    $q_pin connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops replaced by scan flops"
