# SPARE CELLS
# Spare gates and flops for a metal-only ECO, placed after the placement's
# repair and before legalisation, so that the legaliser moves the logic
# around them. They are fixed (LOCKED), their inputs are tied, their outputs are
# open, and the gates are dont_touch, so that no later repair changes them.
# The flops are left free, because a dont_touch flop stops the tree
# builder, and their clock pins join core_clk here, so the tree serves them
# from the start and the ECO never rewires a clock net. The plan and the
# counts are in doc/plan.rst.
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_db [ord::get_db]
set spare_list $::env(SPARE_LIST)

# FREE ROWS
# Occupied spans of every row: fixed instances (the SRAMs) and placement
# blockages, hard (the halos) and partial (the pockets), since the
# legaliser refuses a fixed cell under either. Spares take free sites only.
set ::spare_taken {}
foreach inst [$::spare_block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} } {
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$::spare_block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free { x0 y0 x1 y1 } {
  foreach box $::spare_taken {
    lassign $box a b c d
    if { $x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b } {
      return 0
    }
  }
  return 1
}

# TIES
# Inputs go to tie cells of the island, at most eight loads each, the
# library's fanout limit. Reset pins of the flops are tied high, every
# other input low.
set ::spare_ties {}
set ::spare_records {}
set ::spare_count 0

proc spare_tie { island value inst pin } {
  set key "$island $value"
  if { [dict exists $::spare_ties $key] } {
    lassign [dict get $::spare_ties $key] net loads
    if { $loads < 8 } {
      [$inst findITerm $pin] connect $net
      dict set ::spare_ties $key [list $net [expr { $loads + 1 }]]
      return
    }
  }
  set master [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]
  set output [expr { $value ? "L_HI" : "L_LO" }]
  set tie [spare_place $island $master tie]
  set net [odb::dbNet_create $::spare_block "[$tie getName]_net"]
  [$tie findITerm $output] connect $net
  [$inst findITerm $pin] connect $net
  dict set ::spare_ties $key [list $net 1]
}

# PLACING
# Cells fill an island row by row, one site apart, on the sites that the
# SRAMs and their halos leave free.
proc spare_place { island master_name role } {
  set master [$::spare_db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 990 "The library has no cell $master_name."
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set site_width [[lindex [$::spare_block getRows] 0] getSite]
  set site_width [$site_width getWidth]
  lassign [dict get $::spare_islands $island] x0 y0 x1 y1
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set row_name "[$row getName] [$box xMin] [$box yMin]"
    set x [expr { max($x0, [$box xMin]) }]
    if { [dict exists $::spare_cursor $row_name] } {
      set x [expr { max($x, [dict get $::spare_cursor $row_name]) }]
    }
    set origin [lindex [$row getOrigin] 0]
    set x [expr { $origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width }]
    while { $x + $width <= min($x1, [$box xMax]) } {
      if { [spare_free $x [$box yMin] [expr { $x + $width }] [expr { [$box yMin] + $height }]] } {
        set name [format "spare_%s_%s_%d" $island [string map {sg13g2_ ""} $master_name] $::spare_count]
        incr ::spare_count
        set inst [odb::dbInst_create $::spare_block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        dict set ::spare_cursor $row_name [expr { $x + $width + $site_width }]
        lappend ::spare_taken [list $x [$box yMin] [expr { $x + $width }] [$box yMax]]
        lappend ::spare_records [list $name $master_name $island $role \
          [expr { double($x) / $::spare_dbu }] [expr { double([$box yMin]) / $::spare_dbu }]]
        return $inst
      }
      set x [expr { $x + $site_width }]
    }
    dict set ::spare_cursor $row_name $x
  }
  utl::error FLW 991 "Island $island has no room left for $master_name."
}

# The kinds are interleaved, each spread evenly over the island's rows, so
# that a gate of any kind finds every other kind near it. Filled kind by
# kind, the locus band put each kind in a stretch of its own up to 300 um
# from the next, and the group switch's nets ran that far between gates.
proc spare_fill { island counts } {
  set clock [[$::spare_block findBTerm core_clk] getNet]
  set order {}
  dict for {master_name count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      lappend order [list [expr { ($index + 0.5) / $count }] $master_name]
    }
  }
  foreach item [lsort -real -index 0 $order] {
    set master_name [lindex $item 1]
    set inst [spare_place $island $master_name spare]
    if { $master_name == "sg13g2_antennanp" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
        continue
      }
      set pin [$mterm getName]
      if { $pin == "CLK" } {
        $iterm connect $clock
      } elseif { $pin == "RESET_B" } {
        spare_tie $island 1 $inst $pin
      } else {
        spare_tie $island 0 $inst $pin
      }
    }
  }
}

