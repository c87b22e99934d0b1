export DESIGN_NAME = thurso_spm
export PLATFORM    = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# SOURCES
LANES ?= 4
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export VERILOG_TOP_PARAMS ?= LANES $(LANES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/thurso_spm_func.sdc
export FUNC_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/thurso_spm_shift.sdc

# MACROS
PDK_ROOT ?= /opt/pdk
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast
export HOLD_SLACK_MARGIN ?= 0.1

# FLOORPLAN
# Core 2494.56 x 1538.46 um (5197 sites, 407 rows) with margins of about
# 20 um for the supply ring; the derivation is in flow/README.rst.
export DIE_AREA  ?= 0 0 2534.88 1583.82
export CORE_AREA ?= 20.16 22.68 2514.72 1561.14
export MAKE_TRACKS    = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL  = $(FLOW_DIR)/fastroute.tcl
export MAX_ROUTING_LAYER = Metal5
# Every flop has a reset pin, and those without a reset have it tied high.
# Splitting the tie at the floorplan gives each of some 9,000 flops a tie
# cell of its own; left whole, the tie is shared out by place in the
# placement's repair.
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# MACRO AND PIN PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export CORRIDOR_WIDTH ?= 70
export POCKET_DENSITY ?= 12
export MACRO_PLACE_HALO ?= 10 10
# The row below the geometry SRAM's west end held the spare band until
# release 1.2, and the wires that turn round the SRAM's south-west corner
# relied on it: filled with logic, it left one gcell edge a track short
# there. It keeps about the spare band's density (width, height, percent).
export GEOMETRY_SOUTH_BAND ?= 450 34 30
# Reach (um) of a low-density box round the geometry SRAM's north-east
# corner, where a vertical gcell edge came one track short in run r33.
export GEOMETRY_EAST_CORNER ?= 80
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER ?= $(WORK_HOME)/pin_order.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY ?= 0.50
# The sign-off extracts 12% more capacitance at the slow corner than the
# flow's nominal rules, so repairs keep 15% below the slew and capacitance
# limits.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
# A transition limit of the flow's own, below the cells' 2.5 ns at the
# slow corner, which every repair holds to in the functional mode (set in
# flow/constraints.tcl and flow/modes.tcl, never in the constraints that the
# sign-off and the chip read). Without it the repairs leave single-drive
# gates on long wires, with slews of 1.0 to 1.7 ns, whose delay a switching
# neighbour moves most (integration notes, Crosstalk and electromigration).
# At 1.0 ns a base with moved spares missed twice the coupling by 0.154 ns
# on the slot counter's paths to the SRAM enables. With the clock gates of
# release 1.2 the base missed it at 1.0 ns by 0.013 ns (0.082 ns with the
# coupling split), from an SRAM address register fed through single-drive
# gates with 0.7 to 0.8 ns slews; 0.75 ns alone missed by 0.225 ns and a
# 0.8 ns setup margin alone by 0.307 ns, each at another gate with a slew of
# about 1.0 ns. Together, 0.6 ns and the margin below meet it by +0.53 ns
# (run t8 in runs/README.rst).
export FLOW_MAX_TRANSITION = 0.6
# Setup repairs after the clock tree and the global route work until every
# path has 0.8 ns of slack at the slow corner as the flow extracts it, so
# that the few paths near the limit keep room for the delay a switching
# neighbour adds (the crosstalk bound of the integration notes).
export SETUP_SLACK_MARGIN = 0.8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl

# SPARE CELLS
# Islands at the group switch's locus hold twice what its patch takes when
# mapped to these types, and the band also holds a drive-2 spare for each
# gate of the patch, for its long nets; the grid's islands hold a small set
# each (design plan, Spare cells). The band is centred on the frame unit and the
# group register as global placement leaves them. Under the geometry SRAM,
# where it stood until release 1.2, the frame's registers came 250 to
# 310 um away, the patch's gates went to grid islands and its reset input
# hung a 400 um branch on the core reset synchroniser's mux.
export SPARE_LIST ?= $(WORK_HOME)/spares.txt
export SPARE_LOCUS_NEAR = u_frame.* u_control.u_regs.group*
export SPARE_LOCUS_BAND = 200 76
export SPARE_LOCUS_CELLS = sg13g2_inv_1 50 sg13g2_nand2_1 66 sg13g2_nand3_1 16 sg13g2_nor2_1 26 \
  sg13g2_nor3_1 8 sg13g2_a21oi_1 8 sg13g2_o21ai_1 28 sg13g2_mux2_1 12 sg13g2_xor2_1 8 sg13g2_buf_2 12 \
  sg13g2_inv_2 22 sg13g2_nand2_2 35 sg13g2_nor2_2 14 sg13g2_nor3_2 4 sg13g2_a21oi_2 4 sg13g2_mux2_2 6 \
  sg13g2_and2_2 8 sg13g2_or2_2 8 sg13g2_buf_4 28 \
  sg13g2_dlygate4sd3_1 16 sg13g2_sdfrbpq_1 12 sg13g2_antennanp 8 sg13g2_tiehi 2 sg13g2_tielo 2
export SPARE_PINS_ROOM = 150 30
export SPARE_PINS_CELLS = sg13g2_inv_1 12 sg13g2_nand2_1 16 sg13g2_nand3_1 4 sg13g2_nor2_1 6 \
  sg13g2_nor3_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 8 sg13g2_mux2_1 3 sg13g2_xor2_1 2 sg13g2_buf_2 4 \
  sg13g2_dlygate4sd3_1 4 sg13g2_sdfrbpq_1 3 sg13g2_antennanp 2 sg13g2_tiehi 1 sg13g2_tielo 1
export SPARE_GRID_PITCH = 300 250
export SPARE_GRID_ISLAND = 50 20
export SPARE_GRID_CELLS = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nand3_1 1 sg13g2_nor2_1 2 \
  sg13g2_nor3_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 \
  sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 1 sg13g2_antennanp 1 sg13g2_tiehi 1 sg13g2_tielo 1

# CLOCK TREES, ROUTING AND FINISH
# Kept apart, so that their changes make only those stages again.
include $(FLOW_DIR)/route.mk
