# LIBRARIES AND DATABASE
# Power is estimated at the typical corner, as the sign-off reports it.
# The SDC must come without its set_driving_cell lines, which name the
# slow library: read beside the typical one, that library's tables would
# price every cell.
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# PARASITICS FROM PLACEMENT
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# read_saif takes only the pins of the scope's instance, which for a flat
# netlist are the ports alone. Every net of the SAIF is therefore set on
# its driver, and the loads take it from there. The SAIF must hold the
# design's scope alone, as the simulation writes it. The simulator escapes
# the dots of flat names, which the DEF keeps plain. The nets of output
# ports are not found under their SAIF names, so their activity is
# propagated from the driving cells' inputs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set saif [open $::env(POWER_SAIF)]
set duration 0.0
set found 0
set missed {}
while {[gets $saif line] >= 0} {
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(ps|ns)\)} $line -> step unit]} {
    set scale [expr {$step * ($unit eq "ps" ? 1e-3 : 1.0)}]
    continue
  }
  if {[regexp {^\(DURATION\s+(\d+)\)} $line -> ticks]} {
    set duration [expr {$ticks * $scale}]
    continue
  }
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
    continue
  }
  set name [string map {\\. .} $name]
  set density [expr {$toggles / $duration}]
  set duty [expr {double($high) / ($low + $high + $unknown)}]
  set port [get_ports -quiet [string map {\\ {}} $name]]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    # Clock ports take their activity from the clocks.
    if {[get_full_name $port] ni $clock_ports} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
    incr found
    continue
  }
  set net [get_nets -quiet $name]
  set drivers [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
  if {$drivers eq ""} {
    lappend missed $name
    continue
  }
  set_power_activity -pins $drivers -density $density -duty $duty
  incr found
}
close $saif
if {$duration <= 0.0} {
  utl::error FLW 950 "$::env(POWER_SAIF) gives no duration."
}
set share [expr {double($found) / ($found + [llength $missed])}]
puts [format "Activity set on %d nets, %.1f%% of the SAIF's; none for %d, such as %s." \
  $found [expr {100 * $share}] [llength $missed] [lrange $missed 0 2]]
if {$share < 0.95} {
  utl::error FLW 951 "Less than 95 percent of the SAIF's nets were found in the database."
}

# POWER
report_power
set total 0.0
foreach inst [get_cells *] {
  set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set estimate [expr {$total * 1e3}]
puts [format "POWER ESTIMATE %.2f mW as computed, %.2f mW with the calibration factor %.4f" \
  $estimate [expr {$estimate * $::env(POWER_CALIBRATION)}] $::env(POWER_CALIBRATION)]
