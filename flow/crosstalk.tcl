# LIBRARIES AND LAYOUT
foreach lib $::env(CROSSTALK_LIBS) {
  read_liberty $lib
}
read_db $::env(CROSSTALK_ODB)

# PARASITICS
# Late paths take the max SPEF and early paths the min one. The two are the
# same file in the plain runs.
proc read_parasitics {} {
  if { $::env(CROSSTALK_SPEF_MIN) eq $::env(CROSSTALK_SPEF_MAX) } {
    read_spef $::env(CROSSTALK_SPEF_MAX)
  } else {
    read_spef -min $::env(CROSSTALK_SPEF_MIN)
    read_spef -max $::env(CROSSTALK_SPEF_MAX)
  }
}
read_parasitics

# CONSTRAINTS
set clock_tree_built 1
source $::env(CROSSTALK_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets in the SDC ask for clock arrivals, after which the timer
# keeps each net's reduced model and misses the SDC's loads. Reading the
# parasitics again clears those models.
read_parasitics

# REPORTS
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
puts "violating endpoints max [sta::endpoint_violation_count max] min [sta::endpoint_violation_count min]"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 > $::env(CROSSTALK_REPORT)
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 >> $::env(CROSSTALK_REPORT)
foreach side {max min} {
  report_checks -path_delay $side -slack_max 0 -group_path_count 1000 -format end -digits 3 >> $::env(CROSSTALK_REPORT)
}
