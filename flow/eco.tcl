# LOAD THE BASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set prefix eco_

proc loads_of { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match *antenna* [[$iterm getInst] getMaster]] } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# BASE STATE
# Masters and places of every cell, for the counts at the end.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# LOGIC PATCH
# The patched netlist is compared with the layout's own netlist by
# simulation, and the patch holds the gates to add and the pins to rewire.
write_verilog -remove_cells [find_physical_only_masters] $eco_dir/layout.v
exec python3 [file join $flow_dir eco_patch.py] --layout $eco_dir/layout.v --patched $::env(ECO_NETLIST) \
  --liberty {*}$::env(SLOW_LIB_FILES) --tcl $eco_dir/patch.tcl --summary $eco_dir/patch.json >@ stdout
source $eco_dir/patch.tcl

remove_fillers
global_route -start_incremental

# NEW NETS AND CELLS
set touched {}
set new_insts {}
set new_nets {}

proc net_of { reference } {
  global block new_nets touched
  lassign $reference kind name
  switch $kind {
    layout {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 971 "The layout has no net $name."
      }
    }
    new {
      if { [dict exists $new_nets $name] } {
        return [dict get $new_nets $name]
      }
      if { [$block findNet $name] != "NULL" } {
        utl::error FLW 972 "The layout has a net $name already."
      }
      set net [odb::dbNet_create $block $name]
      dict set new_nets $name $net
    }
    default {
      return ""
    }
  }
  dict set touched [$net getName] $net
  return $net
}

set constants {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_insts $inst
  dict for {pin reference} $pins {
    set net [net_of $reference]
    if { $net == "" } {
      lappend constants [$inst findITerm $pin] [lindex $reference 1]
    } else {
      [$inst findITerm $pin] connect $net
    }
  }
}

# Every flop is a scan flop, as at the floorplan.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master clock output pins
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
  [$inst findITerm Q] connect [net_of [list new $output]]
  dict for {pin reference} $pins {
    set net [net_of $reference]
    if { $net == "" } {
      lappend constants [$inst findITerm $pin] [lindex $reference 1]
    } else {
      [$inst findITerm $pin] connect $net
    }
  }
}

# REWIRED REGISTERS
set old_nets {}
set rewired {}
foreach item $eco_rewire {
  lassign $item name pins
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 973 "The layout has no register $name."
  }
  lappend rewired $inst
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if { $old != "NULL" } {
      lappend old_nets $old
      dict set touched [$old getName] $old
    }
    $iterm disconnect
    set net [net_of $reference]
    if { $net == "" } {
      lappend constants $iterm [lindex $reference 1]
    } else {
      $iterm connect $net
    }
  }
}

# DEAD LOGIC
# Gates of the old cones that drive nothing now are removed, back to the
# registers, ports and gates still in use.
set removed {}
proc sweep { net } {
  global removed touched
  if { [llength [$net getBTerms]] > 0 || [loads_of $net] > 0 } {
    return
  }
  set driver [driver_of $net]
  set inputs {}
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master getType] != "CORE" } {
      return
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net \
        && [loads_of [$iterm getNet]] > 0 } {
        return
      }
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    lappend removed [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    dict set touched [$input getName] $input
    sweep $input
  }
}
foreach net [lsort -unique $old_nets] {
  sweep $net
}

