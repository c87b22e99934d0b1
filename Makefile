FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

# DESIGN names the top module and with it the lane count: thurso_spm, the
# four-lane block, or thurso_spm8, the eight-lane derivative. The
# derivative keeps the sources, constraints and hierarchy, and takes its
# own layout settings and build folders.
DESIGN ?= thurso_spm
ifeq ($(DESIGN),thurso_spm8)
LANES       := 8
DESIGN_JSON := design8.json
FLOW_CONFIG := flow/thurso_spm8.mk
BUILD       := build/thurso_spm8
else ifeq ($(DESIGN),thurso_spm)
LANES       := 4
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
BUILD       := build
else
$(error DESIGN is thurso_spm or thurso_spm8, not $(DESIGN))
endif
WORK ?= $(BUILD)/flow

# The project's own scripts take the top's name, defines and folders from
# these.
export SPM_TOP         := $(DESIGN)
export SPM_DEFINES     := $(if $(filter thurso_spm8,$(DESIGN)),THURSO_SPM8)
export SPM_DESIGN_JSON := $(DESIGN_JSON)
export SPM_BUILD       := $(BUILD)

# Threads are pinned, so that runs repeat exactly: NUM_CORES for synthesis,
# floorplan and placement, ROUTE_CORES from the clock trees on.
NUM_CORES   ?= 4
ROUTE_CORES ?= 8

include tools/flow.mk tools/views.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := final

WORK_HOME := $(abspath $(WORK))
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS   := $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/base
FINAL     := $(WORK_HOME)/final
HANDOFF   := $(WORK_HOME)/handoff
RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC       ?= constraints/thurso_spm_func.sdc

# The stock flow, with the project's configuration. RTL and SDC can name
# a trial design; FLOW_ARGS takes further overrides of the configuration.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  LANES=$(LANES) VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(SDC)) $(FLOW_TOOLS) $(FLOW_ARGS)
ROUTE_FLOW = $(FLOW) NUM_CORES=$(ROUTE_CORES)

.PHONY: synth floorplan place cts grt route final handoff ci-flow image clean \
  ci ci-signoff ci-model ci-netlist ci-early ci-floorplan ci-eco ci-derivative antenna-strict density equiv scan-sim scan-sim-final reset-sim reset-paths reset-paths-final race-sim verif floorplan-final signoff release

# STAGE STAMPS
# A stage is made again when the content of its inputs changes, and never
# for a file's date alone, so a build folder reused under a fresh checkout
# keeps its stages. Each stage's stamp holds one hash of its input files,
# the settings below and the stamp of the stage before it, so a change
# also makes every later stage again. The stock flow's own steps are run
# by their do- targets, which look at no dates.
STAMPS   := $(WORK_HOME)/stamps
SETTINGS  = DESIGN=$(DESIGN) LANES=$(LANES) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) RTL=$(RTL) SDC=$(SDC) FLOW_ARGS=$(FLOW_ARGS)

# $(call stage,NAME,STAGE BEFORE,INPUT FILES,OUTPUT,COMMAND)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { echo '$(SETTINGS)'; cat $(addprefix $(STAMPS)/,$(2)) $(3); } | sha256sum | cut -d ' ' -f 1 ) && \
	if [ -e $(4) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1) && \
	  $(5) && \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL) $(SDC) $(DESIGN_JSON) $(sort flow/config.mk $(FLOW_CONFIG)) tools/flow.mk tools/synth.tcl

synth:
	$(call stage,synth,,$(SYNTH_INPUTS),$(WORK)/synth/$(DESIGN).v, \
	  $(FLOW) synth-netlist && mkdir -p $(WORK)/synth && cp $(RESULTS)/1_2_yosys.v $(WORK)/synth/$(DESIGN).v)