# ISLANDS
# Two islands at the change's locus: the band under the geometry SRAM,
# next to the frame tag and the reload term, and the room in front of the
# geometry SRAM's control pins. A grid of small islands covers the rest.
set ::spare_islands {}
set ::spare_cursor {}
set geometry "NULL"
foreach inst [$::spare_block getInsts] {
  if { [string match *256x64* [[$inst getMaster] getName]] } {
    set geometry $inst
  }
}
if { $geometry == "NULL" } {
  utl::error FLW 992 "No geometry SRAM found for the spare islands."
}
lassign $::env(SRAM_HALO) halo_x halo_y
lassign $::env(SPARE_LOCUS_BAND) band_width band_height
set box [$geometry getBBox]
set halo [expr { round($halo_y * $::spare_dbu) }]
set x_mid [expr { ([$box xMin] + [$box xMax]) / 2 }]
dict set ::spare_islands locus [list [$box xMin] [expr { [$box yMin] - $halo - round($band_height * $::spare_dbu) }] \
  [expr { [$box xMin] + round($band_width * $::spare_dbu) }] [expr { [$box yMin] - $halo }]]

# Where SPARE_LOCUS_NEAR names instance patterns, the band is centred on
# those cells as global placement left them instead.
if { [info exists ::env(SPARE_LOCUS_NEAR)] && $::env(SPARE_LOCUS_NEAR) != "" } {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach inst [$::spare_block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(SPARE_LOCUS_NEAR) {
      if { [string match $pattern $name] } {
        lassign [$inst getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr found
        break
      }
    }
  }
  if { $found == 0 } {
    utl::error FLW 993 "No cell matches SPARE_LOCUS_NEAR ($::env(SPARE_LOCUS_NEAR))."
  }
  set center_x [expr { round($sum_x / $found) }]
  set center_y [expr { round($sum_y / $found) }]
  set half_width [expr { round($band_width * $::spare_dbu / 2) }]
  set half_height [expr { round($band_height * $::spare_dbu / 2) }]
  utl::report [format "Spare locus band centred on %d cells at (%.1f, %.1f) um" $found \
    [expr { double($center_x) / $::spare_dbu }] [expr { double($center_y) / $::spare_dbu }]]

  # The cells' centre can fall on an SRAM, when the unit sits on both sides
  # of it. The band then moves to the nearest place, in 2 um steps and up
  # or down first, where it meets no SRAM, halo or blockage and stays in
  # the core.
  set core [$::spare_block getCoreArea]
  set step [expr { 2 * $::spare_dbu }]
  set placed 0
  for {set distance 0} {$distance <= 400 * $::spare_dbu && !$placed} {incr distance $step} {
    foreach {dx dy} [list 0 [expr { -$distance }] 0 $distance [expr { -$distance }] 0 $distance 0] {
      set x0 [expr { $center_x + $dx - $half_width }]
      set y0 [expr { $center_y + $dy - $half_height }]
      set x1 [expr { $center_x + $dx + $half_width }]
      set y1 [expr { $center_y + $dy + $half_height }]
      if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
        continue
      }
      if { [spare_free $x0 $y0 $x1 $y1] } {
        set placed 1
        break
      }
      if { $distance == 0 } {
        break
      }
    }
  }
  if { !$placed } {
    utl::error FLW 994 "No free place for the spare locus band within 400 um of its cells."
  }
  dict set ::spare_islands locus [list $x0 $y0 $x1 $y1]
  utl::report [format "Spare locus band at (%.1f, %.1f) to (%.1f, %.1f) um" \
    [expr { double($x0) / $::spare_dbu }] [expr { double($y0) / $::spare_dbu }] \
    [expr { double($x1) / $::spare_dbu }] [expr { double($y1) / $::spare_dbu }]]
}
lassign $::env(SPARE_PINS_ROOM) room_width room_height
dict set ::spare_islands pins [list [expr { $x_mid - round($room_width * $::spare_dbu / 2) }] [expr { [$box yMax] + $halo }] \
  [expr { $x_mid + round($room_width * $::spare_dbu / 2) }] [expr { [$box yMax] + $halo + round($room_height * $::spare_dbu) }]]
