# PARASITICS PER CORNER
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir extracted_parasitics.tcl]
read_corner_parasitics $::env(RESULTS_DIR)/6_final.spef

# CLOCKS AND SLACK ON THE EXTRACTED LAYOUT
source [file join $flow_dir report_clocks.tcl]
report_clocks $::env(REPORTS_DIR)/6_clocks.rpt

set stream [open $::env(REPORTS_DIR)/6_slack.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  foreach {check delay} {setup -max hold -min} {
    set line [format "%-10s %-5s worst %7.3f ns, total %9.3f ns" $scene $check \
      [worst_slack $delay -scene $scene] [total_negative_slack $delay -scene $scene]]
    puts $line
    puts $stream $line
  }
}
close $stream