# FLOORPLAN
# The scan-swapped floorplan is also written as DEF, for the utilisation.
FLOORPLAN_INPUTS := $(sort flow/config.mk $(FLOW_CONFIG)) flow/scan_swap.tcl flow/make_tracks.tcl flow/fastroute.tcl \
  flow/macro_place.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl \
  $(if $(filter thurso_spm8,$(DESIGN)),flow/lane_regions.tcl)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb, \
	  $(FLOW) do-1_synth do-floorplan && mkdir -p $(WORK_HOME)/floorplan && \
	  $(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_def \
	    ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(WORK_HOME)/floorplan/$(DESIGN).def)

# PLACEMENT
PLACE_INPUTS := flow/scan_stitch.tcl flow/scan_enable.tcl flow/constraints.tcl flow/pre_detail_place.tcl flow/spares.tcl \
  flow/report_place.tcl $(if $(filter thurso_spm8,$(DESIGN)),flow/lane_regions_end.tcl)

place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),$(RESULTS)/3_place.odb, \
	  $(FLOW) do-place && \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	    STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc DEF_OUT=$(WORK_HOME)/place/$(DESIGN).def)

# CLOCK TREES
CTS_INPUTS := flow/route.mk flow/clock_offset.tcl flow/clock_repair.tcl flow/report_clocks.tcl \
  flow/modes.tcl constraints/thurso_spm_shift.sdc

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),$(RESULTS)/4_cts.odb, \
	  $(ROUTE_FLOW) do-cts)

# GLOBAL ROUTING
# The stock step, then one whole route of the repaired netlist.
GRT_INPUTS := flow/route.mk flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/macro_antennas.tcl \
  flow/route_again.tcl flow/coupling_ndr.tcl

grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),$(RESULTS)/5_1_grt.odb, \
	  $(ROUTE_FLOW) do-5_1_grt && \
	  $(ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/route_again.tcl RUN_LOG_NAME_STEM=5_1_grt_again)

# DETAILED ROUTING AND FILL
route: grt
	$(call stage,route,grt,flow/route.mk flow/route_hold.tcl flow/extracted_parasitics.tcl,$(RESULTS)/5_route.odb, \
	  $(ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINAL LAYOUT
# The sign-off reads the DEF and GDS from build/flow/final.
final: route
	$(call stage,final,route,flow/route.mk flow/report_clocks.tcl flow/final_report.tcl flow/pre_final_report.tcl \
	  flow/extracted_parasitics.tcl,$(FINAL)/$(DESIGN).gds, \
	  $(ROUTE_FLOW) do-finish do-gds && mkdir -p $(FINAL) && \
	  cp $(RESULTS)/6_final.def $(FINAL)/$(DESIGN).def && cp $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds)

# HAND-OFF VIEWS
# GDS, LEF, netlist, constraints, pin order, scan chains, spare cells, and
# for each corner a timing view and parasitics, each corner written in a
# session of its own with only its libraries loaded.
HANDOFF_CORNERS := slow typ fast

handoff: final
	$(call stage,handoff,final,flow/handoff.tcl scripts/scan_chains.py tools/views.mk $(SDC) constraints/thurso_spm_shift.sdc,$(HANDOFF)/$(DESIGN).lef, \
	  mkdir -p $(HANDOFF) && \
	  sed -e '/^set_driving_cell/d' $(SDC) > $(HANDOFF)/$(DESIGN).sdc && \
	  sed -e '/^set_driving_cell/d' constraints/thurso_spm_shift.sdc > $(HANDOFF)/$(DESIGN)_shift.sdc && \
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$(corner) \
	      CORNERS=$(corner) HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/$(DESIGN).sdc &&) \
	  cp $(FINAL)/$(DESIGN).gds $(WORK_HOME)/pin_order.tcl $(HANDOFF)/ && \
	  cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN).v && \
	  python3 scripts/scan_chains.py --netlist $(RESULTS)/6_final.v --chains $(WORK_HOME)/scan_chains.txt \
	    --design $(DESIGN) --out $(HANDOFF)/$(DESIGN)_scan.txt && \
	  cp $(WORK_HOME)/spares.txt $(HANDOFF)/$(DESIGN)_spares.txt && \
	  $(STRIP_TOOL_LINE) $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_*.lib $(HANDOFF)/pin_order.tcl)

