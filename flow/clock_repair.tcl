# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints of both modes are read again with the
# tree marked as built.
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
estimate_parasitics -placement

source [file join $flow_dir report_clocks.tcl]
report_clocks $::env(REPORTS_DIR)/4_clocks_built.rpt

# TIMING REPAIR
# Setup and hold at both corners and in both modes, with the hold margin of
# the flow.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clocks $::env(REPORTS_DIR)/4_clocks_repaired.rpt
