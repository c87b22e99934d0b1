# FOUR-LANE SETTINGS, THEN THE DERIVATIVE'S OWN
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = thurso_spm8

# SOURCES
export VERILOG_DEFINES = -DTHURSO_SPM8
export VERILOG_TOP_PARAMS = LANES 8

# FLOORPLAN
# Core 2675.04 x 1648.08 um (5573 sites, 436 rows), 52.0% on the
# scan-swapped netlist of the first synthesis, with the four-lane block's
# margins for the supply ring (design plan, Outline).
export DIE_AREA  = 0 0 2715.36 1693.44
export CORE_AREA = 20.16 22.68 2695.20 1670.76

# MACRO AND PIN PLACEMENT
# The four-lane macro rows and pins, and a region for each lane in its
# channel under its waveform SRAM. The phasor unit stands in the front-end
# column beside the middle rows, so its broadcast no longer turns north
# round the geometry SRAM's north-east corner, and the corridors are 90 um
# wide (design plan, Floorplan at eight lanes).
# core_clk stands after the gradient pins, level with the middle of the
# macro block, where its trunk to the tree's root is shortest (design plan,
# Clock tree plan at eight lanes).
export CORRIDOR_WIDTH = 90
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/lane_regions.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/lane_regions_end.tcl
export LANE_PIN_ESCAPE = 30
export GAP_DENSITY = 30
export PHASOR_REGION = 190
export CLOCK_PIN_AFTER = grad_*
# The square of low density at the geometry SRAM's north-east corner
# reaches 240 um west along the SRAM's pin escape band and 40 um north of
# its face, short of lane 1's region (west, south, east and north of the
# corner, um). A square of 80 um about the corner pushed lane 1's cells to
# its west edge, and the overflow followed that edge in every trial.
export CORNER_BOX = 240 80 80 40
# The four-lane block's band below the geometry SRAM and its box at the
# north-east corner, which CORNER_BOX replaces, do not apply here.
export GEOMETRY_SOUTH_BAND =
export GEOMETRY_EAST_CORNER =

# TIMING REPAIR
# The memory accesses and the debug read word are registered in the front
# end, so the long wires to and from the SRAMs start at registers and the
# crosstalk bound holds without the four-lane block's setup margin. The
# transition limit of 1.0 ns stays, since without it the repairs leave
# single-drive gates on millimetre wires (trials a1 and a2 in runs/).
export SETUP_SLACK_MARGIN = 0
export FLOW_MAX_TRANSITION = 1.0

# CLOCK TREES
# The trunk from the port to the tree's first branch is made of the
# strongest buffer, whatever the builder chose for it.
export CLOCK_TRUNK_CELL = sg13g2_buf_16

# GLOBAL ROUTING
# Eight gcell edges stay one track over the adjusted capacity, all with
# free tracks, six of them at the geometry SRAM's north-east corner. The
# floorplan changes tried against them moved them but never cleared them
# (design plan, Floorplan at eight lanes). The four-lane block keeps 0.
export GRT_OVERFLOW_ALLOWED = 8
export GRT_METAL2_RESERVE =

