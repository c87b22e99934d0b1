# CLOCK TRUNK
# With CLOCK_TRUNK_CELL set, every buffer between the core_clk port and the
# tree's first branch takes that cell. The builder sizes the trunk by its
# load alone, and on the derivative's trunk of about 1.7 mm it chose drive-4
# cells in one build and drive-16 cells in another, 0.7 ns apart in latency.
# The trunk is common to every sink, so its size moves no skew.
if { [info exists ::env(CLOCK_TRUNK_CELL)] && $::env(CLOCK_TRUNK_CELL) != "" } {
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
  if { $trunk_master == "NULL" } {
    utl::error FLW 942 "No cell $::env(CLOCK_TRUNK_CELL) for the clock trunk."
  }
  set net [[$block findBTerm core_clk] getNet]
  set sized 0
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      break
    }
    $inst swapMaster $trunk_master
    incr sized
    set net [[$inst findITerm X] getNet]
  }
  utl::report "Clock trunk: $sized buffers made $::env(CLOCK_TRUNK_CELL)."
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints of both modes are read again with the
# tree marked as built.
set flow_dir [file dirname [info script]]
source [file join $flow_dir modes.tcl]
estimate_parasitics -placement

source [file join $flow_dir report_clocks.tcl]
report_clocks $::env(REPORTS_DIR)/4_clocks_built.rpt

# TIMING REPAIR
# Setup and hold at both corners and in both modes, with the hold margin of
# the flow.
repair_timing_helper

# PORT BUFFERS
# The repair removes buffers that cost setup, and once took the buffer of
# scan_in[14], which left that port on a flop's pin. Every input port but
# the clocks gets a buffer again where it lost it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] in {core_clk rx_clk ring_clk} } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ![string match sg13g2_buf_* [$master getName]] \
      && ![string match *antenna* [$master getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 -buffer_name port_buffer_$name -net_name port_buffered_$name
    utl::report "Port [$bterm getName] has its buffer again."
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clocks $::env(REPORTS_DIR)/4_clocks_repaired.rpt
