# ANTENNA DIODES AT THE SRAMS
# The SRAMs' LEF states no antenna figures, so the router's antenna check
# sees neither a long wire into an SRAM input nor one from an SRAM output
# into a gate. Every signal net into an SRAM gets a diode in front of the
# SRAM's pin, and every gate that an SRAM drives gets one beside it. The
# clock pins are left to the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
lassign $::env(SRAM_HALO) halo_x halo_y
set row_height [expr { round(3.78 * $dbu) }]

proc add_diode { block master net x y } {
  set name "sram_antenna_$::sram_diodes"
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::sram_diodes
}

set ::sram_diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set pins_down [expr { [$inst getOrient] == "R0" }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [[$iterm getMTerm] getName] == "A_CLK" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      if { $pins_down } {
        set y [expr { [$box yMin] - round($halo_y * $dbu) - $row_height }]
      } else {
        set y [expr { [$box yMax] + round($halo_y * $dbu) }]
      }
      add_diode $block $diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { [$load isInputSignal] && [[$gate getMaster] getType] != "BLOCK" } {
          lassign [$gate getLocation] x y
          add_diode $block $diode $net $x $y
        }
      }
    }
  }
}
utl::report "Added $::sram_diodes antenna diodes at the SRAMs."

global_connect
detailed_placement
check_placement -verbose
