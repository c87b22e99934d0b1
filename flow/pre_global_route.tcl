# BEFORE GLOBAL ROUTING
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir macro_antennas.tcl]

# COUPLING TREATMENT
# Off unless COUPLING_NDR_LENGTH is set (flow/coupling_ndr.tcl).
if { [info exists ::env(COUPLING_NDR_LENGTH)] && $::env(COUPLING_NDR_LENGTH) != "" } {
  source [file join [file dirname [info script]] coupling_ndr.tcl]
}