# CHECKS
# Through global placement, then the checks on constraints, macros and
# supplies; any finding fails the target.
ci-flow: floorplan
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=3_checks \
	  STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc

# VERIFICATION
# Equivalence and scan shift on the netlist that ci-flow leaves after global
# placement, and the four-state reset simulation of the synthesized netlist.
CI_NETLIST := $(BUILD)/verif/ci_flow.v
CI_DEF     := $(BUILD)/verif/ci_flow.def
PYTEST     ?= /usr/bin/python3 -m pytest

ci-netlist: ci-flow
	DEF_FILE=$(abspath $(CI_DEF)) tools/netlist.sh $(RESULTS)/3_3_place_gp.odb $(abspath $(CI_NETLIST))

equiv: ci-netlist
	tools/equiv.sh $(abspath $(CI_NETLIST))

scan-sim: ci-netlist
	python3 scripts/scan_shift.py --netlist $(CI_NETLIST) --chains $(WORK_HOME)/scan_chains.txt --work $(BUILD)/verif/scan

scan-sim-final: final
	python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(WORK_HOME)/scan_chains.txt --work $(BUILD)/verif/scan_final

reset-sim: synth
	tools/reset_sim.sh $(abspath $(WORK)/synth/$(DESIGN).v)

# The outputs of the reset synchronisers that assert asynchronously may reach
# registers only at their clear pins. The ring node's sample of the core
# reset is the one register that takes such an output at its data input.
STDCELL_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS    := $(foreach size,512x32 256x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
RESET_PATHS   = python3 scripts/reset_paths.py $(addprefix --liberty ,$(STDCELL_LIB) $(SRAM_LIBS)) \
  --source u_control.u_core_reset_ring_sync.u_bypass --source u_control.u_ring_reset_sync.u_bypass \
  --source u_passthrough.u_reset_sync.u_bypass --allow u_control.u_ring.core_running

reset-paths: synth
	python3 scripts/reset_paths.py --selftest --liberty $(STDCELL_LIB)
	$(RESET_PATHS) --netlist $(WORK)/synth/$(DESIGN).v

reset-paths-final: final
	$(RESET_PATHS) --netlist $(RESULTS)/6_final.v

# The ring node and its reset synchronisers alone, synthesized onto the slow
# corner's cells and simulated with their delays, while core_rst_n falls in
# 10 ps steps up to 4 ns ahead of the ring_clk edge that takes a fetch's
# byte 3 or a reply.
race-sim:
	tools/race_sim.sh $(abspath $(BUILD)/race)

verif: equiv scan-sim reset-sim reset-paths race-sim

# STRICT ANTENNA RULES
# The kit's antenna deck counts a driver that only a higher metal joins, so
# it passes most nets into an SRAM pin. A run-time copy of the deck that
# drops that allowance shows them. It runs on one core for over half an hour
# and is not part of make signoff.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS   ?= $(FINAL)/$(DESIGN).gds
ANTENNA_WORK  ?= $(BUILD)/antenna

antenna-strict:
	mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	grep -q '"d" => diode' $(ANTENNA_WORK)/strict.drc
	/usr/bin/time -f 'antenna-strict: %e s, %M kB' klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(DESIGN) -rd report=$(abspath $(ANTENNA_WORK))/antenna.lyrdb 2>&1 | tee $(ANTENNA_WORK)/antenna.log
	python3 scripts/count_markers.py $(ANTENNA_WORK)/antenna.lyrdb

# DENSITY
# The kit's density deck alone, on the base's final GDS unless DENSITY_GDS
# names another. The block carries no fill, so this fails until the chip's
# fill step has run (integration notes, Fill and density).
DENSITY_GDS  ?= $(FINAL)/$(DESIGN).gds
DENSITY_WORK ?= $(BUILD)/density

density:
	rm -rf $(DENSITY_WORK) && mkdir -p $(DENSITY_WORK)
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(DENSITY_GDS)) \
	  --topcell=$(DESIGN) --density_only --density_thr=8 --run_dir=$(abspath $(DENSITY_WORK)) \
	  > $(DENSITY_WORK)/density.log 2>&1; status=$$?; \
	  grep -h 'Density %\|Violated rules' $(DENSITY_WORK)/density.log | sed -e 's/.*: //'; exit $$status

