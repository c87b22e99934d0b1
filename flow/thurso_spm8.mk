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
# channel under its waveform SRAM.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/lane_regions.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/lane_regions_end.tcl
export LANE_PIN_ESCAPE = 30
export GAP_DENSITY = 30

# GLOBAL ROUTING
# The first pass leaves eight gcell edges one track over the adjusted
# capacity, all with free tracks, by the geometry SRAM's north-east corner
# (runs p8a to p8h).
export GRT_OVERFLOW_ALLOWED = 8

# SPARE CELLS
# The front end is wider at eight lanes, and the frame unit and the
# register file stand 250 to 600 um west of the geometry SRAM, so the locus
# band is centred on the frame unit and the group register, in a squarer
# island of the same area (design plan, Spares at eight lanes).
export SPARE_LOCUS_NEAR = u_frame.* u_control.u_regs.group*
export SPARE_LOCUS_BAND = 200 76
