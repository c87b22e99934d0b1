# SRAM CLOCK OFFSET
# Each SRAM's clock pin is built to arrive ahead of the registers by its
# type's offset in MACRO_CLOCK_OFFSETS (derivation in flow/README.rst). The
# tree builder takes a pin's latency as skew on purpose under
# -latency_as_skew, builds it and removes the latency again.
set offsets $::env(MACRO_CLOCK_OFFSETS)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  if { ![dict exists $offsets $master] } {
    utl::error FLW 941 "SRAM [$inst getName] ($master) has no clock offset."
  }
  set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == A_CLK"]
  set_clock_latency -[dict get $offsets $master] $pin
  incr count
}
if { $count != 14 } {
  utl::error FLW 940 "Found $count SRAM clock pins, the floorplan has 14."
}
utl::report "Clock offsets set on $count SRAM clock pins."
