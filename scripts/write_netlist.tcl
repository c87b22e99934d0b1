read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST)

# The placed DEF too, for the early sign-off and the floorplan check.
if {[info exists ::env(DEF_FILE)]} {
  write_def $::env(DEF_FILE)
}
