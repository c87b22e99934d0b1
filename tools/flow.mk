# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= laypnr

# The layout steps of the stock flow run in laypnr, which takes
# OpenROAD's command line and Tcl.
FLOW_TOOLS = OPENROAD_EXE=$(shell command -v $(LAYPNR)) PNR_TOOL=laypnr

# SYNTHESIS STEP
# This file is also read as a second makefile by the stock flow, whose
# variables (RESULTS_DIR, LOG_DIR, the libraries) the recipe below needs.
# The flow's own Yosys step is never run: its outputs come from here, and
# the top Makefile runs the later steps through their do- targets.
SYNTH_GATESYN_TCL ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl
export SYNTH_GATESYN_TCL

.PHONY: synth-netlist
synth-netlist:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	rm -f $(RESULTS_DIR)/1_* $(REPORTS_DIR)/synth_* $(LOG_DIR)/1_*
	set -o pipefail; $(GATESYN) --orfs 2>&1 | tee $(LOG_DIR)/1_2_yosys.log
	cp $(RESULTS_DIR)/1_synth.sdc $(RESULTS_DIR)/1_2_yosys.sdc
