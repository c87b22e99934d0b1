# CHAINS
set chains {core_clk 14 rx_clk 1 ring_clk 1}  ;# per clock port, scan_in/scan_out in this order
set band 40.0                                 ;# um, height of the snake's rows

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of_port { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 930 "The design has no port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_port { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        break
      }
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc is_scan_flop { inst } {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# FLOPS BY DOMAIN
set domain_of {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chains $port] } {
    utl::error FLW 931 "Flop [$inst getName] is clocked from '$port', which has no chain."
  }
  dict lappend flops $port $inst
  dict set domain_of [$inst getName] $port
}

# A first stage of a synchroniser takes its data from a flop of another
# domain, from a constant (a reset synchroniser) or from an input port.
# Other flops fed straight from a port are caught too, which only keeps
# them from the end of a chain.
proc is_first_stage { inst domain_of } {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if { [string match sg13g2_tie* $cell] } {
      return 1
    }
    if { [is_scan_flop $source] } {
      return [expr { [dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]] }]
    }
    if { ![string match sg13g2_buf_* $cell] } {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc snake_key { inst band dbu } {
  lassign [$inst getLocation] x y
  set row [expr { int($y / ($band * $dbu)) }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  return [list $row $x]
}

# Cells at a port go to the core's edge beside its pin.
proc place_at_port { inst bterm } {
  set core [[ord::get_db_block] getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$core xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
}

# STITCH
set and2 [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_1]
set scan_mode_net [net_of_port scan_mode]
set chain_file [open $::env(WORK_HOME)/scan_chains.txt w]
set index 0
dict for {domain count} $chains {
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lappend keyed [list {*}[snake_key $inst $band $dbu] $inst]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
    set row [expr { [lindex $a 0] - [lindex $b 0] }]
    if { $row != 0 } { return $row }
    return [expr { [lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] }]
  }}} $keyed] {
    lappend ordered [lindex $item 2]
  }

  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr { $part * $total / $count }]
    set last [expr { ($part + 1) * $total / $count - 1 }]
    set chain [lrange $ordered $first $last]

    # End the chain on its last flop that is no synchroniser's first stage.
    set end [expr { [llength $chain] - 1 }]
    while { $end >= 0 && [is_first_stage [lindex $chain $end] $domain_of] } {
      incr end -1
    }
    if { $end < 0 } {
      utl::error FLW 932 "Chain $index holds only synchroniser first stages."
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    # Every port that switches gets a buffer of its own.
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [net_of_port "scan_in\[$index\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm X] connect $previous
    place_at_port $buffer $in_port

    set position 0
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
        $q connect $previous
      }
      incr position
    }

    # Replace whatever drives scan_out (a tie cell in the netlist) by an AND
    # with scan_mode, which keeps the port at 0 in functional use, and a
    # buffer.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [net_of_port "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        $iterm disconnect
        if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
    }
    set gate [odb::dbInst_create $block $and2 "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated
    place_at_port $gate $out_port
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $out_net
    place_at_port $buffer $out_port

    puts $chain_file "$index $domain [llength $chain] [join [lmap inst $chain { $inst getName }] { }]"
    utl::report "Scan chain $index ($domain): [llength $chain] flops"
    incr index
  }
}
close $chain_file

# The new gates join the supply nets by the grid's rules.
global_connect
