# CLOCK ARRIVALS
# Insertion delay and skew per clock, read from the arrivals at the sinks
# themselves: report_clock_skew also counts pairs of registers that no path
# joins. Late arrivals are the slow corner's with the late derate, early
# ones the fast corner's with the early derate. SRAM clock pins are kept
# apart from the registers, and their offset is the registers' mean
# arrival less theirs.
proc arrival_figures { pins property } {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if { $value ne "" } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [expr { $sum / [llength $values] }] $low $high]
}

proc report_clocks { file } {
  set macro_pins {}
  foreach pin [get_pins -quiet */A_CLK] {
    dict set macro_pins [get_full_name $pin] 1
  }
  set lines {}
  lappend lines [format "%-9s %-6s %6s %8s %8s %8s %8s %10s" clock edge sinks mean min max skew sram_ahead]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if { [dict exists $macro_pins [get_full_name $pin]] } {
        lappend srams $pin
      } else {
        lappend registers $pin
      }
    }
    foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
      set figures [arrival_figures $registers $property]
      if { $figures eq "" } {
        lappend lines [format "%-9s %-6s %6d %8s" $name $edge 0 "no arrivals"]
        continue
      }
      lassign $figures count mean low high
      set ahead "-"
      set sram_figures [arrival_figures $srams $property]
      if { $sram_figures ne "" } {
        set ahead [format %.3f [expr { $mean - [lindex $sram_figures 1] }]]
      }
      lappend lines [format "%-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %10s" \
        $name $edge $count $mean $low $high [expr { $high - $low }] $ahead]
    }
  }
  set stream [open $file w]
  puts $stream "Clock arrivals at the registers (ns); sram_ahead is the registers' mean less the SRAM pins' mean."
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}
