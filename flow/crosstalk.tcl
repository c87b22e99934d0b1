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

# STAGES OF THE WORST PATHS
# With CROSSTALK_NETS set, each net on the worst late path to each of the
# CROSSTALK_PATHS worst endpoints is written with its driver and the delay
# of its stage (the driving cell's arc and the wire to the path's next pin),
# so that two runs can be compared net by net.
if { [info exists ::env(CROSSTALK_NETS)] } {
  set stream [open $::env(CROSSTALK_NETS) w]
  set path_ends [find_timing_paths -path_delay max -group_path_count $::env(CROSSTALK_PATHS) \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 [expr { $::env(CROSSTALK_PATHS) - 1 }]] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set stage_start ""
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set direction [get_property $pin direction]
      if { $direction == "input" && $stage_start != "" && $previous != "" } {
        if { [catch { get_full_name [get_nets -of_objects $previous] } net] } {
          set net [get_full_name $previous]
        }
        if { [catch { get_property [get_cells -of_objects $previous] ref_name } cell] } {
          set cell port
        }
        puts $stream [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $endpoint $net [get_full_name $previous] $cell \
          [expr { $arrival - $stage_start }] $slack]
      }
      if { $direction == "input" } {
        set stage_start $arrival
      }
      set previous $pin
    }
  }
  close $stream
}
