# LOAD THE BASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir extracted_parasitics.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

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

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# BASE STATE
# Masters and places, for the counts at the end.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# SPARES
# The list that the placement wrote; a spare is free while its output is
# open.
set spares {}
set stream [open $::env(SPARE_LIST)]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [llength $line] != 6 } {
    continue
  }
  lassign $line name master island role x y
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 980 "The layout has no spare $name."
  }
  if { $role == "spare" } {
    dict lappend spares $master $inst
  }
}
close $stream

proc is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

set used {}
proc take_spare { master place } {
  global spares used
  if { ![dict exists $spares $master] } {
    utl::error FLW 981 "No spare of type $master."
  }
  set best "NULL"
  foreach inst [dict get $spares $master] {
    if { [dict exists $used [$inst getName]] || ![is_free $inst] } {
      continue
    }
    set span [distance $place [center $inst]]
    if { $best == "NULL" || $span < $best_span } {
      set best $inst
      set best_span $span
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 982 "No free spare of type $master left."
  }
  dict set used [$best getName] $master
  $best setDoNotTouch 0
  return $best
}

# A used spare's input leaves its tie net before it takes a signal.
set touched {}
proc join_pin { iterm net } {
  global touched
  set old [$iterm getNet]
  if { $old != "NULL" } {
    if { $old == $net } {
      return
    }
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] $net
}

# LOGIC PATCH
# The patch maps the changed registers' logic to the spare types
# (flow/eco_patch.py, with the cone mapped by synthesis), and names the
# gates, the new registers and the pins to rewire.
source $::env(ECO_PATCH)

global_route -start_incremental

# NETS OF THE PATCH
set new_nets {}
proc net_of { reference } {
  global block new_nets
  lassign $reference kind name
  switch $kind {
    layout {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 983 "The layout has no net $name."
      }
      return $net
    }
    new {
      if { ![dict exists $new_nets $name] } {
        if { [$block findNet $name] != "NULL" } {
          utl::error FLW 984 "The layout has a net $name already."
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
  }
  return ""
}

# PLACES OF THE GATES
# A gate's cost at a spare is the sum, over its nets, of the distance to
# the nearest pin of a layout net; for the new net that its output drives,
# of the distance to each other part of it (a gate already on its spare,
# the register that the net feeds, or the wanted place of a gate still
# waiting); and for a new net that one of its inputs reads, of the
# distance to the nearest part of that net, since a load adds only a
# branch to the net that it joins. Counting every part of an input's net
# pulled all the loads of a wide net to that net's middle: on the 1.2
# base, the drivers of the frame's switch registers went to islands up to
# 490 um from the registers that they feed, and with the coupling doubled
# those paths missed setup by 0.139 ns. Wanted places are the mean of the
# parts of all the gate's nets, found in rounds so that gates between
# gates follow their neighbours.
set wanted {}
set chosen {}
proc place_of { name } {
  global chosen wanted
  if { [dict exists $chosen $name] } {
    return [center [dict get $chosen $name]]
  }
  if { [dict exists $wanted $name] } {
    return [dict get $wanted $name]
  }
  return ""
}

# Gates on each new net, registers fed by each new net, and the pin
# places of each layout net that the patch reads.
set on_net {}
set fixed_on_net {}
set layout_pins {}
set masters {}
set cell_pins {}
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set masters $name $master
  dict set cell_pins $name $pins
  dict for {pin reference} $pins {
    lassign $reference kind net_name
    if { $kind == "new" } {
      dict lappend on_net $net_name $name
    } elseif { $kind == "layout" && ![dict exists $layout_pins $net_name] } {
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        utl::error FLW 983 "The layout has no net $net_name."
      }
      dict set layout_pins $net_name [lmap iterm [$net getITerms] { center [$iterm getInst] }]
    }
  }
}
foreach item $eco_rewire {
  lassign $item name pins
  dict for {pin reference} $pins {
    if { [lindex $reference 0] == "new" } {
      dict lappend fixed_on_net [lindex $reference 1] [center [$block findInst $name]]
    }
  }
}

# Places that a gate's net offers, each as a list to take the nearest of
# (a layout net) or a single place.
proc net_places { name reference } {
  global on_net fixed_on_net layout_pins
  lassign $reference kind net_name
  set places {}
  if { $kind == "layout" } {
    lappend places [dict get $layout_pins $net_name]
  } elseif { $kind == "new" } {
    if { [dict exists $fixed_on_net $net_name] } {
      foreach place [dict get $fixed_on_net $net_name] {
        lappend places [list $place]
      }
    }
    if { [dict exists $on_net $net_name] } {
      foreach other [dict get $on_net $net_name] {
        if { $other != $name && [place_of $other] != "" } {
          lappend places [list [place_of $other]]
        }
      }
    }
  }
  return $places
}

proc cost { name place } {
  global cell_pins
  set total 0
  dict for {pin reference} [dict get $cell_pins $name] {
    set groups [net_places $name $reference]
    if { [lindex $reference 0] == "new" && $pin ni {X Y} } {
      set groups [list [concat {*}$groups]]
    }
    foreach group $groups {
      if { [llength $group] == 0 } {
        continue
      }
      set nearest 1e18
      foreach other $group {
        set nearest [expr { min($nearest, [distance $place $other]) }]
      }
      set total [expr { $total + $nearest }]
    }
  }
  return $total
}

proc settle_places { } {
  global eco_cells wanted cell_pins
  for {set round 0} {$round < 8} {incr round} {
    foreach cell $eco_cells {
      set name [lindex $cell 0]
      set sum_x 0
      set sum_y 0
      set count 0
      dict for {pin reference} [dict get $cell_pins $name] {
        foreach group [net_places $name $reference] {
          foreach other $group {
            set sum_x [expr { $sum_x + [lindex $other 0] / [llength $group] }]
            set sum_y [expr { $sum_y + [lindex $other 1] / [llength $group] }]
          }
          incr count
        }
      }
      if { $count > 0 } {
        dict set wanted $name [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      }
    }
  }
}

# The new registers' places count too: the mean of the pins that read
# their outputs.
foreach flop $eco_flops {
  lassign $flop name master clock output pins
  dict lappend on_net $output $name
}

# GATES TO SPARES
# The gate with most of its nets already fixed in place goes first, onto
# the free spare of its type that costs least. Wanted places are found
# again after each gate.
settle_places
set waiting [lmap cell $eco_cells { lindex $cell 0 }]
while { [llength $waiting] > 0 } {
  set best ""
  foreach name $waiting {
    set fixed 0
    set total 0
    dict for {pin reference} [dict get $cell_pins $name] {
      lassign $reference kind net_name
      if { $kind == "const" } {
        continue
      }
      incr total
      if { $kind == "layout" || [dict exists $fixed_on_net $net_name] } {
        incr fixed
      } else {
        foreach other [dict get $on_net $net_name] {
          if { $other != $name && [dict exists $chosen $other] } {
            incr fixed
            break
          }
        }
      }
    }
    set share [expr { $total ? double($fixed) / $total : 0.0 }]
    if { $best == "" || $share > $best_share } {
      set best $name
      set best_share $share
    }
  }
  set spare "NULL"
  foreach inst [dict get $spares [dict get $masters $best]] {
    if { [dict exists $used [$inst getName]] || ![is_free $inst] } {
      continue
    }
    set price [cost $best [center $inst]]
    if { $spare == "NULL" || $price < $best_price } {
      set spare $inst
      set best_price $price
    }
  }
  if { $spare == "NULL" } {
    utl::error FLW 982 "No free spare of type [dict get $masters $best] left."
  }
  dict set used [$spare getName] [dict get $masters $best]
  $spare setDoNotTouch 0
  dict set chosen $best $spare
  set waiting [lsearch -all -inline -not -exact $waiting $best]
  settle_places
}

# DRIVE
# A gate whose output net spans more than 100 um over the chosen spares and
# the registers that it feeds takes the drive-2 spare of its function. At
# that length the net holds about 28 fF at the slow corner with its
# coupling doubled, where the weakest drive-1 spares (nor3_1, o21ai_1)
# reach a slew of 0.5 to 0.6 ns. A gate is moved only where its own wiring
# grows by at most half the reach. The kit has no drive-2 o21ai, nand3 or
# xor2, so those gates, and the ones with no drive-2 spare near, get a
# buffer after them once the patch is wired (below).
set drive_reach [expr { round(100 * $dbu) }]
set twins {
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2
  sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_buf_2 sg13g2_buf_4
}

set flops_on_net {}
foreach flop $eco_flops {
  lassign $flop name master clock output pins
  dict for {pin reference} $pins {
    if { [lindex $reference 0] == "new" } {
      dict lappend flops_on_net [lindex $reference 1] $output
    }
  }
}

proc output_pin { name } {
  global cell_pins
  foreach pin {Y X} {
    if { [dict exists [dict get $cell_pins $name] $pin] } {
      return $pin
    }
  }
  utl::error FLW 979 "Gate $name of the patch has no output pin."
}

# A new register's place is not chosen yet: it will take the spare flop
# nearest the gates that read it.
proc reader_mean { output } {
  global on_net
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [dict get $on_net $output] {
    if { [place_of $other] != "" } {
      lassign [place_of $other] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  return [expr { $count ? [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]] : "" }]
}

proc net_span { net_name } {
  global on_net fixed_on_net flops_on_net
  set places {}
  foreach name [dict get $on_net $net_name] {
    if { [place_of $name] != "" } {
      lappend places [place_of $name]
    }
  }
  if { [dict exists $fixed_on_net $net_name] } {
    lappend places {*}[dict get $fixed_on_net $net_name]
  }
  if { [dict exists $flops_on_net $net_name] } {
    foreach output [dict get $flops_on_net $net_name] {
      if { [reader_mean $output] != "" } {
        lappend places [reader_mean $output]
      }
    }
  }
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc free_of { master } {
  global spares used
  if { ![dict exists $spares $master] } {
    return {}
  }
  return [lmap inst [dict get $spares $master] { expr { [dict exists $used [$inst getName]] || ![is_free $inst] ? [continue] : $inst } }]
}

set long_nets {}
foreach cell $eco_cells {
  set name [lindex $cell 0]
  set net_name [lindex [dict get $cell_pins $name [output_pin $name]] 1]
  set span [net_span $net_name]
  if { $span > $drive_reach } {
    lappend long_nets [list $span $name $net_name]
  }
}

set drive_two {}
set drive_waiting {}
foreach item [lsort -integer -decreasing -index 0 $long_nets] {
  lassign $item span name net_name
  set master [dict get $masters $name]
  set current [dict get $chosen $name]
  set allowed [expr { [cost $name [center $current]] + $drive_reach / 2 }]

  if { [dict exists $twins $master] } {
    set twin "NULL"
    foreach inst [free_of [dict get $twins $master]] {
      set price [cost $name [center $inst]]
      if { $price <= $allowed && ($twin == "NULL" || $price < $twin_price) } {
        set twin $inst
        set twin_price $price
      }
    }
    if { $twin != "NULL" } {
      dict unset used [$current getName]
      $current setDoNotTouch 1
      dict set used [$twin getName] [dict get $twins $master]
      $twin setDoNotTouch 0
      dict set chosen $name $twin
      dict set masters $name [dict get $twins $master]
      lappend drive_two $name
      continue
    }
  }

  lappend drive_waiting $name
}
utl::report [format "Drive: %d nets over %d um, %d gates on drive-2 spares." \
  [llength $long_nets] [expr { $drive_reach / $dbu }] [llength $drive_two]]

# WIRING THE GATES
# Constant inputs keep a tie net of their value: the spare's own where it
# has one, else the nearest tie net with room.
set constants {}
dict for {name inst} $chosen {
  dict for {pin reference} [dict get $cell_pins $name] {
    set iterm [$inst findITerm $pin]
    if { [lindex $reference 0] == "const" } {
      lappend constants $iterm [lindex $reference 1]
    } else {
      join_pin $iterm [net_of $reference]
    }
  }
}

# NEW REGISTERS
# Each takes the free spare flop nearest the pins that read it. The spare
# flops hang on core_clk leaves from the base on, so no clock net changes.
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master clock output pins
  if { $clock != "core_clk" } {
    utl::error FLW 986 "Spare flops are clocked by core_clk only, not $clock."
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [dict get $on_net $output] {
    if { $other != $name && [place_of $other] != "" } {
      set sum_x [expr { $sum_x + [lindex [place_of $other] 0] }]
      set sum_y [expr { $sum_y + [lindex [place_of $other] 1] }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 987 "No gate reads the new register $name."
  }
  set inst [take_spare sg13g2_sdfrbpq_1 [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]]
  lappend new_flops [list $inst $name]
  join_pin [$inst findITerm Q] [net_of [list new $output]]
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if { [lindex $reference 0] == "const" } {
      lappend constants $iterm [lindex $reference 1]
    } else {
      join_pin $iterm [net_of $reference]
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
    utl::error FLW 988 "The layout has no register $name."
  }
  lappend rewired $inst
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] != "NULL" } {
      lappend old_nets [$iterm getNet]
    }
    if { [lindex $reference 0] == "const" } {
      lappend constants $iterm [lindex $reference 1]
    } else {
      join_pin $iterm [net_of $reference]
    }
  }
}

# TIE-OFFS
proc tie_value { net } {
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return ""
  }
  return [dict get {sg13g2_tielo 0 sg13g2_tiehi 1} [[[$driver getInst] getMaster] getName]]
}
set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in {sg13g2_tielo sg13g2_tiehi} } {
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getNet]
    if { $net != "NULL" } {
      dict lappend tie_nets [expr { $master == "sg13g2_tiehi" }] $net
    }
  }
}
foreach {iterm value} $constants {
  set net [$iterm getNet]
  if { $net != "NULL" && [driver_of $net] != "NULL" && \
    [[[[driver_of $net] getInst] getMaster] getName] == [lindex {sg13g2_tielo sg13g2_tiehi} $value] } {
    continue
  }
  set place [center [$iterm getInst]]
  set best "NULL"
  foreach candidate [dict get $tie_nets $value] {
    if { [loads_of $candidate] >= 8 } {
      continue
    }
    set span [distance $place [center [[driver_of $candidate] getInst]]]
    if { $best == "NULL" || $span < $best_span } {
      set best $candidate
      set best_span $span
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 989 "No tie net of value $value has room."
  }
  join_pin $iterm $best
}

# SCAN CHAINS
# A new register goes into the core_clk chain just ahead of the nearest
# chain flop, by wiring alone.
set chains {}
set stream [open $::env(SCAN_CHAINS)]
while { [gets $stream line] >= 0 } {
  if { [llength $line] > 3 } {
    lappend chains [list [lindex $line 1] [lrange $line 3 end]]
  }
}
close $stream
foreach item $new_flops {
  lassign $item flop name
  set place [center $flop]
  set best_chain -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] domain flops
    if { $domain != "core_clk" } {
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
  join_pin [$flop findITerm SCD] [[$next findITerm SCD] getNet]
  join_pin [$flop findITerm SCE] [[$next findITerm SCE] getNet]
  join_pin [$next findITerm SCD] [[$flop findITerm Q] getNet]
  lset chains $best_chain [list $domain [linsert $flops $best_position [$flop getName]]]
}
set stream [open $eco_dir/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] domain flops
  puts $stream "$index $domain [llength $flops] [join $flops { }]"
}
close $stream

