# WHOLE GLOBAL ROUTE AFTER REPAIR
# The repairs at global route reroute only the nets that they touched, and
# that left single tracks of overflow at SRAM corners, where a whole route of
# the repaired netlist, in a session of its own, has none. Everything is
# routed again here, and any overflow left stops the stage, beyond the
# few edges that GRT_OVERFLOW_ALLOWED lets through on a first pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
# The database keeps the markers of the last route, and the report would
# repeat them, so they are removed first.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if { $markers != "NULL" } {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 30 -congestion_report_file $report
set overflow 0
if { [file exists $report] } {
  set stream [open $report]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
}
if { $overflow > $::env(GRT_OVERFLOW_ALLOWED) } {
  utl::error FLW 960 "Global routing left $overflow gcell edges over capacity, listed in $report."
} elseif { $overflow > 0 } {
  utl::warn FLW 961 "Global routing left $overflow gcell edges over capacity, listed in $report, within the $::env(GRT_OVERFLOW_ALLOWED) allowed."
} else {
  utl::report "Global routing: no overflow."
}

# TIMING AND ANTENNAS ON THE FINAL ROUTES
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  utl::report [format "%-10s setup %7.3f ns (total %8.3f), hold %7.3f ns (total %8.3f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