spare_fill locus $::env(SPARE_LOCUS_CELLS)
spare_fill pins $::env(SPARE_PINS_CELLS)

# The grid's islands sit at the centres of a regular pitch over the core.
# One whose box meets an SRAM or a halo, or would meet the locus islands,
# moves along its row to the nearest free place within half a pitch, or
# is dropped.
set core [$::spare_block getCoreArea]
lassign $::env(SPARE_GRID_PITCH) pitch_x pitch_y
lassign $::env(SPARE_GRID_ISLAND) island_width island_height
set pitch_x [expr { round($pitch_x * $::spare_dbu) }]
set pitch_y [expr { round($pitch_y * $::spare_dbu) }]
set width [expr { round($island_width * $::spare_dbu) }]
set height [expr { round($island_height * $::spare_dbu) }]
set columns [expr { [$core dx] / $pitch_x }]
set rows [expr { [$core dy] / $pitch_y }]
set margin_x [expr { ([$core dx] - $columns * $pitch_x) / 2 + $pitch_x / 2 }]
set margin_y [expr { ([$core dy] - $rows * $pitch_y) / 2 + $pitch_y / 2 }]
set locus_boxes [dict values $::spare_islands]
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set center_x [expr { [$core xMin] + $margin_x + $column * $pitch_x }]
    set center_y [expr { [$core yMin] + $margin_y + $row * $pitch_y }]
    set found 0
    for {set step 0} {$step <= $pitch_x / 2 && !$found} {set step [expr { $step + $width / 2 }]} {
      foreach sign {1 -1} {
        set x0 [expr { $center_x + $sign * $step - $width / 2 }]
        set y0 [expr { $center_y - $height / 2 }]
        set x1 [expr { $x0 + $width }]
        set y1 [expr { $y0 + $height }]
        if { $x0 < [$core xMin] || $x1 > [$core xMax] || ![spare_free $x0 $y0 $x1 $y1] } {
          continue
        }
        set clear 1
        foreach other $locus_boxes {
          lassign $other a b c d
          if { $x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b } {
            set clear 0
          }
        }
        if { $clear } {
          set found 1
          break
        }
      }
    }
    if { !$found } {
      incr dropped
      continue
    }
    set island [format "grid_%d_%d" $column $row]
    dict set ::spare_islands $island [list $x0 $y0 $x1 $y1]
    spare_fill $island $::env(SPARE_GRID_CELLS)
  }
}

global_connect

# The gates and the tie nets are held only now, because a dont_touch
# instance takes no new connection.
foreach record $::spare_records {
  set inst [$::spare_block findInst [lindex $record 0]]
  if { ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}
dict for {key item} $::spare_ties {
  [lindex $item 0] setDoNotTouch 1
}

# LIST
# Name, type, island, role (spare, or tie for the cells that tie the
# spares' inputs) and lower-left corner in um. The ECO script and the
# hand-off read it.
set stream [open $spare_list w]
puts $stream "# name master island role x_um y_um"
set area 0.0
set by_master {}
foreach record $::spare_records {
  lassign $record name master_name island role x y
  puts $stream [format "%s %s %s %s %.2f %.2f" $name $master_name $island $role $x $y]
  set master [$::spare_db findMaster $master_name]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu }]
  dict incr by_master $master_name
}
close $stream
utl::report [format "Spare cells: %d in %d islands (%d grid places dropped), %.1f um2" \
  [llength $::spare_records] [dict size $::spare_islands] $dropped $area]
dict for {master_name count} $by_master {
  utl::report [format "  %-22s %5d" $master_name $count]
}
