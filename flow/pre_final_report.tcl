# BEFORE EXTRACTION
source [file join [file dirname [info script]] extracted_parasitics.tcl]
restore_cut_resistance
