DESIGN := svc
TOP := svc_top
BUILD := build/$(DESIGN)
PROJECT_DIR := $(CURDIR)
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_RESULTS := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_REPORTS := $(BUILD)/reports/ihp-sg13g2/$(DESIGN)/base
FLOW_LOGS := $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/base
DIE_MK := $(BUILD)/die.mk
FINAL_ODB := $(PROJECT_DIR)/$(FLOW_RESULTS)/6_final.odb
MODES := func shift capture mbist

# Cell and scan area the core is sized for. It keeps the outline of the
# RTL freeze (die 5090.40 x 1270.08 um), which the SoC's floorplan and the
# integration notes hold; left empty, the synthesized netlist gives it.
CELL_AREA_UM2 ?= 2794560
UTILIZATION := 0.62
SCAN_PLAIN := *u_tap.state* *u_tap.instruction* *u_tap.test_mode*
export SCAN_PLAIN

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(PROJECT_DIR)/$(BUILD) \
	PROJECT_DIR=$(PROJECT_DIR) DIE_MK=$(PROJECT_DIR)/$(DIE_MK) \
	SYNTH_NETLIST_FILES=$(PROJECT_DIR)/$(NETLIST) $(LAYOUT_FLOW_VARS)

.PHONY: all synth die floorplan place cts global-route route eco final routed-timing global-route-trial pictures early ci signoff check-floorplan check-floorplan-fault check-route check-route-fault check-overflow-fault check-power-sources equivalence clean FORCE
all: place

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/*.sdc)

$(BUILD)/die.sha256: FORCE
	@mkdir -p $(@D)
	@echo "CELL_AREA_UM2 = $(CELL_AREA_UM2), UTILIZATION = $(UTILIZATION)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan.sha256: FORCE
	$(call stamp,flow/config.mk flow/die.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/scan_flops.tcl flow/pdn.tcl flow/check_grid.tcl flow/stage_setup.tcl flow/tracks.tcl flow/fastroute.tcl constraints/*.sdc)

$(BUILD)/place.sha256: FORCE
	$(call stamp,flow/config.mk flow/scan_stitch.tcl flow/port_buffers.tcl flow/scan_reorder.tcl flow/scan_order.py flow/export.tcl flow/report_timing.tcl)

$(BUILD)/cts.sha256: FORCE
	$(call stamp,flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl)

$(BUILD)/global_route.sha256: FORCE
	$(call stamp,flow/config.mk flow/route_layers.tcl)

$(BUILD)/route.sha256: FORCE
	$(call stamp,flow/config.mk)

$(BUILD)/eco.sha256: FORCE
	$(call stamp,flow/config.mk flow/eco.tcl flow/extract.tcl flow/export.tcl)

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(SYNTHESIS) $(TOP) $(SYNTH_DIR)/files.txt constraints/svc_flow.sdc $(SYNTH_DIR) $(THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# FLOORPLAN
die: $(DIE_MK)
$(DIE_MK): $(NETLIST) $(BUILD)/floorplan.sha256 $(BUILD)/die.sha256
	$(FLOW) DIE_MK=/dev/null RESULT=$(PROJECT_DIR)/$@ NETLIST=$(PROJECT_DIR)/$(NETLIST) UTILIZATION=$(UTILIZATION) \
	CELL_AREA_UM2=$(CELL_AREA_UM2) RUN_SCRIPT=flow/die.tcl RUN_LOG_NAME_STEM=die run

floorplan: $(BUILD)/floorplan.def
$(BUILD)/floorplan.def: $(DIE_MK) $(NETLIST) $(BUILD)/floorplan.sha256
	$(FLOW) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(FLOW) ODB=$(FLOW_RESULTS)/2_floorplan.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_floorplan run

# PLACEMENT
place: $(BUILD)/placed.def
$(BUILD)/placed.def: $(BUILD)/floorplan.def $(BUILD)/place.sha256
	$(FLOW) do-place
	$(FLOW) ODB=$(FLOW_RESULTS)/3_place.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_placed run
	$(FLOW) ODB=$(FLOW_RESULTS)/3_place.odb OUT=$(PROJECT_DIR)/$(BUILD)/placed_timing.txt \
	STAGE_SDC=2_floorplan.sdc PARASITICS=placement RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=placed_timing run

# CLOCK TREE
# The register trees, the macros' early clock and repair of setup and hold at
# both corners.
cts: $(BUILD)/cts.def
$(BUILD)/cts.def: $(BUILD)/placed.def $(BUILD)/cts.sha256
	$(FLOW) do-cts
	$(FLOW) ODB=$(FLOW_RESULTS)/4_cts.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_cts run
	$(FLOW) ODB=$(FLOW_RESULTS)/4_cts.odb OUT=$(PROJECT_DIR)/$(BUILD)/cts_timing.txt \
	STAGE_SDC=4_cts.sdc PARASITICS=placement RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=cts_timing run

# GLOBAL ROUTE
# Global route with repair of slew, setup and hold on its parasitics, and
# antenna repair. Detailed routing starts only when the last global route,
# after the repairs, leaves no gcell edge over capacity, or signoff/pending
# lists what it leaves.
global-route: $(BUILD)/global_route.def
$(BUILD)/global_route.def: $(BUILD)/cts.def $(BUILD)/global_route.sha256
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW) do-grt
	scripts/check_overflow.sh $(PROJECT_DIR)/$(FLOW_REPORTS)/congestion_post_recover_power.rpt $(FLOW_LOGS)/5_1_grt.log
	$(FLOW) ODB=$(FLOW_RESULTS)/5_1_grt.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_global_route run
	$(FLOW) ODB=$(FLOW_RESULTS)/5_1_grt.odb OUT=$(PROJECT_DIR)/$(BUILD)/global_route_timing.txt \
	STAGE_SDC=5_1_grt.sdc PARASITICS=global_routing RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=global_route_timing run

# DETAILED ROUTE
# Detailed routing with antenna repair, then fill cells.
route: $(BUILD)/routed.def
$(BUILD)/routed.def: $(BUILD)/global_route.def $(BUILD)/route.sha256
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW) ODB=$(FLOW_RESULTS)/5_route.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_routed run

# ECO
# Repair of the last setup, hold and limit violations in five rounds, each
# on parasitics that the sign-off extractor gives the round before, with
# incremental routing: limits, setup and hold at both corners, then setup at
# the slow corner alone, then hold at the fast corner alone, then the limits
# alone at the slow corner, twice.
PARASITICS := $(BUILD)/parasitics
EXTRACTOR := openroad
EXTRACT = $(FLOW) OPENROAD_EXE=$(EXTRACTOR) NUM_CORES=1 RUN_SCRIPT=flow/extract.tcl
ECO_ROUND = $(FLOW) CORNERS="$(1)" ECO_INPUT=$(2) ECO_SPEF=$(PROJECT_DIR)/$(PARASITICS)/$(3) ECO_OUTPUT=$(4) \
	RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(4) run
eco: $(BUILD)/eco.def
$(BUILD)/eco.def: $(BUILD)/routed.def $(BUILD)/eco.sha256
	@mkdir -p $(PARASITICS)
	$(EXTRACT) DEF=$(PROJECT_DIR)/$(BUILD)/routed.def OUT=$(PROJECT_DIR)/$(PARASITICS)/routed RUN_LOG_NAME_STEM=extract_routed run
	$(call ECO_ROUND,slow fast,5_route,routed,5_4_eco_1)
	$(FLOW) ODB=$(FLOW_RESULTS)/5_4_eco_1.odb OUT=$(PROJECT_DIR)/$(BUILD)/eco_1 \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_eco_1 run
	$(EXTRACT) DEF=$(PROJECT_DIR)/$(BUILD)/eco_1.def OUT=$(PROJECT_DIR)/$(PARASITICS)/eco_1 RUN_LOG_NAME_STEM=extract_eco_1 run
	$(call ECO_ROUND,slow,5_4_eco_1,eco_1,5_4_eco_2)
	$(FLOW) ODB=$(FLOW_RESULTS)/5_4_eco_2.odb OUT=$(PROJECT_DIR)/$(BUILD)/eco_2 \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_eco_2 run
	$(EXTRACT) DEF=$(PROJECT_DIR)/$(BUILD)/eco_2.def OUT=$(PROJECT_DIR)/$(PARASITICS)/eco_2 RUN_LOG_NAME_STEM=extract_eco_2 run
	$(call ECO_ROUND,fast,5_4_eco_2,eco_2,5_4_eco_3)
	$(FLOW) ODB=$(FLOW_RESULTS)/5_4_eco_3.odb OUT=$(PROJECT_DIR)/$(BUILD)/eco_3 \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_eco_3 run
	$(EXTRACT) DEF=$(PROJECT_DIR)/$(BUILD)/eco_3.def OUT=$(PROJECT_DIR)/$(PARASITICS)/eco_3 RUN_LOG_NAME_STEM=extract_eco_3 run
	$(call ECO_ROUND,slow,5_4_eco_3,eco_3,5_4_eco_4) ECO_LIMITS_ONLY=1
	$(FLOW) ODB=$(FLOW_RESULTS)/5_4_eco_4.odb OUT=$(PROJECT_DIR)/$(BUILD)/eco_4 \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_eco_4 run
	$(EXTRACT) DEF=$(PROJECT_DIR)/$(BUILD)/eco_4.def OUT=$(PROJECT_DIR)/$(PARASITICS)/eco_4 RUN_LOG_NAME_STEM=extract_eco_4 run
	$(call ECO_ROUND,slow,5_4_eco_4,eco_4,5_4_eco) ECO_LIMITS_ONLY=1
	$(FLOW) ODB=$(FLOW_RESULTS)/5_4_eco.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_eco run

# FINAL LAYOUT
# The ECO's database becomes the flow's last stage, whose report writes the
# final DEF, netlist and SPEF, and the GDS is streamed from that DEF.
final: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/eco.def
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(FLOW) do-6_final.sdc do-6_report
	$(FLOW) do-gds
	cp $(FLOW_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.gds $@

# ROUTED TIMING
# Every mode at the slow and the fast corner, one session each, on the
# parasitics that sign-off extracts, so that the flow's figures are
# sign-off's own.
ROUTED_TIMING := $(BUILD)/routed_timing
routed-timing: $(BUILD)/final_timing.txt
$(PARASITICS)/final_slow.spef: $(BUILD)/final.gds
	@mkdir -p $(PARASITICS)
	$(EXTRACT) DEF=$(PROJECT_DIR)/$(BUILD)/final.def OUT=$(PROJECT_DIR)/$(PARASITICS)/final RUN_LOG_NAME_STEM=extract_final run

$(BUILD)/final_timing.txt: $(PARASITICS)/final_slow.spef flow/routed_timing.tcl
	@mkdir -p $(ROUTED_TIMING)
	for mode in $(MODES); do for corner in slow fast; do echo $$mode $$corner; done; done | \
	xargs -P 4 -L 1 bash -c '$(FLOW) NUM_CORES=1 CORNERS=$$1 ODB=$(FINAL_ODB) \
	MODE_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_$$0.sdc SPEF=$(PROJECT_DIR)/$(PARASITICS)/final_$$1.spef \
	OUT=$(PROJECT_DIR)/$(ROUTED_TIMING)/$$0_$$1.txt RUN_SCRIPT=flow/routed_timing.tcl \
	RUN_LOG_NAME_STEM=routed_timing_$$0_$$1 run > $(ROUTED_TIMING)/$$0_$$1.log 2>&1 || \
	{ cat $(ROUTED_TIMING)/$$0_$$1.log; exit 1; }'
	for mode in $(MODES); do for corner in slow fast; do \
	  printf '%-8s %-5s %s\n' $$mode $$corner "$$(awk '/worst slack max/ {setup = $$4} /worst slack min/ {hold = $$4} \
	  END {if (setup == "" || hold == "") exit 1; print "setup " setup " hold " hold}' $(ROUTED_TIMING)/$${mode}_$$corner.txt)"; \
	done; done > $@.new
	mv $@.new $@
	cat $@

# HAND-OFF VIEWS
include scripts/handoff.mk

# GLOBAL ROUTE TRIAL
# Overflow of the placed design before the clock tree, and pictures over the
# arrays with the crowded places marked.
global-route-trial: $(BUILD)/global_route/global_route.def
$(BUILD)/global_route/global_route.def: $(BUILD)/placed.def flow/global_route_trial.tcl flow/route_layers.tcl
	@mkdir -p $(@D)
	$(FLOW) OUT=$(PROJECT_DIR)/$(@D) RUN_SCRIPT=flow/global_route_trial.tcl RUN_LOG_NAME_STEM=global_route_trial run

PICTURE = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit flow/image.tcl
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
pictures: $(BUILD)/global_route/global_route.def
	DEF=$(BUILD)/placed.def IMAGE=$(PROJECT_DIR)/$(BUILD)/placed.png $(PICTURE)
	DEF=$(BUILD)/placed.def IMAGE=$(PROJECT_DIR)/$(BUILD)/arrays_west.png RESOLUTION=0.6 \
	AREA="$$(awk '/DIE_AREA/ {print 0.2 * $$6, 0, 0.5 * $$6, $$7}' $(DIE_MK))" $(PICTURE)
	python3 flow/congestion_map.py $(BUILD)/global_route/global_route.def $(LEF_FILES) \
	$(BUILD)/global_route/congestion.rpt $(BUILD)/global_route/congestion.png

# SIGN-OFF BEFORE ROUTING
early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out build/signoff/early

check-floorplan: $(BUILD)/placed.def
	$(FLOW) FLOORPLAN_DEF=$(PROJECT_DIR)/$(BUILD)/floorplan.def PLACED_DEF=$(PROJECT_DIR)/$(BUILD)/placed.def \
	RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# The floorplan check must fail on a placed DEF with deliberate faults.
check-floorplan-fault: $(BUILD)/placed.def
	tests/cases/floorplan_bad.sh $(BUILD)/placed.def $(BUILD)/placed_bad.def
	if $(FLOW) FLOORPLAN_DEF=$(PROJECT_DIR)/$(BUILD)/floorplan.def PLACED_DEF=$(PROJECT_DIR)/$(BUILD)/placed_bad.def \
	RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault run; then \
	echo "the floorplan check passed a faulty DEF"; exit 1; fi

# ROUTED DESIGN RULES
# The router's checker on the final database; the check must also fail on a
# report with a violation in it.
check-route: $(BUILD)/final.gds
	$(FLOW) ODB=$(FINAL_ODB) OUT=$(PROJECT_DIR)/$(BUILD)/final_drc.rpt \
	RUN_SCRIPT=flow/route_check.tcl RUN_LOG_NAME_STEM=route_check run
	scripts/check_route.sh $(BUILD)/final_drc.rpt

# The supply feed points of the sign-off configuration follow the die, so
# the committed file must equal what the die of this build gives.
check-power-sources: $(DIE_MK)
	python3 scripts/power_sources.py $(DIE_MK) $(BUILD)/svc_power.toml
	if ! cmp -s $(BUILD)/svc_power.toml signoff/$(DESIGN)_power.toml; then \
	diff $(BUILD)/svc_power.toml signoff/$(DESIGN)_power.toml; \
	echo "signoff/$(DESIGN)_power.toml does not match the die; run scripts/power_sources.py"; exit 1; fi

# The overflow check must fail on a report with a crowded edge that the
# pending list does not name, and on a missing report when the log does not
# show the route that was to write it.
check-overflow-fault:
	rm -rf $(BUILD)/overflow_fault && mkdir -p $(BUILD)/overflow_fault/signoff
	grep -v '^global_route_overflow' signoff/pending > $(BUILD)/overflow_fault/signoff/pending || true
	cp tests/cases/congestion_bad.rpt tests/cases/global_route_bad.log $(BUILD)/overflow_fault/
	if cd $(BUILD)/overflow_fault && $(PROJECT_DIR)/scripts/check_overflow.sh congestion_bad.rpt global_route_bad.log; then \
	echo "the overflow check passed a report with a crowded edge"; exit 1; fi
	if cd $(BUILD)/overflow_fault && $(PROJECT_DIR)/scripts/check_overflow.sh missing.rpt global_route_bad.log; then \
	echo "the overflow check passed a missing report that the log does not account for"; exit 1; fi

check-route-fault:
	if scripts/check_route.sh tests/cases/route_bad.rpt; then \
	echo "the routing check passed a report with a violation"; exit 1; fi

clean:
	rm -rf $(BUILD)

# EQUIVALENCE
# The last netlist of the flow against the RTL, in functional mode with scan_en
# held low. The scan outputs exist only once the chains are stitched, so they
# are taken off both sides. The checker wants real paths and its inputs one
# folder below where it runs.
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
EQUIVALENCE_NETLIST ?= $(BUILD)/placed.v
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	python3 scripts/netlist_drop_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(REFERENCE) --top $(TOP) $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES)
	cp $(EQUIVALENCE_JOB) $(EQUIVALENCE_DIR)/job.yml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) job.yml

# CONTINUOUS INTEGRATION
# Sign-off of the sources with coverage and mutants, the bench runs in four
# states with their fault case, the flow at full size
# through detailed routing and GDS, the early sign-off of the placed layout,
# equivalence of the routed netlist, the floorplan and routing checks with
# their fault cases, and sign-off's slack and electrical checks on the routed
# layout, which fail on any miss that signoff/pending does not list. The
# flow's own routed timing report loads both corners in one session, which
# reads fast-corner hold pessimistically, so the routed slack is judged by
# sign-off alone.
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_sources
	$(MAKE) bench-four-state bench-four-state-fault
	$(MAKE) final
	$(MAKE) early
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD)/final.v
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) check-route
	$(MAKE) check-route-fault
	$(MAKE) check-overflow-fault
	$(MAKE) check-power-sources
	scripts/check_slack.sh $(BUILD)/placed_timing.txt placed
	signoff run signoff/$(DESIGN).toml --only slack,electrical --out build/signoff/ci_layout

# SIGN-OFF
# Every stage to GDS, the routed timing and the hand-off views, the whole
# sign-off run, then the own checks and the checks of the views with their
# fault cases, the bench runs in four states and from random starts with
# theirs, and the clock arrivals at three corners. Every step runs even when
# an earlier one fails, and the target fails if any of them did. Only the
# verdict SIGNOFF PASS passes; SIGNOFF OPEN, with misses on the pending list,
# fails here. SIGNOFF_RECORD=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_LOG := $(BUILD)/signoff.log
signoff:
	@mkdir -p $(BUILD)
	status=0; \
	$(MAKE) final routed-timing views || status=1; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_LOG) || status=1; \
	tail -n 1 $(SIGNOFF_LOG) | grep -Eq '^SIGNOFF PASS( |$$)' || status=1; \
	$(MAKE) -k own-checks handoff-checks own-checks-faults handoff-checks-faults || status=1; \
	$(MAKE) -k bench-four-state bench-random-start bench-four-state-fault bench-random-start-fault || status=1; \
	$(MAKE) own-clock-corners OWN_DIR=$(BUILD)/checks_corners || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: sign-off of $(DESIGN) and own checks PASS"; \
	else echo "make signoff: FAIL (see the sign-off verdict and the own checks above)"; fi; \
	exit $$status

# OWN CHECKS
include scripts/own_checks.mk

# PICTURES OF THE FINAL LAYOUT
include scripts/pictures.mk

# BENCH RUNS
include scripts/bench.mk
