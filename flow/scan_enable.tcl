# SCAN ENABLE TREE
# scan_en and scan_mode are held at 0 by case analysis in the functional
# constraints, and repair passes over nets held constant, which would leave
# scan_en driving every flop from its port. Lift the case analysis for the
# repair of this stage, so that both nets get buffer trees within the
# library's fanout, load and slew limits. The stage writes no constraints,
# so later stages see the case analysis again.
source [file join [file dirname [info script]] constraints.tcl]
unset_case_analysis [get_ports {scan_en scan_mode}]
