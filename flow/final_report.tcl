# CLOCKS AND SLACK ON THE EXTRACTED LAYOUT
set flow_dir [file dirname [info script]]
source [file join $flow_dir report_clocks.tcl]
report_clocks $::env(REPORTS_DIR)/6_clocks.rpt

set stream [open $::env(REPORTS_DIR)/6_slack.rpt w]
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup -max hold -min} {
    set line [format "%-5s %-5s worst %7.3f ns, total %9.3f ns" $corner $check \
      [worst_slack $delay -corner $corner] [total_negative_slack $delay -corner $corner]]
    puts $line
    puts $stream $line
  }
}
close $stream