# CONTINUOUS INTEGRATION
# The sign-off's source checks, the model's own checks, the flow through
# global placement with its checks, then the checks of that placed design.
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8

ci-model:
	$(PYTEST) -q tests

ci-early: ci-netlist
	signoff run signoff/$(DESIGN).toml --early $(CI_DEF) -j 8

ci-floorplan: ci-netlist
	python3 scripts/check_floorplan.py --selftest
	python3 scripts/check_floorplan.py $(CI_DEF) --floorplan $(WORK_HOME)/floorplan/$(DESIGN).def --config $(FLOW_CONFIG)

# The ECO revision's source checks need its layout, because its
# configuration reads the exceptions that the ECO script writes, so the
# base is laid out to GDS and the ECO applied first.
ci-eco: eco
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench -j 8

# The eight-lane derivative's source checks, and its flow through global
# placement with the checks that every constraint matches.
ci-derivative:
	signoff run signoff/thurso_spm8.toml --only lock,design,bench -j 8
	$(MAKE) --no-print-directory ci-flow DESIGN=thurso_spm8

# Every step runs even after one fails, and the summary counts their own
# exit codes.
CI_STEPS := ci-signoff ci-model ci-flow verif ci-early ci-floorplan ci-eco ci-derivative

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# Every stage of both revisions to the hand-off views, the project's own
# checks, then the two sign-offs side by side, each on SIGNOFF_JOBS cores
# (two runs of 7 fit the machine's 15 cores and 48 GiB; the DRC with the
# kit's extra rules runs about two hours in each and binds the time).
# Both revisions are judged even when the first fails, and the target
# fails if either does. Each revision's sign-off is followed by the
# crosstalk bound on its extraction (integration notes, Crosstalk and
# electromigration), which fails the target too. Each revision's output
# goes to its own log, printed when both have ended.
# RELEASE=1 (make release) applies the sign-off's release bars: no item may
# be open. At a release of this size the sign-off's DRC leaves out the kit's
# extra rules, which every other whole run checks.
SIGNOFF_JOBS  ?= 7
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_LOGS  := $(BUILD)/signoff_logs

