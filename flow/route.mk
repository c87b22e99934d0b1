# CLOCK TREES
# The library's fanout limit of 8 binds the tree, so leaf clusters hold 8
# sinks at most, with no bound on their span: a 60 um bound left most
# leaves with two to four sinks once the clock gates split the registers
# into domains. Buffers alone, no inverter pairs, and leaves aimed at a
# slew of 0.15 ns at the slow corner, about 0.1 ns typical (the plan's
# clock tree section). The SRAM clock pins get their own latency ahead of
# the registers, by type (ns, derived in flow/README.rst), built as skew on
# purpose by flow/clock_offset.tcl.
export MACRO_CLOCK_OFFSETS ?= RM_IHPSG13_1P_512x32_c2_bm_bist 0.6 RM_IHPSG13_1P_256x32_c2_bm_bist 0.6 \
  RM_IHPSG13_1P_256x64_c2_bm_bist 0.7
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets -latency_as_skew -max_skew 0.15 \
  -max_slew 0.15 -no_inverters
export PRE_CTS_TCL = $(FLOW_DIR)/clock_offset.tcl

# Port budgets follow the tree, so the functional constraints are read
# again once it stands, and timing is repaired only then, in the
# functional and the shift mode.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# GLOBAL ROUTING
# The stock flow drops MACRO_PLACE_HALO after placement, so the diodes in
# front of the SRAM pins read it under a name of the project's own.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SRAM_HALO = $(MACRO_PLACE_HALO)
# Gcell edges over the adjusted capacity that the whole route after repair
# may leave (flow/route_again.tcl).
export GRT_OVERFLOW_ALLOWED ?= 0
# Metal2 reserve of the routes alone (flow/pre_global_route.tcl). At four
# lanes 0.55 cleared the one edge that the floorplan's 0.60 left at the
# geometry SRAM's north-west corner in run r33; on the derivative's layout
# it gave 6 and 7 edges against 1, so it keeps the floorplan's.
export GRT_METAL2_RESERVE ?= 0.55

# COUPLING TREATMENT
# Off by default. COUPLING_NDR_LENGTH (um) and COUPLING_SLACK (ns) choose
# the long nets of near-critical paths that get double spacing at global
# route (flow/coupling_ndr.tcl), and FLOW_SRAM_MARGIN (ns) is extra setup
# uncertainty at the SRAMs' input registers in the flow alone
# (flow/modes.tcl). Trials t8a to t8d in runs/ used them.
export COUPLING_NDR_LENGTH ?=
export COUPLING_SLACK ?= 1.5
export FLOW_SRAM_MARGIN ?= 0

# DETAILED ROUTING
# Hold is repaired once more on the extracted routes (flow/route_hold.tcl),
# to 0.08 ns: the 0.07 ns kept at sign-off and 10 ps for the difference
# between the flow's extraction and the sign-off's. The stock route step
# drops HOLD_SLACK_MARGIN, so the margin has a name of its own.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_hold.tcl
export ROUTED_HOLD_MARGIN = 0.08

# FILL
# Decap cells break the kit's rule M1.b, so the rows get fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINAL REPORT
# The kit's cut resistances are set again before extraction, and clock
# arrivals and slack are reported per corner on the extracted layout.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
