# FUNCTIONAL CONSTRAINTS AGAIN
# The stage's SDC was written at the floorplan, before the scan chains were
# stitched, and some constraints depend on the chains (scan_in is cut once
# it reaches a flop). Read the functional constraints again over it.
read_sdc $::env(FUNC_SDC)

# FLOW TRANSITION LIMIT
# The flow's own limit, stricter than the library's (flow/config.mk).
set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
