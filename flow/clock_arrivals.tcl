# CLOCK ARRIVALS AT THE SINKS
# One slow-corner session on the final database with the sign-off's
# extraction, so that the arrivals are those that the sign-off times. Each
# register is listed with the clock gate whose subtree holds it, found by
# walking its clock net back through the tree's buffers.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

proc gate_above { pin } {
  for {set level 0} {$level < 40} {incr level} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      return port
    }
    set cell [get_cells -of_objects $driver]
    if { [string match *lgcp* [get_property $cell ref_name]] } {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if { [llength $pin] != 1 } {
      return port
    }
  }
  return port
}

set out [open $::env(ARRIVAL_TSV) w]
puts $out "sink\tkind\tarrival_ns\tgate"
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![string match *dfrbp* [get_property $cell ref_name]] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_full_name $clocks] != "core_clk" } {
    continue
  }
  puts $out "[get_full_name $pin]\tregister\t[get_property $pin arrival_max_rise]\t[gate_above $pin]"
}
foreach pin [get_pins -hierarchical */A_CLK] {
  puts $out "[get_full_name $pin]\tsram\t[get_property $pin arrival_max_rise]\t-"
}
close $out
utl::report "Clock arrivals written to $::env(ARRIVAL_TSV)."
