# DOUBLE SPACING ON LONG NETS OF NEAR-CRITICAL PATHS
# With every coupling capacitor doubled, the paths that missed setup ran
# from the front end to the SRAMs' address and data registers and to the
# register file's read data, over nets of 450 to 1,100 um driven by small
# inverters and buffers (trials t8a and t8b). Each net that spans more than
# COUPLING_NDR_LENGTH um on the worst path to an endpoint with less than
# COUPLING_SLACK ns of setup slack gets twice the spacing, which halves its
# coupling to its neighbours, before the whole global route and the
# detailed route. Short nets and paths with room are left as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set least [expr { $::env(COUPLING_NDR_LENGTH) * $dbu }]
if { [$block findNonDefaultRule coupling_spacing] == "NULL" } {
  create_ndr -name coupling_spacing -spacing {Metal2:Metal5 *2}
}

proc span { net } {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  return [expr { ($x1 - $x0) + ($y1 - $y0) }]
}

# Before the first global route the placement gives the wires.
if { [catch { estimate_parasitics -global_routing }] } {
  estimate_parasitics -placement
}
set wide {}
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(COUPLING_SLACK) \
                    -group_path_count 100000 -endpoint_path_count 1] {
  incr endpoints
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" || [catch { get_nets -of_objects $pin } net] || $net == "" } {
      continue
    }
    set name [get_full_name $net]
    if { [dict exists $wide $name] } {
      continue
    }
    set db_net [$block findNet $name]
    if { $db_net != "NULL" && [$db_net getSigType] eq "SIGNAL" && [span $db_net] > $least } {
      dict set wide $name 1
    }
  }
}
foreach name [dict keys $wide] {
  assign_ndr -ndr coupling_spacing -net $name
}
utl::report "Double spacing on [dict size $wide] nets over $::env(COUPLING_NDR_LENGTH) um on the paths to $endpoints endpoints under $::env(COUPLING_SLACK) ns."