# DEAD LOGIC
# An old next-state net that nothing reads now loses its driver's output
# and its wires. The gate itself stays, with its inputs on their nets, and
# is listed as free for a later change.
set dead {}
foreach net [lsort -unique $old_nets] {
  if { [$block findNet [$net getName]] == "NULL" || [loads_of $net] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [driver_of $net]
  if { $driver != "NULL" } {
    lappend dead [[$driver getInst] getName]
    $driver disconnect
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# FANOUT
# A layout net that the patch loads past the library's fanout limit gives
# the patch's pins to a spare buffer placed near them. Where the net keeps
# too many loads even so, the buffer also takes the inputs of dead gates on
# it, then the base's loads nearest to it.
proc buffer_loads { net pins } {
  global block touched dead
  set extra [expr { [loads_of $net] - [llength $pins] + 1 - 8 }]
  if { $extra > 0 } {
    lassign [center [[lindex $pins 0] getInst]] x y
    set others {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [lsearch -exact $pins $iterm] >= 0 \
        || [string match *antenna* [[$iterm getInst] getMaster]] } {
        continue
      }
      set inst [$iterm getInst]
      set rank [expr { [lsearch -exact $dead [$inst getName]] >= 0 ? 0 : 1 }]
      lappend others [list $rank [distance [list $x $y] [center $inst]] $iterm]
    }
    foreach item [lrange [lsort -index 0 -integer [lsort -index 1 -integer $others]] 0 [expr { $extra - 1 }]] {
      lappend pins [lindex $item 2]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $pins]
  set buffer [take_spare sg13g2_buf_2 [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]]
  set output [odb::dbNet_create $block eco_buffer_[$buffer getName]]
  join_pin [$buffer findITerm A] $net
  join_pin [$buffer findITerm X] $output
  foreach iterm $pins {
    join_pin $iterm $output
  }
  return $buffer
}
set patch_pins {}
dict for {name inst} $chosen {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      dict lappend patch_pins [[$iterm getNet] getName] $iterm
    }
  }
}
set buffers {}
dict for {net_name pins} $patch_pins {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if { [dict exists $new_nets $net_name] || [loads_of $net] <= 8 || \
    ($driver != "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}) } {
    continue
  }
  lappend buffers [buffer_loads $net $pins]
}
utl::report "Fanout: [llength $buffers] spare buffers on layout nets that the patch loads."

# LONG BRANCHES
# A layout net whose driver lies far from every pin that the patch hangs
# on it would carry the whole branch to the spares on its own driver. The
# first build of release 1.1 took 0.5 ns of setup so, on the core reset
# synchroniser's output (84 fF on a mux2_1, up from 3 fF). Such a net
# first gives the patch's pins to a copy of itself behind its buffer tree
# (through buffers and pairs of inverters) that has a pin within reach of
# all of them. Otherwise it gives them to the free spare buffer nearest its
# driver, where that buffer lies at most half as far from the driver.
set reach [expr { round(150 * $dbu) }]

proc tree_copies { net } {
  set copies {}
  set frontier [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach entry $frontier {
      lassign $entry current parity
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if { [regexp {^sg13g2_buf_\d+$} $master] } {
          set output [[$iterm getInst] findITerm X]
          set flip 0
        } elseif { [regexp {^sg13g2_inv_\d+$} $master] } {
          set output [[$iterm getInst] findITerm Y]
          set flip 1
        } else {
          continue
        }
        set copy [$output getNet]
        if { $copy == "NULL" || [dict exists $seen [$copy getName]] || [$copy getSigType] == "CLOCK" } {
          continue
        }
        dict set seen [$copy getName] 1
        set copy_parity [expr { $parity ^ $flip }]
        if { $copy_parity == 0 } {
          lappend copies $copy
        }
        lappend next [list $copy $copy_parity]
      }
    }
    set frontier $next
  }
  return $copies
}

# The farthest of the patch's pins from the nearest pin of a net.
proc branch_gap { net pins } {
  set places [lmap iterm [$net getITerms] { center [$iterm getInst] }]
  set gap 0
  foreach iterm $pins {
    set here [center [$iterm getInst]]
    set nearest 1e18
    foreach place $places {
      set nearest [expr { min($nearest, [distance $here $place]) }]
    }
    set gap [expr { max($gap, $nearest) }]
  }
  return $gap
}

set copied 0
set branches {}
dict for {net_name pins} $patch_pins {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [dict exists $new_nets $net_name] } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
    continue
  }
  set source [center [$driver getInst]]
  set here [lmap iterm $pins { expr { [$iterm getNet] == $net ? $iterm : [continue] } }]
  if { [llength $here] == 0 } {
    continue
  }
  set nearest [tcl::mathfunc::min {*}[lmap iterm $here { distance $source [center [$iterm getInst]] }]]
  if { $nearest <= $reach } {
    continue
  }
  set best "NULL"
  set best_gap $reach
  foreach copy [tree_copies $net] {
    # the copy must stay within the library's fanout limit
    if { [loads_of $copy] + [llength $here] > 8 } {
      continue
    }
    set gap [branch_gap $copy $here]
    if { $gap <= $best_gap } {
      set best $copy
      set best_gap $gap
    }
  }
  if { $best != "NULL" } {
    foreach iterm $here {
      join_pin $iterm $best
    }
    incr copied
    continue
  }
  set closest 1e18
  foreach inst [dict get $spares sg13g2_buf_2] {
    if { ![dict exists $used [$inst getName]] && [is_free $inst] } {
      set closest [expr { min($closest, [distance $source [center $inst]]) }]
    }
  }
  if { $closest > $nearest / 2 } {
    continue
  }
  set buffer [take_spare sg13g2_buf_2 $source]
  set output [odb::dbNet_create $block eco_branch_[$buffer getName]]
  join_pin [$buffer findITerm A] $net
  join_pin [$buffer findITerm X] $output
  foreach iterm $here {
    join_pin $iterm $output
  }
  lappend branches $buffer
}
utl::report "Long branches: $copied to copies behind buffer trees, [llength $branches] spare buffers near the drivers of layout nets."

