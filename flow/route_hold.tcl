# HOLD ON THE EXTRACTED ROUTES
# The repairs before routing time hold on estimates, which price the long
# clock trunks to the registers up to 80 ps slower than extraction does.
# Registers behind such a trunk then seem to be clocked later, against the
# SRAM clock pins on short branches, than they are, and their paths into the
# SRAMs lost most of the 0.1 ns hold margin. Hold is therefore repaired once
# more here on the extracted routes, per corner as the sign-off reads them,
# and the changed nets are routed again.
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir extracted_parasitics.tcl]

proc time_extracted_routes { spef } {
  restore_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_parasitics $spef
  foreach scene {slow fast shift_slow shift_fast} {
    utl::report [format "%-10s setup %7.3f ns, hold %7.3f ns" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

time_extracted_routes $::env(OBJECTS_DIR)/5_2_route_extracted.spef

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

time_extracted_routes $::env(OBJECTS_DIR)/5_2_route_repaired.spef
