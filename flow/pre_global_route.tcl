# BEFORE GLOBAL ROUTING
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir macro_antennas.tcl]