# BUFFERS AFTER WEAK GATES
# A long net whose gate found no drive-2 spare is driven by a free buffer
# within half the reach of the gate, a buf_4 where one lies that near, else
# a buf_2. This comes after the fanout and branch buffers, because a branch
# left on a base gate costs more: with the buf_2 spares taken here first, a
# base gate of the slot compare drove a 250 um branch to the locus, and its
# path lost 0.5 ns.
set drive_buffers {}
set drive_kept {}
foreach name $drive_waiting {
  set inst [dict get $chosen $name]
  set buffer "NULL"
  foreach buffer_master {sg13g2_buf_4 sg13g2_buf_2} {
    foreach candidate [free_of $buffer_master] {
      set gap [distance [center $inst] [center $candidate]]
      if { $gap <= $drive_reach / 2 && ($buffer == "NULL" || $gap < $buffer_gap) } {
        set buffer $candidate
        set buffer_gap $gap
      }
    }
    if { $buffer != "NULL" } {
      break
    }
  }
  if { $buffer == "NULL" } {
    lappend drive_kept $name
    continue
  }
  dict set used [$buffer getName] $buffer_master
  $buffer setDoNotTouch 0
  set output [$inst findITerm [output_pin $name]]
  set net [$output getNet]
  set inner [odb::dbNet_create $block eco_drive_[$buffer getName]]
  join_pin $output $inner
  join_pin [$buffer findITerm A] $inner
  join_pin [$buffer findITerm X] $net
  dict set chosen ${name}_drive $buffer
  lappend drive_buffers $name
}
utl::report "Weak gates: [llength $drive_buffers] with a buffer after them, [llength $drive_kept] kept."
global_connect

