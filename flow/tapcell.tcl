# ROWS AND HALOS
# The kit has no tap or end cap cells, so the rows are only cut. A hard
# placement blockage as deep as the halo rings every SRAM, to keep its pin
# edge and its sides clear for the router.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { max([$box xMin] - $halo_x * $dbu, [$core xMin]) / double($dbu) }]
  set y0 [expr { max([$box yMin] - $halo_y * $dbu, [$core yMin]) / double($dbu) }]
  set x1 [expr { min([$box xMax] + $halo_x * $dbu, [$core xMax]) / double($dbu) }]
  set y1 [expr { min([$box yMax] + $halo_y * $dbu, [$core yMax]) / double($dbu) }]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
