# BEFORE LEGALISATION
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] spares.tcl]
