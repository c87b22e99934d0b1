FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/flow
NUM_CORES ?= 4
LANES     ?= 8

include tools/flow.mk

DESIGN    := thurso_spm
WORK_HOME := $(abspath $(WORK))
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS   := $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/base
RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC       ?= constraints/thurso_spm_func.sdc

# The stock flow, with the project's configuration. RTL and SDC can name
# a trial design; FLOW_ARGS takes further overrides of the configuration.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  LANES=$(LANES) VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(SDC)) $(FLOW_TOOLS) $(FLOW_ARGS)

# The synthesis outputs are made here, so the stock flow must not remake them.
NETLIST   := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
KEEP      := $(addprefix -o ,$(NETLIST))

.PHONY: synth floorplan place ci-flow image clean stale

# STAGE HOOKS
# The stock flow does not follow the hooks that its stages source, so a
# hook newer than its stage's database removes that database, and the
# stage and all after it are made again.
HOOKS_2_1_floorplan       := flow/scan_swap.tcl flow/make_tracks.tcl flow/fastroute.tcl
HOOKS_2_2_floorplan_macro := flow/pins.tcl
HOOKS_3_3_place_gp        := flow/scan_stitch.tcl
HOOKS_3_4_place_resized   := flow/scan_enable.tcl flow/constraints.tcl
HOOKS_3_5_place_dp        := flow/constraints.tcl

stale:
	@for stage in 2_1_floorplan 2_2_floorplan_macro 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  eval hooks=\"\$$HOOKS_$$stage\"; \
	  for hook in $$hooks; do \
	    if [ -e $(RESULTS)/$$stage.odb ] && [ $$hook -nt $(RESULTS)/$$stage.odb ]; then \
	      echo "$$hook is newer than $$stage.odb, which is made again"; rm -f $(RESULTS)/$$stage.odb; \
	    fi; \
	  done; \
	done
export HOOKS_2_1_floorplan HOOKS_2_2_floorplan_macro HOOKS_3_3_place_gp HOOKS_3_4_place_resized HOOKS_3_5_place_dp

# SYNTHESIS
synth: $(WORK)/synth/$(DESIGN).v

$(WORK)/synth/$(DESIGN).v: $(RTL) $(SDC) design.json flow/config.mk tools/flow.mk tools/synth.tcl
	$(FLOW) synth-netlist
	mkdir -p $(@D)
	cp $(RESULTS)/1_2_yosys.v $@

# FLOORPLAN
# The scan-swapped floorplan is also written as DEF, for the utilisation.
define floorplan_def
	mkdir -p $(WORK_HOME)/floorplan
	$(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_def \
	  ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(WORK_HOME)/floorplan/$(DESIGN).def
endef

floorplan: synth stale
	$(FLOW) $(KEEP) floorplan
	$(floorplan_def)

# PLACEMENT
place: synth stale
	$(FLOW) $(KEEP) place
	$(floorplan_def)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc DEF_OUT=$(WORK_HOME)/place/$(DESIGN).def

# CHECKS
# Through global placement, then the checks on constraints, macros and
# supplies; any finding fails the target.
ci-flow: synth stale
	$(FLOW) $(KEEP) 3_3_place_gp
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=3_checks \
	  STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc

# PICTURE
# Drawn by OpenROAD itself from the placed DEF.
image:
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=3_image \
	  OPENROAD_EXE=$(shell command -v openroad) IMAGE_DEF=$(WORK_HOME)/place/$(DESIGN).def \
	  IMAGE_PNG=$(WORK_HOME)/place.png

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects \
	  $(WORK_HOME)/synth $(WORK_HOME)/place
