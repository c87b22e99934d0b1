# PIN PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Ports matching a pattern, buses in bit order.
proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins over [low, high] on one edge, on the layer's tracks.
proc spread { names edge low high } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  if { $edge in {west east} } {
    set layer Metal3
    set pitch 0.42
  } else {
    set layer Metal2
    set pitch 0.48
  }
  set step [expr { ($high - $low) / $count }]
  if { $step < 2 * $pitch } {
    utl::error FLW 920 "[llength $names] pins do not fit on the $edge edge between $low and $high um."
  }
  set position [expr { $low + $step / 2.0 }]
  foreach name $names {
    set track [expr { round($position / $pitch) * $pitch }]
    switch $edge {
      west  { set location [list [microns [$die xMin]] $track] }
      east  { set location [list [microns [$die xMax]] $track] }
      south { set location [list $track [microns [$die yMin]]] }
      north { set location [list $track [microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $name
    set position [expr { $position + $step }]
  }
}

set ::placed_pins {}

# FLOORPLAN FIGURES
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

set macro_left $core_right
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set macro_left [expr { min($macro_left, [microns [$box xMin]]) }]
  if { [microns [$box xMax]] >= $core_right - 1.0 } {
    lappend row_bottoms [microns [$box yMin]]
    lappend row_tops [microns [$box yMax]]
  }
}
if { [llength $row_tops] != 4 } {
  utl::error FLW 921 "Expected four SRAM rows at the east edge, found [llength $row_tops]."
}
lassign [lsort -real $row_bottoms] row_d_bottom row_c_bottom row_b_bottom row_a_bottom
lassign [lsort -real $row_tops] row_d_top row_c_top row_b_top row_a_top
set margin 10.0

# WEST
# core_clk follows core_rst_n, or the group that CLOCK_PIN_AFTER names, so
# that the pin can stand where the trunk to the tree's root is shortest.
set clock_after core_rst_n
if { [info exists ::env(CLOCK_PIN_AFTER)] } {
  set clock_after $::env(CLOCK_PIN_AFTER)
}
set west {}
foreach group {ring_rst_n ring_clk ring_in_* ring_out_* scan_in* scan_mode scan_en core_rst_n grad_* refill_* scan_out*} {
  set west [concat $west [ports $group]]
  if { $group == $clock_after } {
    set west [concat $west [ports core_clk]]
  }
}
if { [llength [lsearch -all $west core_clk]] != 1 } {
  utl::error FLW 923 "CLOCK_PIN_AFTER '$clock_after' names no group of the west edge."
}
spread $west west [expr { $core_bottom + $margin }] [expr { $core_top - $margin }]

# EAST
set rf_north [list rf_valid]
set rf_south {}
foreach name [ports rf_data*] {
  regexp {\[(\d+)\]} $name -> bit
  if { $bit < 128 } {
    lappend rf_north $name
  } else {
    lappend rf_south $name
  }
}
spread $rf_north east [expr { $row_b_top + $margin }] [expr { $row_a_bottom - $margin }]
spread $rf_south east [expr { $row_d_top + $margin }] [expr { $row_c_bottom - $margin }]

# SOUTH AND NORTH
set front_end_low [expr { $core_left + $margin }]
set front_end_high [expr { $macro_left - $margin }]
spread [concat [ports rx_clk] [ports rx_rst_n] [ports rx_in_*]] south $front_end_low $front_end_high
spread [ports rx_out_*] north $front_end_low $front_end_high

# CHECK AND WRITE
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::placed_pins } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 922 "Ports without a place: $unplaced"
}
write_pin_placement $::env(PIN_ORDER)