# ROUTING
# Every net that the change touched loses its old wires, and the router
# routes them again. Cells and fill stay as they are.
global_route -end_incremental

proc route_changes { } {
  global block touched
  dict for {name net} $touched {
    if { [$block findNet $name] != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
route_changes

# ANTENNAS
# No diode can be added. A net that breaks the antenna rules first gets
# metal bridges from the router (a jump to a higher layer near the gate);
# one that still fails takes a free spare diode, the nearest to its gates,
# and is routed again.
proc antenna_nets { } {
  set report $::env(REPORTS_DIR)/6_eco_antenna.rpt
  set count [check_antennas -report_file $report]
  set nets {}
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*Net:?\s+(\S+)} $line -> name] } {
      lappend nets $name
    }
  }
  close $stream
  set nets [lsort -unique $nets]
  if { $count > 0 && [llength $nets] == 0 } {
    utl::error FLW 997 "check_antennas found $count violations, but no net could be read from $report."
  }
  return $nets
}
set diodes {}
for {set round 0} {$round < 3} {incr round} {
  set nets [antenna_nets]
  utl::report "Antenna round $round: [llength $nets] nets."
  if { [llength $nets] == 0 } {
    break
  }
  if { $round == 0 } {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
    continue
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if { ![dict exists $touched $name] } {
      utl::error FLW 993 "Net $name breaks the antenna rules, but the change did not touch it."
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [center [$iterm getInst]] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    set diode [take_spare sg13g2_antennanp [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]]
    join_pin [$diode findITerm A] $net
    lappend diodes [$diode getName]
  }
  global_route -end_incremental
  route_changes
}
if { [llength [antenna_nets]] > 0 } {
  utl::error FLW 994 "Antenna violations remain after the spare diodes."
}

# TIMING AT THE CHANGE
proc time_routes { } {
  restore_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/6_eco.spef
  read_corner_parasitics $::env(OBJECTS_DIR)/6_eco.spef
}
time_routes

proc endpoints { } {
  global rewired new_flops block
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

# HOLD
# An endpoint of the change under the flow's hold margin gets a free spare
# delay cell in front, the nearest to it, and the change is routed again.
set hold_margin $::env(ROUTED_HOLD_MARGIN)
set delays {}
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
    set full_name [get_full_name $pin]
    set split [string last / $full_name]
    set inst [$block findInst [string range $full_name 0 [expr { $split - 1 }]]]
    set iterm [$inst findITerm [string range $full_name [expr { $split + 1 }] end]]
    set net [$iterm getNet]
    set delay [take_spare sg13g2_dlygate4sd3_1 [center $inst]]
    set output [odb::dbNet_create $block eco_hold_[$delay getName]]
    join_pin [$delay findITerm A] $net
    join_pin [$delay findITerm X] $output
    join_pin $iterm $output
    lappend delays [$delay getName]
  }
  global_route -end_incremental
  route_changes
  time_routes
}

