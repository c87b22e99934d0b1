# BEFORE GLOBAL ROUTING
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir macro_antennas.tcl]

# METAL2 RESERVE
# Where GRT_METAL2_RESERVE is set it replaces the floorplan's Metal2 reserve
# for the routes, after placement has used the floorplan's. The wires
# between the two channels cross row B only at the geometry SRAM's ends, in
# gcells that the SRAM's edge cuts in two.
if { [info exists ::env(GRT_METAL2_RESERVE)] && $::env(GRT_METAL2_RESERVE) != "" } {
  set_global_routing_layer_adjustment Metal2 $::env(GRT_METAL2_RESERVE)
}

# COUPLING TREATMENT
# Off unless COUPLING_NDR_LENGTH is set (flow/coupling_ndr.tcl).
if { [info exists ::env(COUPLING_NDR_LENGTH)] && $::env(COUPLING_NDR_LENGTH) != "" } {
  source [file join [file dirname [info script]] coupling_ndr.tcl]
}