signoff: handoff verif scan-sim-final reset-paths-final floorplan-final eco-handoff eco-verif
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	( status=0; signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory crosstalk SI_SIGNOFF=build/signoff/$(DESIGN) SI_WORK=build/si/$(DESIGN) || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1 & base=$$!; \
	( status=0; signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory crosstalk SI_SIGNOFF=build/signoff/$(DESIGN)_eco SI_WORK=build/si/$(DESIGN)_eco || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/$(DESIGN)_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/$(DESIGN).log $(SIGNOFF_LOGS)/$(DESIGN)_eco.log; \
	$(MAKE) --no-print-directory view-pins || status=1; \
	exit $$status

# The eight-lane derivative's own sign-off of both its revisions, with the
# same steps, in its own build folders.
signoff8:
	$(MAKE) --no-print-directory signoff DESIGN=thurso_spm8

# Both revisions' LEF pins and pin order stay those of release 1.1
# (commit ab4ce50), and the derivative's those of its views as committed;
# only the antenna figures of the pins may change.
PINS_RELEASE := $(if $(filter thurso_spm8,$(DESIGN)),HEAD,ab4ce50)

.PHONY: view-pins signoff8

view-pins:
	python3 scripts/check_view_pins.py --selftest
	python3 scripts/check_view_pins.py --revision $(PINS_RELEASE) --views views/$(DESIGN) --lef $(HANDOFF)/$(DESIGN).lef \
	  --pin-order $(HANDOFF)/pin_order.tcl
	python3 scripts/check_view_pins.py --revision $(PINS_RELEASE) --views views/$(DESIGN)_eco --lef $(ECO_HANDOFF)/$(DESIGN).lef \
	  --pin-order $(ECO_HANDOFF)/pin_order.tcl

floorplan-final: final
	python3 scripts/check_floorplan.py $(FINAL)/$(DESIGN).def --floorplan $(WORK_HOME)/floorplan/$(DESIGN).def \
	  --config $(FLOW_CONFIG)

# ECO REVISION
# The patch in eco/ is applied to a copy of the sources, the copy is
# synthesized exactly as the base is, and the ECO script edits the base's
# routed database. Each stage is stamped like the base stages, with the
# base's final stage before it. ECO_PATCHES can name a patch under trial.
ECO         := $(BUILD)/eco
ECO_HOME    := $(abspath $(ECO))
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/design.json)
ECO_FINAL   := $(ECO_HOME)/final
ECO_HANDOFF := $(ECO_HOME)/handoff
ECO_RESULTS := $(ECO_HOME)/flow/results/ihp-sg13g2/$(DESIGN)/base
ECO_FLOW     = $(ROUTE_FLOW) WORK_HOME=$(ECO_HOME)/flow

.PHONY: eco-source eco-synth eco eco-handoff eco-scan-sim eco-reset-sim eco-reset-paths eco-floorplan eco-verif eco-signoff

eco-source:
	$(call stage,eco_source,,$(ECO_PATCHES) eco/bench_plusargs.txt $(shell find rtl tb tests/cases -type f -not -path '*/__pycache__/*' | sort) $(DESIGN_JSON) scripts/eco_source.py, \
	  $(ECO)/design.json,python3 scripts/eco_source.py --design $(DESIGN_JSON) --out $(ECO) $(ECO_PATCHES))

# The patched copy goes through the base's own synthesis target in a
# working folder of its own.
eco-synth: eco-source synth
	$(call stage,eco_synth,eco_source synth,$(SYNTH_INPUTS),$(ECO)/synth/$(DESIGN).v, \
	  $(MAKE) --no-print-directory synth WORK=$(ECO)/flow RTL="$(ECO_RTL)" && mkdir -p $(ECO)/synth && \
	  cp $(ECO)/flow/synth/$(DESIGN).v $(ECO)/synth/$(DESIGN).v && \
	  scripts/eco_cells.sh $(WORK)/synth/$(DESIGN).v $(ECO)/synth/$(DESIGN).v | tee $(ECO)/synth/cells.txt)

# The metal-only ECO on the base's routed database. The changed registers'
# logic is found against the layout's netlist, mapped by synthesis to the
# drive-1 spare types alone, and wired onto the base's spares by the ECO
# script, which moves the gates of long nets to drive-2 spares; then the
# base's own final report and GDS merge run on its result.
# ECO_STYLE=cells runs the cell-adding ECO script of release 1.0 instead.
ECO_STYLE   ?= metal
ECO_SCRIPT   = $(if $(filter cells,$(ECO_STYLE)),flow/eco.tcl,flow/eco_metal.tcl)
SPARE_GATES := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_nor3_1 sg13g2_a21oi_1 \
  sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_2
SLOW_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LIBERTY  := $(SLOW_LIBERTY) $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib)
ECO_INPUTS := flow/eco.tcl flow/eco_metal.tcl flow/eco_patch.py flow/modes.tcl flow/extracted_parasitics.tcl \
  $(sort flow/config.mk $(FLOW_CONFIG)) flow/route.mk tools/cone_synth.sh constraints/thurso_spm_func.sdc constraints/thurso_spm_shift.sdc