# CHECKS AT THE CHANGE
set setup_worst 1e9
set hold_worst 1e9
set setup_pin ""
foreach pin [endpoints] {
  if { [get_property $pin slack_max] < $setup_worst } {
    set setup_worst [get_property $pin slack_max]
    set setup_pin $pin
  }
  set hold_worst [expr { min($hold_worst, [get_property $pin slack_min]) }]
}
report_checks -path_delay max -to $setup_pin -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/6_eco_worst.rpt
utl::report [format "Endpoints of the change: setup %.3f ns, hold %.3f ns" $setup_worst $hold_worst]
if { $hold_worst < 0 || $setup_worst < 0 } {
  utl::error FLW 995 "An endpoint of the change misses timing."
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_eco_electrical.rpt
global_connect

# COUNTS
# Cells added, removed, resized and moved against the base: all must be
# zero. Spares used by type, and the nets routed again.
set added {}
set changed {}
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if { ![dict exists $before $name] } {
    lappend added $name
    continue
  }
  if { [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] != [dict get $before $name] } {
    lappend changed $name
  }
}
set removed [lmap name [dict keys $before] { expr { [dict exists $seen $name] ? [continue] : $name } }]
utl::report "ECO cells added [llength $added], removed [llength $removed], moved or resized [llength $changed]"
if { [llength $added] + [llength $removed] + [llength $changed] > 0 } {
  utl::error FLW 996 "The metal-only change altered cells: [lrange [concat $added $removed $changed] 0 9]"
}

