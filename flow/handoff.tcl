# HAND-OFF VIEWS OF ONE CORNER
# The session loads only the libraries of CORNERS (one corner), so the
# timing view and the parasitics are that corner's alone. The constraints
# have no driving cells, which the timing model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 950 "The hand-off views need one corner a session, not '$corner'."
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# PARASITICS
# The extraction rules are nominal, so the slow corner's capacitance is
# scaled up by 12% and the fast corner's down by as much, as the sign-off
# does.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set design $::env(DESIGN_NAME)
set nominal $::env(OBJECTS_DIR)/${design}_nominal.spef
set spef $::env(HANDOFF_DIR)/${design}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal
set input [open $nominal]
set output [open $spef w]
set header 1
while { [gets $input line] >= 0 } {
  if { $header && [regexp {^\*C_UNIT 1 PF} $line] } {
    set line "*C_UNIT $scale PF"
    set header 0
  }
  puts $output $line
}
close $input
close $output
if { $header } {
  utl::error FLW 951 "$nominal has no C_UNIT line to scale."
}
read_spef $spef

# VIEWS
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
}
report_checks -path_delay min_max -format end > $::env(REPORTS_DIR)/7_handoff_$corner.rpt