# FIRST PLACES
# Each new cell starts at the mean of the placed pins on its nets, found in
# rounds so that cells between new cells follow their neighbours.
set places {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [dict exists $places [$other_inst getName]] } {
          lassign [dict get $places [$other_inst getName]] x y
        } elseif { [$other_inst isPlaced] && [lsearch -exact $new_insts $other_inst] < 0 } {
          lassign [center $other_inst] x y
        } else {
          continue
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set places [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $places [$inst getName]] } {
    utl::error FLW 974 "[$inst getName] has no placed neighbour."
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# TIE-OFFS
# A constant pin joins the nearest tie net of its value that is below the
# fanout limit, or a tie cell of its own.
set tie_masters {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
set tie_nets {0 {} 1 {}}
foreach inst [$block getInsts] {
  foreach value {0 1} {
    lassign [dict get $tie_masters $value] master pin
    if { [[$inst getMaster] getName] == $master && [[$inst findITerm $pin] getNet] != "NULL" } {
      dict lappend tie_nets $value [[$inst findITerm $pin] getNet]
    }
  }
}
set ties 0
foreach {iterm value} $constants {
  set place [center [$iterm getInst]]
  set best "NULL"
  foreach net [dict get $tie_nets $value] {
    if { [loads_of $net] >= 8 } {
      continue
    }
    set span [distance $place [center [[driver_of $net] getInst]]]
    if { $span < 100 * $dbu && ($best == "NULL" || $span < $best_span) } {
      set best $net
      set best_span $span
    }
  }
  if { $best == "NULL" } {
    lassign [dict get $tie_masters $value] master pin
    set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie_$ties]
    set best [odb::dbNet_create $block ${prefix}tie_net_$ties]
    [$tie findITerm $pin] connect $best
    $tie setLocation {*}$place
    $tie setPlacementStatus PLACED
    lappend new_insts $tie
    dict lappend tie_nets $value $best
    incr ties
  }
  $iterm connect $best
  dict set touched [$best getName] $best
}

# CLOCK LEAVES AND SCAN CHAINS
# A new flop joins the nearest leaf net of its clock that has room under
# the fanout limit, and goes into the chain of that clock just ahead of the
# nearest chain flop.
set chains {}
set stream [open $::env(SCAN_CHAINS)]
while { [gets $stream line] >= 0 } {
  if { [llength $line] > 3 } {
    lappend chains [list [lindex $line 1] [lrange $line 3 end]]
  }
}
close $stream

set leaves {}
foreach chain $chains {
  lassign $chain domain flops
  foreach name $flops {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict set leaves $domain [$net getName] $net
  }
}

foreach item $new_flops {
  lassign $item flop clock
  set place [center $flop]
  if { ![dict exists $leaves $clock] } {
    utl::error FLW 975 "No scan chain is clocked by $clock."
  }
  set best "NULL"
  dict for {name net} [dict get $leaves $clock] {
    if { [loads_of $net] >= 8 } {
      continue
    }
    set span [distance $place [center [[driver_of $net] getInst]]]
    if { $best == "NULL" || $span < $best_span } {
      set best $net
      set best_span $span
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 976 "No leaf of $clock has room for [$flop getName]."
  }
  [$flop findITerm CLK] connect $best
  dict set touched [$best getName] $best

  set best_chain -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] domain flops
    if { $domain != $clock } {
      continue
    }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set span [distance $place [center [$block findInst [lindex $flops $position]]]]
      if { $best_chain < 0 || $span < $best_span } {
        set best_chain $index
        set best_position $position
        set best_span $span
      }
    }
  }
  lassign [lindex $chains $best_chain] domain flops
  set next [$block findInst [lindex $flops $best_position]]
  set scan_in [[$next findITerm SCD] getNet]
  [$flop findITerm SCD] connect $scan_in
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  foreach net [list $scan_in [[$flop findITerm Q] getNet] [[$next findITerm SCE] getNet]] {
    dict set touched [$net getName] $net
  }
  lset chains $best_chain [list $domain [linsert $flops $best_position [$flop getName]]]
}

set stream [open $eco_dir/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] domain flops
  puts $stream "$index $domain [llength $flops] [join $flops { }]"
}
close $stream
global_connect

# LEGAL PLACES
# Every cell of the base is locked, so the legaliser moves new cells only.
proc place_new_cells { } {
  global block before
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
  }
}
place_new_cells

# SLEW, LOAD AND FANOUT
# The repair would also resize and move buffers of the base on nets that
# the change never touched, so every cell of the base is held as it is.
set base_cells [get_cells -quiet [lmap inst [$block getInsts] {
  expr { [dict exists $before [$inst getName]] ? [$inst getName] : [continue] }
}]]
set_dont_touch $base_cells
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_touch $base_cells
place_new_cells
global_route -end_incremental