set by_master {}
dict for {name master} $used {
  dict incr by_master $master
}
set rerouted 0
dict for {name net} $touched {
  if { [$block findNet $name] != "NULL" } {
    incr rerouted
  }
}

set stream [open $eco_dir/eco_summary.txt w]
puts $stream "cells_added 0\ncells_removed 0\ncells_moved 0\ncells_resized 0"
puts $stream "nets_rerouted $rerouted"
dict for {master count} $by_master {
  puts $stream "spares_used $master $count"
}
puts $stream "dead_gates [llength $dead] [join $dead { }]"
puts $stream "hold_delays [llength $delays] [join $delays { }]"
puts $stream "fanout_buffers [llength $buffers] [join [lmap inst $buffers { $inst getName }] { }]"
puts $stream "branch_buffers [llength $branches] [join [lmap inst $branches { $inst getName }] { }]"
puts $stream "antenna_diodes [llength $diodes] [join $diodes { }]"
puts $stream "drive_two [llength $drive_two] [join $drive_two { }]"
puts $stream "drive_buffers [llength $drive_buffers] [join $drive_buffers { }]"
puts $stream "drive_kept [llength $drive_kept] [join $drive_kept { }]"
puts $stream [format "endpoints setup %.3f hold %.3f" $setup_worst $hold_worst]
close $stream

# SPARE LIST AFTER THE CHANGE
# The base's list with each spare's state: free, or the patch's name for
# the part it now plays.
set roles {}
dict for {name inst} $chosen {
  dict set roles [$inst getName] $name
}
foreach item $new_flops {
  dict set roles [[lindex $item 0] getName] [lindex $item 1]
}
set input [open $::env(SPARE_LIST)]
set output [open $eco_dir/spares.txt w]
puts $output "# name master island role x_um y_um state"
while { [gets $input line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  set name [lindex $line 0]
  set state [expr { [dict exists $roles $name] ? "used:[dict get $roles $name]" : \
    ([dict exists $used $name] ? "used" : ([is_free [$block findInst $name]] ? "free" : "tie")) }]
  puts $output "$line $state"
}
close $input
close $output
dict for {master count} $by_master {
  utl::report [format "Spares used: %-22s %3d" $master $count]
}
utl::report "Nets rerouted: $rerouted"

# The sign-off's frozen check needs no exception: no cell is added, moved
# or removed, and the spare flops were sinks of the tree from the start.
set stream [open $eco_dir/frozen.toml w]
puts $stream "\[frozen\]\nexcept = \[\]"
close $stream

write_db $::env(RESULTS_DIR)/6_1_fill.odb