eco: eco-synth final
	$(call stage,eco,final eco_synth,$(ECO_INPUTS) $(ECO_SCRIPT),$(ECO_FINAL)/$(DESIGN).def, \
	  mkdir -p $(ECO_RESULTS) $(ECO_FINAL) && \
	  python3 flow/eco_patch.py --layout $(RESULTS)/6_final.v --patched $(ECO)/synth/$(DESIGN).v --liberty $(ECO_LIBERTY) \
	    --tcl $(ECO)/patch_cells.tcl --summary $(ECO)/patch_cells.json --cone $(ECO)/cone.v && \
	  tools/cone_synth.sh $(ECO)/cone.v $(ECO)/cone_spares.v $(SLOW_LIBERTY) $(SPARE_GATES) && \
	  python3 flow/eco_patch.py --layout $(RESULTS)/6_final.v --patched $(ECO)/synth/$(DESIGN).v --liberty $(ECO_LIBERTY) \
	    --mapped $(ECO)/cone_spares.v --tcl $(ECO)/patch.tcl --summary $(ECO)/patch.json && \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
	    BASE_ODB=$(RESULTS)/6_final.odb ECO_NETLIST=$(ECO_HOME)/synth/$(DESIGN).v ECO_PATCH=$(ECO_HOME)/patch.tcl \
	    ECO_DIR=$(ECO_HOME) SCAN_CHAINS=$(WORK_HOME)/scan_chains.txt SPARE_LIST=$(WORK_HOME)/spares.txt && \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ECO_FLOW) do-6_report do-gds && \
	  $(foreach view,odb def gds v spef,cp $(ECO_RESULTS)/6_final.$(view) $(ECO_FINAL)/$(DESIGN).$(view) &&) true)

# The hand-off views of the ECO layout, as the base's, with the
# constraints of both modes.
eco-handoff: eco
	$(call stage,eco_handoff,eco,flow/handoff.tcl scripts/scan_chains.py tools/views.mk $(SDC) constraints/thurso_spm_shift.sdc,$(ECO_HANDOFF)/$(DESIGN).lef, \
	  mkdir -p $(ECO_HANDOFF) && \
	  sed -e '/^set_driving_cell/d' $(SDC) > $(ECO_HANDOFF)/$(DESIGN).sdc && \
	  sed -e '/^set_driving_cell/d' constraints/thurso_spm_shift.sdc > $(ECO_HANDOFF)/$(DESIGN)_shift.sdc && \
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$(corner) \
	      CORNERS=$(corner) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_SDC=$(ECO_HANDOFF)/$(DESIGN).sdc &&) \
	  cp $(ECO_FINAL)/$(DESIGN).gds $(WORK_HOME)/pin_order.tcl $(ECO_HANDOFF)/ && \
	  cp $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF)/$(DESIGN).v && \
	  python3 scripts/scan_chains.py --netlist $(ECO_RESULTS)/6_final.v --chains $(ECO)/scan_chains.txt \
	    --design $(DESIGN)_eco --out $(ECO_HANDOFF)/$(DESIGN)_scan.txt && \
	  cp $(ECO)/spares.txt $(ECO_HANDOFF)/$(DESIGN)_spares.txt && \
	  $(STRIP_TOOL_LINE) $(ECO_HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN)_*.lib $(ECO_HANDOFF)/pin_order.tcl)

# The project's own checks on the ECO layout: scan shift through the
# chains as the ECO left them, the reset bench of the patched sources on
# the final netlist, and the floorplan.
eco-scan-sim: eco
	python3 scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --chains $(ECO)/scan_chains.txt --work $(ECO)/verif/scan

eco-reset-sim: eco
	RESET_BENCH=$(ECO_HOME)/source/tb/thurso_spm_reset_tb.sv RESET_SIM_DIR=$(ECO_HOME)/verif/reset_sim \
	  tools/reset_sim.sh $(ECO_RESULTS)/6_final.v

eco-floorplan: eco
	python3 scripts/check_floorplan.py $(ECO_FINAL)/$(DESIGN).def --floorplan $(WORK_HOME)/floorplan/$(DESIGN).def \
	  --config $(FLOW_CONFIG)

eco-reset-paths: eco
	$(RESET_PATHS) --netlist $(ECO_RESULTS)/6_final.v

eco-verif: eco-scan-sim eco-reset-sim eco-reset-paths eco-floorplan

