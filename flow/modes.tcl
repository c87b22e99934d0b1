# FUNCTIONAL AND SHIFT MODES
# In shift the tester drives all three clock ports from one clock, so paths
# between the domains have hold checks that the functional constraints
# leave out, while their trees differ by about 1 ns. Both constraint sets
# are read as modes of their own, with a scene for each corner in each, so
# that repairs and reports see both. The first mode named takes the place
# of the default one and drops its constraints, so the functional ones are
# read again, as they stand once the tree is built. Timing scenes are not
# kept in the database, so each stage that times reads them anew.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func

# The flow's own transition limit, stricter than the library's, in both
# modes (flow/config.mk). In the functional mode the scan enables are
# constants, so only the shift mode's limit reaches their nets.
foreach mode {shift func} {
  set_mode $mode
  set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
}

# MARGIN AT THE SRAMS' INPUT REGISTERS
# With FLOW_SRAM_MARGIN set, the registers that the front end reaches
# across the die (waveform addresses, SRAM address and data pin registers,
# the register file's read data) take that much more setup uncertainty in
# the functional mode, in the flow alone, so that repair leaves them the
# room that twice the coupling takes.
if { [info exists ::env(FLOW_SRAM_MARGIN)] && $::env(FLOW_SRAM_MARGIN) > 0 } {
  set_mode func
  set margin_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [regexp {^\\?u_wave\\?\[\d+\\?\]\.address_q|\.u_sram\.(addr_q|din_q)|^\\?u_(geometry|sine)\.din_q|^u_control\.u_regs\.mem_data} $name] } {
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin != "NULL" } {
        lappend margin_pins [get_pins -of_objects [sta::find_instance $name] -filter "name == CLK"]
      }
    }
  }
  set_clock_uncertainty -setup [expr { 0.25 + $::env(FLOW_SRAM_MARGIN) }] $margin_pins
  utl::report "Setup margin of $::env(FLOW_SRAM_MARGIN) ns at [llength $margin_pins] SRAM input and read registers."
}
