# FLOW CHECKS
# Any finding fails the script at its end, and so does a check that cannot
# run, by its own error.
source $::env(SCRIPTS_DIR)/load.tcl

set ::findings 0
proc finding { check text } {
  incr ::findings
  puts "FINDING $check: $text"
}

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read once more with every object query watched. A
# query written with -quiet is taken to be allowed to come back empty.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query watched_$query
  proc $query { args } [string map [list QUERY $query] {
    set result [watched_QUERY {*}$args]
    if { [llength $result] == 0 && "-quiet" ni $args } {
      finding sdc "QUERY $args matches nothing"
    }
    return $result
  }]
}
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename watched_$query $query
}

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/checks_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set endpoints [lsearch -all -inline -regexp $lines {^\s+\S}]
foreach endpoint [lrange $endpoints 0 19] {
  finding endpoint "[string trim $endpoint] is unconstrained"
}
if { [llength $endpoints] > 20 } {
  finding endpoint "[expr { [llength $endpoints] - 20 }] more unconstrained endpoints, listed in $report"
} elseif { [llength $endpoints] == 0 && [lsearch -regexp $lines {unconstrained}] >= 0 } {
  finding endpoint "check_setup reports unconstrained endpoints that the script could not read"
}

# MACROS
# Each SRAM is fixed, inside the core, clear of the others and of the
# rows, and on the manufacturing grid.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] != 14 } {
  finding macro "[llength $macros] macros, the plan has 14"
}
proc overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    finding macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    finding macro "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    finding macro "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other != $inst && [string compare $name [$other getName]] < 0 && [overlap $box [$other getBBox]] } {
      finding macro "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if { [overlap $box [$row getBBox]] } {
      finding macro "$name covers row [$row getName]"
      break
    }
  }
}

# SUPPLIES
# Every supply pin is on VDD or VSS, and both grids are whole. The cells are
# not yet on their rows after global placement, so the grids are checked
# as at the floorplan, without the rails' contacts to the cells.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" } {
      finding supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif { [$net getName] != $wanted } {
      finding supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/checks_grid_$net.rpt } message] } {
    finding supply "the $net grid fails its check: $message"
  }
}

# VERDICT
if { $::findings > 0 } {
  utl::error FLW 940 "$::findings findings in the flow checks."
}
utl::report "Flow checks: no findings."
