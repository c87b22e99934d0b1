# TIMING AFTER PLACEMENT
# Estimated wires, both corners; the derates and uncertainty come with
# the constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]_timing.rpt
set stream [open $report w]

proc both { stream text } {
  puts $text
  puts $stream $text
}

both $stream "worst setup slack [format %.3f [worst_slack -max]] ns"
both $stream "total negative setup slack [format %.3f [total_negative_slack -max]] ns"
both $stream "setup violations at [sta::endpoint_violation_count max] endpoints"
both $stream "worst hold slack [format %.3f [worst_slack -min]] ns (before the clock tree)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
    -from [all_registers -clock $name] -to [all_registers -clock $name -data_pins]]
  if { [llength $paths] > 0 } {
    set path [lindex $paths 0]
    both $stream [format "  %s register to register: %.3f ns, %s to %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# CELLS
set cells 0
set buffers 0
set cell_area 0.0
set buffer_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
    incr buffers
    set buffer_area [expr { $buffer_area + $area }]
  }
}
both $stream [format "cells %d (%d buffers), area %.0f um2 (buffers %.0f um2)" $cells $buffers $cell_area $buffer_area]
close $stream

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 3 > $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]_paths.rpt

if { [info exists ::env(DEF_OUT)] } {
  file mkdir [file dirname $::env(DEF_OUT)]
  write_def $::env(DEF_OUT)
}
