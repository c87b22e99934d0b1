source [file join [file dirname [info script]] pins.tcl]

# LANE REGIONS
# Each lane of the derivative is held in its channel, under the pin edge of
# its waveform SRAM, across the column and an eighth of each corridor
# beside it. A band along both pin edges of the channel and the middle of
# each corridor stay outside the regions, for the SRAMs' pin escape and
# the wires between the channels.
# Left free, the placer drew the lanes at the channels' west ends into the
# front-end column and crossed the others over, so lane outputs ran past a
# neighbour's SRAM. The regions are inclusive: a lane's cells stay inside,
# and repair, clock and front-end cells may still use the room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr { round($halo_y * $dbu) }]
set corridor [expr { round($::env(CORRIDOR_WIDTH) * $dbu) }]
set escape [expr { round($::env(LANE_PIN_ESCAPE) * $dbu) }]
set core [$block getCoreArea]

set wave {}
set middle_top 0
set middle_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [regexp {u_wave\\?\[(\d+)\\?\]} $name -> index] } {
    dict set wave $index $inst
  } else {
    set middle_top [expr { max($middle_top, [$box yMax]) }]
    set middle_bottom [expr { min($middle_bottom, [$box yMin]) }]
  }
}

# A lane's registers are found by name, all but its RF output registers,
# which stay free to go to the east edge, and the registers of its
# waveform SRAM's wrapper join it, since the SRAM's data must reach them
# with no logic between. Synthesis numbers the lane's
# logic, so a numbered cell joins the lane whose cells are all that it
# drives, over as many passes as the deepest cone.
set lane_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^\\?u_(lane|wave)\\?\[(\d+)\\?\]\.} $name -> unit index] && ![string match *u_output* $name] } {
    dict set lane_of $name $index
  }
}
# A weight SRAM faces one channel with its pins. Its wrapper's registers,
# its address select and the near-side copy of its data join the lane of
# that channel in the SRAM's column, and the far-side copy joins the lane
# of the other channel in the same column, so the weights reach every lane
# from its own column and the middle band carries only what crosses it.
set facing {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" || ![regexp {u_weight\\?\[(\d+)\\?\]} [$inst getName] -> weight] } {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr { [$inst getOrient] == "MX" }]
  dict for {index macro} $wave {
    set other [$macro getBBox]
    if { [$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin] } {
      continue
    }
    set north [expr { [$macro getOrient] == "R0" }]
    dict set facing $weight [expr { $north == $pins_up ? "near" : "far" }] $index
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^\\?u_weight\\?\[(\d+)\\?\]\.} $name -> weight] || ![dict exists $facing $weight] } {
    continue
  }
  set side [expr { [string match *far_side* $name] ? "far" : "near" }]
  dict set lane_of $name [dict get $facing $weight $side]
}

set numbered {}
foreach inst [$block getInsts] {
  if { [regexp {^_\d+_$} [$inst getName]] } {
    lappend numbered $inst
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  set joined 0
  set left {}
  foreach inst $numbered {
    set found {}
    set other 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if { ![$sink isInputSignal] } {
          continue
        }
        set sink_name [[$sink getInst] getName]
        if { [dict exists $lane_of $sink_name] } {
          dict set found [dict get $lane_of $sink_name] 1
        } else {
          set other 1
        }
      }
    }
    if { !$other && [dict size $found] == 1 } {
      dict set lane_of [$inst getName] [lindex [dict keys $found] 0]
      incr joined
    } else {
      lappend left $inst
    }
  }
  set numbered $left
  if { $joined == 0 } {
    break
  }
}

set lanes {}
dict for {name index} $lane_of {
  dict lappend lanes $index [$block findInst $name]
}
if { [lsort -integer [dict keys $lanes]] != [lsort -integer [dict keys $wave]] } {
  utl::error FLW 930 "Lanes [lsort -integer [dict keys $lanes]] do not match waveform SRAMs [lsort -integer [dict keys $wave]]."
}

