# ROUTING CONGESTION MAP
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $::env(FASTROUTE_TCL)
file mkdir $::env(CONGESTION_DIR)

# The router's heat map counts the reserves and blockages as used tracks.
# A first route with every signal net marked special (so left out) gives
# that share alone, which the picture takes off usage and capacity.
set block [ord::get_db_block]
set signal_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { ![$net isSpecial] } {
    $net setSpecial
    lappend signal_nets $net
  }
}

set tech [ord::get_db_tech]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
proc dump_layers { stage types } {
  foreach type $types {
    gui::set_heatmap Routing Type $type
    for {set level $::bottom} {$level <= $::top} {incr level} {
      set layer [$::tech findRoutingLayer $level]
      gui::set_heatmap Routing Layer [$layer getName]
      gui::set_heatmap Routing rebuild
      set direction [string index [$layer getDirection] 0]
      gui::dump_heatmap Routing $::env(CONGESTION_DIR)/${stage}_[string tolower $type]_[$layer getName]_$direction.csv
    }
  }
}

global_route -allow_congestion
dump_layers reserved Congestion

foreach net $signal_nets {
  $net clearSpecial
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(CONGESTION_DIR)/overflow.rpt
dump_layers routed {Congestion Capacity}
