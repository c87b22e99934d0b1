# FUNCTIONAL CONSTRAINTS AGAIN
# The stage's SDC was written at the floorplan, before the scan chains were
# stitched, and some constraints depend on the chains (scan_in is cut once
# it reaches a flop). Read the functional constraints again over it.
read_sdc $::env(FUNC_SDC)
