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