# The ECO's whole sign-off, after its hand-off views and its scan and reset
# simulations.
eco-signoff: eco-handoff eco-verif
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS)

# Release: both revisions from the same build, under the release bars.
release:
	$(MAKE) --no-print-directory signoff RELEASE=1

# COMMITTED VIEWS
# Copies of both revisions' hand-off views, which the sign-off compares
# with the built ones. GDS, netlists and parasitics stay in the build
# folder. The hand-off folders are not made again here, so run this after
# make handoff and make eco-handoff (or make release).
VIEW_FILES := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
  $(DESIGN).sdc $(DESIGN)_shift.sdc pin_order.tcl $(DESIGN)_scan.txt $(DESIGN)_spares.txt

.PHONY: views

views:
	mkdir -p views/$(DESIGN) views/$(DESIGN)_eco
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/$(DESIGN)/
	cp $(addprefix $(ECO_HANDOFF)/,$(VIEW_FILES)) views/$(DESIGN)_eco/

# CROSSTALK AND ELECTROMIGRATION
# Both read a sign-off's outputs, the current build's unless SI_SIGNOFF
# names another. crosstalk times the layout with its coupling capacitance
# doubled on late paths and left out on early ones, and fails on a negative
# slack. em holds the grid's and every routed net's mean current to the
# technology LEF's limits.
SI_SIGNOFF ?= build/signoff/$(DESIGN)
SI_WORK    ?= build/si

.PHONY: crosstalk em

crosstalk:
	python3 scripts/crosstalk.py --signoff $(SI_SIGNOFF) --work $(SI_WORK)

em:
	python3 scripts/em.py --selftest
	python3 scripts/em.py --signoff $(SI_SIGNOFF)

# CLOCK ARRIVALS
# Slow-corner clock arrivals at every core_clk register and SRAM clock pin
# of the final database, with a sign-off's extraction (SI_SIGNOFF), and
# their spread inside the clock gates' domains and between them.
ARRIVAL_TSV ?= $(WORK_HOME)/clock_arrivals.tsv

.PHONY: clock-arrivals

clock-arrivals:
	python3 scripts/clock_arrivals.py --selftest
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals NUM_CORES=2 \
	  LOG_DIR=$(WORK_HOME)/logs ARRIVAL_ODB=$(RESULTS)/6_final.odb ARRIVAL_SDC=$(abspath $(SDC)) \
	  ARRIVAL_SPEF=$(abspath $(SI_SIGNOFF))/parasitics/slow_1p08V_125C.spef ARRIVAL_TSV=$(abspath $(ARRIVAL_TSV))
	python3 scripts/clock_arrivals.py $(ARRIVAL_TSV)

# POWER AND CLOCK TREE TABLES
# The power tables read a sign-off's report, instance power, activity and
# final DEF (SI_SIGNOFF); POWER_RUN names the run on their first line, and
# POWER_BEFORE (run=folder) adds a count of cells by reason beside an
# earlier sign-off. The
# clock tree tables compare the core_clk trees of the final DEFs in
# TREE_RUNS, each given as run=path.
POWER_RUN ?= build
POWER_RST ?= $(WORK_HOME)/power.rst
TREE_RUNS ?= build=$(FINAL)/$(DESIGN).def
TREE_RST  ?= $(WORK_HOME)/clock_tree.rst

.PHONY: power-tables tree-tables

power-tables:
	python3 scripts/power_breakdown.py $(SI_SIGNOFF) --run $(POWER_RUN) --lef $(PICTURE_LEFS) --out $(POWER_RST) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

tree-tables:
	python3 scripts/clock_tree.py $(TREE_RUNS) --out $(TREE_RST)