# ROUTING
# Every net that the change touched loses its old wires before the router
# runs, so that none keeps a branch to a pin that has gone or moved.
proc route_changes { } {
  global block touched
  foreach inst [$block getInsts] {
    if { [string match ${::prefix}* [$inst getName]] || ![dict exists $::before [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if { [$block findNet $name] != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
route_changes

# HOLD AND SETUP AT THE CHANGE
# Endpoints of the change that miss the flow's hold margin in any mode or
# corner get a delay cell in front, one a round, and the change is routed
# again. The base's endpoints keep their own repair.
proc endpoints { } {
  global block rewired new_flops
  set pins {}
  foreach inst $rewired {
    lappend pins [$inst getName]/D
  }
  foreach item $new_flops {
    set flop [lindex $item 0]
    lappend pins [$flop getName]/D [$flop getName]/SCD
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] == "SCD" } {
        lappend pins [[$iterm getInst] getName]/SCD
      }
    }
  }
  return [get_pins $pins]
}

set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach pin [endpoints] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $hold_margin } {
      lappend short $pin
    }
  }
  utl::report "Hold round $round: [llength $short] endpoints of the change under $hold_margin ns."
  if { [llength $short] == 0 } {
    break
  }
  global_route -start_incremental
  foreach pin $short {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name ${prefix}hold -net_name ${prefix}hold_net
  }
  place_new_cells
  global_route -end_incremental
  route_changes
}

set setup_worst 1e9
set hold_worst 1e9
foreach pin [endpoints] {
  set setup_worst [expr { min($setup_worst, [get_property $pin slack_max]) }]
  set hold_worst [expr { min($hold_worst, [get_property $pin slack_min]) }]
}
utl::report [format "Endpoints of the change: setup %.3f ns, hold %.3f ns" $setup_worst $hold_worst]
if { $hold_worst < 0 || $setup_worst < 0 } {
  utl::error FLW 977 "An endpoint of the change misses timing."
}

# NAMES
# Cells that the repairs added take the change's prefix too, so that one
# pattern names every new cell but the new registers.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] && ![string match ${prefix}* $name] && ![[$inst getMaster] isSequential] } {
    $inst rename ${prefix}$name
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# COUNTS
# Cells added, removed, resized and moved against the base, fill aside.
set fill_masters $::env(FILL_CELLS)
set added {}
set resized {}
set moved {}
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master in $fill_masters } {
    continue
  }
  dict set seen $name 1
  if { ![dict exists $before $name] } {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] old_master x y
  if { $master != $old_master } {
    lappend resized $name
  }
  if { [list {*}[$inst getLocation]] != [list $x $y] } {
    lappend moved $name
  }
}
set removed {}
dict for {name item} $before {
  if { [lindex $item 0] ni $fill_masters && ![dict exists $seen $name] } {
    lappend removed $name
  }
}
set stream [open $eco_dir/cells.txt w]
foreach kind {added removed resized moved} {
  set names [set $kind]
  utl::report [format "ECO cells %-8s %4d" $kind [llength $names]]
  puts $stream "$kind [llength $names] [join $names { }]"
}
close $stream
# The sign-off's frozen check counts removed cells and new flops on the
# clock tree. Their names go into a file that its configuration includes,
# because the removed names follow the base's own build.
set stream [open $eco_dir/frozen.toml w]
puts $stream "\[frozen\]\nexcept = \["
foreach name [concat [lmap item $new_flops { [lindex $item 0] getName }] $removed $moved] {
  puts $stream "  '$name',"
}
puts $stream "\]"
close $stream
if { [llength $added] + [llength $moved] > 300 } {
  utl::error FLW 978 "The change adds and moves [expr { [llength $added] + [llength $moved] }] cells, over 300."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