dict for {index members} $lanes {
  set box [[dict get $wave $index] getBBox]
  set x0 [expr { max([$core xMin], [$box xMin] - $corridor / 8) }]
  set x1 [expr { min([$core xMax], [$box xMax] + $corridor / 8) }]
  if { [[dict get $wave $index] getOrient] == "R0" } {
    set y0 [expr { $middle_top + $halo + $escape }]
    set y1 [expr { [$box yMin] - $halo - $escape }]
  } else {
    set y0 [expr { [$box yMax] + $halo + $escape }]
    set y1 [expr { $middle_bottom - $halo - $escape }]
  }
  set region [odb::dbRegion_create $block "lane_$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "lane_$index"]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "Lane %d: %d cells in x %.2f to %.2f, y %.2f to %.2f um" $index [llength $members] \
    [expr { double($x0) / $dbu }] [expr { double($x1) / $dbu }] [expr { double($y0) / $dbu }] [expr { double($y1) / $dbu }]]
}

# GAP BETWEEN THE SINE AND WEIGHT2 SRAMS
# Row C opens between the sine SRAM and weight2, and the weight and
# phasor wires between the front end and the lanes cross it. Global routing
# overflowed along the sine SRAM's east side when the gap filled with cells,
# so it is held to a lower density, like the pocket in row B.
set sine "NULL"
set weight2 "NULL"
foreach inst [$block getInsts] {
  if { [string match *256x32* [[$inst getMaster] getName]] } {
    set sine $inst
  } elseif { [regexp {u_weight\\?\[2\\?\]} [$inst getName]] && [[$inst getMaster] getType] == "BLOCK" } {
    set weight2 $inst
  }
}
set gap_left [expr { double([[$sine getBBox] xMax]) / $dbu + $halo_x }]
set gap_right [expr { double([[$weight2 getBBox] xMin]) / $dbu - $halo_x }]
set gap_bottom [expr { double([[$weight2 getBBox] yMin]) / $dbu }]
set gap_top [expr { double([[$weight2 getBBox] yMax]) / $dbu }]
create_blockage -region [list $gap_left $gap_bottom $gap_right $gap_top] -max_density $::env(GAP_DENSITY)
utl::report [format "Gap from x = %.2f to %.2f um held to %s%% density" $gap_left $gap_right $::env(GAP_DENSITY)]

# GEOMETRY NORTH-EAST CORNER
# The wires that leave the pocket for the north channel turn round the
# geometry SRAM's north-east corner, next to its data pins, where the
# global route came one track short, as at the north-west corner in the
# four-lane floorplan. The cells there are held to the pocket's density.
set geometry "NULL"
foreach inst [$block getInsts] {
  if { [string match *256x64* [[$inst getMaster] getName]] } {
    set geometry $inst
  }
}
set corner_x [expr { double([[$geometry getBBox] xMax]) / $dbu }]
set corner_y [expr { double([[$geometry getBBox] yMax]) / $dbu }]
lassign $::env(CORNER_BOX) west south east north
create_blockage -region [list [expr { $corner_x - $west }] [expr { $corner_y - $south }] \
  [expr { $corner_x + $east }] [expr { $corner_y + $north }]] -max_density $::env(POCKET_DENSITY)

# PHASOR UNIT
# With PHASOR_REGION set (um), the phasor unit's registers are held in a
# band of that width along the front-end column's east side, level with the
# middle rows, so that its broadcast reaches the north channel round the
# geometry SRAM's west end instead of its north-east corner.
if { [info exists ::env(PHASOR_REGION)] && $::env(PHASOR_REGION) != "" } {
  set macro_left [$core xMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set macro_left [expr { min($macro_left, [[$inst getBBox] xMin]) }]
    }
  }
  set x1 [expr { $macro_left - round($halo_x * $dbu) }]
  set x0 [expr { $x1 - round($::env(PHASOR_REGION) * $dbu) }]
  set region [odb::dbRegion_create $block "lane_phasor"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $middle_bottom $x1 $middle_top
  set group [odb::dbGroup_create $region "lane_phasor"]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match {u_phasor.*} [$inst getName]] } {
      $group addInst $inst
      incr count
    }
  }
  utl::report [format "Phasor: %d cells in x %.2f to %.2f, y %.2f to %.2f um" $count \
    [expr { double($x0) / $dbu }] [expr { double($x1) / $dbu }] \
    [expr { double($middle_bottom) / $dbu }] [expr { double($middle_top) / $dbu }]]
}
