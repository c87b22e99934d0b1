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
export POCKET_DENSITY ?= 25
export MACRO_PLACE_HALO ?= 10 10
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/constraints.tcl

# CLOCK TREES, ROUTING AND FINISH
# Kept apart, so that their changes make only those stages again.
include $(FLOW_DIR)/route.mk
