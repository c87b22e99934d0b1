# SCAN FLOP SWAP
# This must run before the power grid is built. SCD stays open until the
# chains are stitched after global placement.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 901 "The design has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

proc cell_areas { block } {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master getType] == "BLOCK" } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros]
}

set cells_before [lindex [cell_areas $block] 0]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]

  # Remember the connections, then rebuild the instance under its own name.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr swapped
}

set flops_left 0
foreach inst [$block getInsts] {
  if { [dict exists $scan_twins [[$inst getMaster] getName]] } {
    incr flops_left
  }
}
if { $flops_left > 0 } {
  utl::error FLW 902 "$flops_left flops are left without a scan twin."
}

# UTILISATION
lassign [cell_areas $block] cell_area macro_area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
utl::report [format "Scan swap: %d flops, cell area %.0f um2 (%.0f before the swap)" \
  $swapped $cell_area $cells_before]
utl::report [format "Floorplan utilisation: (%.0f + %.0f) / %.0f um2 = %.1f%%" \
  $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