# EARLY POWER
# The workload's power on a database of the flow, the clock tree's unless
# POWER_ODB names another, with its SDC. Its netlist and DEF are written,
# the workload bench runs on the netlist at zero delay, and the power is
# estimated on the DEF with parasitics from placement. The estimate runs
# in OpenROAD: on the same activity and the sign-off's own parasitics of
# r23, the layout tool's timer gave 39.04 mW against OpenROAD's 46.83 mW,
# a third less internal power in the registers. POWER_CALIBRATION is the
# sign-off's 46.91 mW over the 48.39 mW estimated on r23's final layout.
POWER_ODB         ?= $(RESULTS)/4_cts.odb
POWER_STAGE_SDC   ?= $(RESULTS)/4_cts.sdc
POWER_WORK        ?= $(WORK_HOME)/power
POWER_CALIBRATION ?= 0.9695
POWER_LIBS         = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach size,512x32 256x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
POWER_DIR         := $(abspath $(POWER_WORK))

.PHONY: power-estimate

power-estimate:
	mkdir -p $(POWER_DIR)
	DEF_FILE=$(POWER_DIR)/design.def tools/netlist.sh $(abspath $(POWER_ODB)) $(POWER_DIR)/design.v
	POWER_SIM_DIR=$(POWER_DIR)/sim tools/power_sim.sh $(POWER_DIR)/design.v $(POWER_DIR)/workload.saif
	sed -e '/^set_driving_cell/d' $(POWER_STAGE_SDC) > $(POWER_DIR)/design.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate \
	  OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=4 LOG_DIR=$(POWER_DIR) POWER_DEF=$(POWER_DIR)/design.def \
	  POWER_SDC=$(POWER_DIR)/design.sdc POWER_SAIF=$(POWER_DIR)/workload.saif \
	  POWER_LIB_FILES="$(POWER_LIBS)" POWER_CALIBRATION=$(POWER_CALIBRATION)
	grep -q '^POWER ESTIMATE' $(POWER_DIR)/power_estimate.log

# PICTURE
# Drawn by OpenROAD itself from a DEF, the placed one unless IMAGE_DEF names
# another, at IMAGE_RESOLUTION um a pixel.
IMAGE_DEF        ?= $(WORK_HOME)/place/$(DESIGN).def
IMAGE_PNG        ?= $(WORK_HOME)/place.png
IMAGE_RESOLUTION ?= 1.0

image:
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image \
	  OPENROAD_EXE=$(shell command -v openroad) IMAGE_DEF=$(abspath $(IMAGE_DEF)) IMAGE_PNG=$(abspath $(IMAGE_PNG)) \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION)

# Cells coloured by unit, and the congestion of a fresh global route, both
# drawn from a final DEF (the ECO's with PICTURE_DEF=build/eco/final/thurso_spm.def).
# The heat maps of the router are only filled in a session with the GUI.
PICTURE_DEF    ?= $(FINAL)/$(DESIGN).def
UNITS_PNG      ?= $(WORK_HOME)/units.png
CONGESTION_PNG ?= $(WORK_HOME)/congestion.png
CONGESTION_DIR ?= $(WORK_HOME)/congestion
TREE_PNG       ?= $(WORK_HOME)/clock_tree.png
PICTURE_LEFS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach size,512x32 256x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

.PHONY: image-units image-congestion image-tree

image-units:
	python3 scripts/layout_pictures.py units $(PICTURE_DEF) $(UNITS_PNG) --lef $(PICTURE_LEFS)

# The core_clk tree, wires and cells coloured by level, over the SRAMs.
image-tree:
	python3 scripts/layout_pictures.py tree $(PICTURE_DEF) $(TREE_PNG) --lef $(PICTURE_LEFS)

image-congestion:
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui NUM_CORES=2 LOG_DIR=$(abspath $(CONGESTION_DIR)) \
	  IMAGE_DEF=$(abspath $(PICTURE_DEF)) CONGESTION_DIR=$(abspath $(CONGESTION_DIR))
	python3 scripts/layout_pictures.py congestion $(PICTURE_DEF) $(CONGESTION_PNG) --lef $(PICTURE_LEFS) \
	  --congestion $(CONGESTION_DIR)

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects \
	  $(WORK_HOME)/synth $(WORK_HOME)/floorplan $(WORK_HOME)/place $(FINAL) $(HANDOFF) $(STAMPS)
