# SLEWS ON THE TEST NETS
# scan_en and scan_mode are constants in both modes, so the repairs of the
# stage pass over the nets that they drive, such as the test enables of the
# clock gates. A cell that timing repair sized down there can then drive a
# long wire past the library's slew limit, which the sign-off checks on
# every net. The case analysis is lifted, those nets are repaired on the
# global routes, and the case analysis is set again as the constraints of
# each mode have it (0 in func, 1 in shift).
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
foreach {mode value} {shift 1 func 0} {
  set_mode $mode
  set_case_analysis $value [get_ports {scan_en scan_mode}]
}

# COUPLING TREATMENT
# Off unless COUPLING_NDR_LENGTH is set (flow/coupling_ndr.tcl).
if { [info exists ::env(COUPLING_NDR_LENGTH)] && $::env(COUPLING_NDR_LENGTH) != "" } {
  source [file join [file dirname [info script]] coupling_ndr.tcl]
}
