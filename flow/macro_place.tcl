# MACRO PLACEMENT
# The kit's SRAMs have every pin on their bottom edge, so R0 faces the pins
# south and MX north. The plan of rows and columns is in flow/README.rst.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# The index that goes with a word in an instance name: the first number
# after it (u_wave[3]/u_mem), else the last one before it (gen[3].u_wave).
proc index_of { name word } {
  set at [string first $word $name]
  if { [regexp {^\D*?(\d+)} [string range $name $at end] -> index] } {
    return $index
  }
  if { [regexp {(\d+)\D*$} [string range $name 0 $at] -> index] } {
    return $index
  }
  return -1
}

# FIND THE MACROS
set wave {}
set weight {}
set geometry {}
set sine {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if { [string match *512x32* $cell] && [string match *u_wave* $name] } {
    dict set wave [index_of $name u_wave] $inst
  } elseif { [string match *512x32* $cell] && [string match *u_weight* $name] } {
    dict set weight [index_of $name u_weight] $inst
  } elseif { [string match *256x64* $cell] && [string match *u_geometry* $name] } {
    lappend geometry $inst
  } elseif { [string match *256x32* $cell] && [string match *u_sine* $name] } {
    lappend sine $inst
  } else {
    utl::error FLW 910 "Macro $name ($cell) has no place in the floorplan."
  }
}
foreach {group count} [list wave 8 weight 4] {
  set found [lsort -integer [dict keys [set $group]]]
  set wanted {}
  for {set i 0} {$i < $count} {incr i} {
    lappend wanted $i
  }
  if { $found != $wanted } {
    utl::error FLW 911 "Found $group macros [list $found], expected [list $wanted]."
  }
}
if { [llength $geometry] != 1 || [llength $sine] != 1 } {
  utl::error FLW 912 "Expected one geometry and one sine macro."
}
set geometry [lindex $geometry 0]
set sine [lindex $sine 0]

# GEOMETRY OF THE STACK
proc size { inst } {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}
lassign [size [dict get $wave 0]] column_width row_height
lassign [size $geometry] geometry_width geometry_height
lassign [size $sine] sine_width sine_height

set core [$block getCoreArea]
set core_left   [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right  [expr { double([$core xMax]) / $dbu }]
set core_top    [expr { double([$core yMax]) / $dbu }]
set corridor [snap $::env(CORRIDOR_WIDTH) $site_width]

for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [snap [expr { $core_right - (4 - $column) * $column_width - (3 - $column) * $corridor }] $site_width]
}
set front_end_width [expr { $column_x(0) - $core_left }]

set row_a [expr { $core_top - $row_height }]
set row_d $core_bottom
set middle [expr { ($core_top + $core_bottom) / 2.0 }]
set row_b $middle
set row_c [expr { $middle - $row_height }]
set channel_height [expr { $row_a - ($row_b + $row_height) }]

# PLACE
proc put { inst x y orient } {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

for {set i 0} {$i < 4} {incr i} {
  put [dict get $wave $i] $column_x($i) $row_a R0
  put [dict get $wave [expr { $i + 4 }]] $column_x($i) $row_d MX
}
put $geometry $column_x(0) [expr { $row_b + $row_height - $geometry_height }] MX
put [dict get $weight 0] $column_x(2) $row_b MX
put [dict get $weight 1] $column_x(3) $row_b MX
put $sine $column_x(0) $row_c R0
put [dict get $weight 2] $column_x(2) $row_c R0
put [dict get $weight 3] $column_x(3) $row_c R0

utl::report [format "Macro columns at x = %.2f %.2f %.2f %.2f um, corridors %.2f um, front end %.2f um wide" \
  $column_x(0) $column_x(1) $column_x(2) $column_x(3) $corridor $front_end_width]
utl::report [format "Rows at y = %.2f %.2f %.2f %.2f um, channels %.2f um high" \
  $row_a $row_b $row_c $row_d $channel_height]

# POCKET BETWEEN THE GEOMETRY AND WEIGHT SRAMS
# Row B opens only between the geometry SRAM and weight0, and in the
# corridor east of weight0, so the weight, address and phasor wires between
# the channels all cross there. Cells in the pocket took its Metal2 tracks
# for their own pins and global routing overflowed, so the pocket is held to
# a low density.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pocket_left [expr { double([[$geometry getBBox] xMax]) / $dbu + $halo_x }]
set pocket_right [expr { double([[[dict get $weight 0] getBBox] xMin]) / $dbu - $halo_x }]
create_blockage -region [list $pocket_left $row_b $pocket_right [expr { $row_b + $row_height }]] \
  -max_density $::env(POCKET_DENSITY)
utl::report [format "Pocket from x = %.2f to %.2f um held to %s%% density" $pocket_left $pocket_right $::env(POCKET_DENSITY)]

# GEOMETRY CORNER
# The slice phase reads the geometry SRAM, whose pins face north, and
# gathers at the SRAM's north-west corner, where global routing came one
# track short beside the SRAM edge. The cells around that corner are held
# to a lower density as well.
set corner_x [expr { double([[$geometry getBBox] xMin]) / $dbu }]
set corner_y [expr { double([[$geometry getBBox] yMax]) / $dbu }]
create_blockage -region [list [expr { $corner_x - 80 }] [expr { $corner_y - 80 }] \
  [expr { $corner_x + 80 }] [expr { $corner_y + 80 }]] -max_density $::env(POCKET_DENSITY)

# The north-east corner, where the north channel's wires to the middle band
# turn round the SRAM beside its last data pins, gets the same box where
# GEOMETRY_EAST_CORNER is set.
if { $::env(GEOMETRY_EAST_CORNER) != "" } {
  set east_x [expr { double([[$geometry getBBox] xMax]) / $dbu }]
  set east_reach $::env(GEOMETRY_EAST_CORNER)
  create_blockage -region [list [expr { $east_x - $east_reach }] [expr { $corner_y - $east_reach }] \
    [expr { $east_x + $east_reach }] [expr { $corner_y + $east_reach }]] -max_density $::env(POCKET_DENSITY)
  utl::report [format "Geometry SRAM's north-east corner held to %s%% density within %s um" \
    $::env(POCKET_DENSITY) $east_reach]
}

# GEOMETRY SOUTH BAND
if { $::env(GEOMETRY_SOUTH_BAND) != "" } {
  lassign $::env(GEOMETRY_SOUTH_BAND) band_width band_height band_density
  set band_top [expr { double([[$geometry getBBox] yMin]) / $dbu - $halo_y }]
  create_blockage -region [list $corner_x [expr { $band_top - $band_height }] \
    [expr { $corner_x + $band_width }] $band_top] -max_density $band_density
  utl::report [format "Band below the geometry SRAM held to %s%% density" $band_density]
}

# ECO ROOM
# The address-select registers of the weight SRAMs sit in front of their
# control pins. Keep the density low there, so that a functional ECO finds
# room beside them. The room in front of the geometry SRAM's control pins
# holds an island of spare cells instead (flow/spares.tcl).
set eco_width 90.0
set eco_depth 40.0
foreach inst [dict values $weight] {
  set box [$inst getBBox]
  set x_mid [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  if { [$inst getOrient] == "MX" } {
    set y0 [expr { double([$box yMax]) / $dbu }]
    set y1 [expr { $y0 + $eco_depth }]
  } else {
    set y1 [expr { double([$box yMin]) / $dbu }]
    set y0 [expr { $y1 - $eco_depth }]
  }
  create_blockage -region [list [expr { $x_mid - $eco_width / 2 }] $y0 [expr { $x_mid + $eco_width / 2 }] $y1] \
    -max_density 50
}
