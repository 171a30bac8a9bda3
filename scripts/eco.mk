# ECO SOURCES
# The frozen RTL and bench stay as they are. Each ECO's patches in eco/ are
# applied to a copy of rtl/ and tb/, and the copy gets a design description
# of its own, which the ECO's synthesis and sign-off read.
ECO := svc_eco1
ECO_BUILD := build/$(ECO)
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)
$(ECO_DESIGN): design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; done
	python3 scripts/eco_sources.py design.json $(ECO_SOURCES) $@

# ECO SYNTHESIS
# The patched copy goes through the same synthesis as the frozen RTL, so that
# its registers carry the same names.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DESIGN) tools/synth.tcl tools/tools.mk constraints/svc_flow.sdc
	@mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.txt
	$(SYNTHESIS) $(TOP) $(ECO_SYNTH_DIR)/files.txt constraints/svc_flow.sdc $(ECO_SYNTH_DIR) $(THREADS) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# FUNCTIONAL PATCH
# The changed registers' fan-in cones, traced in the netlist of the patched RTL.
ECO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_PATCH := $(ECO_BUILD)/patch.tcl

$(ECO_PATCH): $(ECO_NETLIST) eco/$(ECO).registers scripts/eco_cones.py
	python3 scripts/eco_cones.py $(ECO_NETLIST) eco/$(ECO).registers $(ECO_LIBS) $@

# ECO STAGE
# On the routed database of the frozen release (the flow's last ECO round),
# in a build folder of its own: the patch with the old cells held, then a
# round of repair on the parasitics that sign-off extracts. The ECO's folder
# has the layout of the release's, so that the hand-off views and the own
# checks run on it unchanged.
ECO_RESULTS := $(ECO_BUILD)/results/ihp-sg13g2/$(DESIGN)/base
# A held wire within this distance (database units, 0.1 um) of a new cell's
# pin is routed again with the change (flow/eco_route_held.tcl).
ECO_HELD_MARGIN ?= 100
# 1: new wires keep the non-default spacing of held nets on Metal3 and above
# (flow/eco_route_scratch.tcl).
ECO_HELD_NDR_GUARD ?= 1
ECO_FLOW = $(FLOW) WORK_HOME=$(PROJECT_DIR)/$(ECO_BUILD) ECO_HELD_MARGIN=$(ECO_HELD_MARGIN) \
	ECO_HELD_NDR_GUARD=$(ECO_HELD_NDR_GUARD)

.PHONY: eco-functional eco-repair eco-final eco-routed-timing
eco-functional: $(ECO_BUILD)/functional.def
$(ECO_BUILD)/functional.def: $(BUILD)/final.gds $(ECO_PATCH) flow/eco_functional.tcl flow/eco_route_held.tcl flow/eco_route_scratch.tcl
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_5_start.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_5_start.sdc
	$(ECO_FLOW) ECO_INPUT=5_5_start ECO_PATCH=$(PROJECT_DIR)/$(ECO_PATCH) ECO_OUTPUT=5_5_functional \
	ECO_REPORT=$(PROJECT_DIR)/$(ECO_BUILD)/changes.txt RUN_SCRIPT=flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_5_functional run
	$(ECO_FLOW) ODB=$(ECO_RESULTS)/5_5_functional.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_functional run

# TIMING REPAIR
# One round on the parasitics that sign-off extracts, both corners loaded,
# with the margins of the release's own ECO.
ECO_PARASITICS := $(ECO_BUILD)/parasitics
ECO_EXTRACT = $(ECO_FLOW) OPENROAD_EXE=$(EXTRACTOR) NUM_CORES=1 RUN_SCRIPT=flow/extract.tcl

eco-repair: $(ECO_BUILD)/repaired.def
$(ECO_BUILD)/repaired.def: $(ECO_BUILD)/functional.def flow/eco_repair.tcl flow/eco_route_held.tcl flow/eco_route_scratch.tcl
	@mkdir -p $(ECO_PARASITICS)
	$(ECO_EXTRACT) DEF=$(PROJECT_DIR)/$< OUT=$(PROJECT_DIR)/$(ECO_PARASITICS)/functional RUN_LOG_NAME_STEM=extract_functional run
	$(ECO_FLOW) CORNERS="slow fast" ECO_INPUT=5_5_functional ECO_SPEF=$(PROJECT_DIR)/$(ECO_PARASITICS)/functional \
	ECO_OUTPUT=5_6_repair RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_repair run
	$(ECO_FLOW) ODB=$(ECO_RESULTS)/5_6_repair.odb OUT=$(PROJECT_DIR)/$(basename $@) \
	RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_repair run

# FINAL LAYOUT OF THE ECO
# As for the release: the last database becomes the flow's last stage, whose
# report writes the final DEF, netlist and SPEF, and the GDS follows. The
# flow copies its final constraints from the routing stage's.
ECO_FINAL_ODB := $(PROJECT_DIR)/$(ECO_RESULTS)/6_final.odb
eco-final: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/repaired.def
	cp $(ECO_RESULTS)/5_6_repair.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_6_repair.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_6_repair.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-6_final.sdc do-6_report
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.gds $@

# ROUTED TIMING OF THE ECO
ECO_ROUTED_TIMING := $(ECO_BUILD)/routed_timing
eco-routed-timing: $(ECO_BUILD)/final_timing.txt
$(ECO_PARASITICS)/final_slow.spef: $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_PARASITICS)
	$(ECO_EXTRACT) DEF=$(PROJECT_DIR)/$(ECO_BUILD)/final.def OUT=$(PROJECT_DIR)/$(ECO_PARASITICS)/final RUN_LOG_NAME_STEM=extract_final run

$(ECO_BUILD)/final_timing.txt: $(ECO_PARASITICS)/final_slow.spef flow/routed_timing.tcl
	@mkdir -p $(ECO_ROUTED_TIMING)
	for mode in $(MODES); do for corner in slow fast; do echo $$mode $$corner; done; done | \
	xargs -P 4 -L 1 bash -c '$(ECO_FLOW) NUM_CORES=1 CORNERS=$$1 ODB=$(ECO_FINAL_ODB) \
	MODE_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_$$0.sdc SPEF=$(PROJECT_DIR)/$(ECO_PARASITICS)/final_$$1.spef \
	OUT=$(PROJECT_DIR)/$(ECO_ROUTED_TIMING)/$$0_$$1.txt RUN_SCRIPT=flow/routed_timing.tcl \
	RUN_LOG_NAME_STEM=routed_timing_$$0_$$1 run > $(ECO_ROUTED_TIMING)/$$0_$$1.log 2>&1 || \
	{ cat $(ECO_ROUTED_TIMING)/$$0_$$1.log; exit 1; }'
	for mode in $(MODES); do for corner in slow fast; do \
	  printf '%-8s %-5s %s\n' $$mode $$corner "$$(awk '/worst slack max/ {setup = $$4} /worst slack min/ {hold = $$4} \
	  END {if (setup == "" || hold == "") exit 1; print "setup " setup " hold " hold}' $(ECO_ROUTED_TIMING)/$${mode}_$$corner.txt)"; \
	done; done > $@.new
	mv $@.new $@
	cat $@

# HAND-OFF VIEWS AND OWN CHECKS OF THE ECO
# The release's targets, run on the ECO's build folder. Its final layout,
# parasitics and netlist come from the targets above and are never remade by
# the release's rules there.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DIE_MK=$(DIE_MK) OWN_DESIGN_JSON=$(ECO_DESIGN) \
	OWN_FLOORPLAN_DEF=$(BUILD)/floorplan.def HANDOFF_SIGNOFF=build/signoff/$(ECO) \
	OWN_BENCH_LOGS=build/signoff/$(ECO)/bench \
	-o $(ECO_BUILD)/final.gds -o $(ECO_PARASITICS)/final_slow.spef -o $(ECO_NETLIST)

.PHONY: handoff eco-own-checks
handoff: $(ECO_BUILD)/final_timing.txt
	$(ECO_MAKE) views

ECO_OWN_CHECKS ?= own-checks handoff-checks own-checks-faults handoff-checks-faults
ECO_BENCH_CHECKS ?= bench-four-state bench-random-start bench-four-state-fault bench-random-start-fault
eco-own-checks:
	status=0; \
	$(ECO_MAKE) -k $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_BENCH_CHECKS) DESIGN_JSON=$(ECO_DESIGN) || status=1; \
	$(MAKE) --no-print-directory -k eco-clock-coupling eco-clock-coupling-fault eco-clock-corners \
	eco-clock-shift eco-clock-shift-fault || status=1; \
	exit $$status

# CLOCK COUPLING
# The clock trunk nets carry a non-default rule with wider spacing. No such
# net may gain more than ECO_CLOCK_COUPLING_FF of coupling capacitance from
# the ECO's wires (slow-corner parasitics of the release and of the ECO).
ECO_CLOCK_COUPLING_FF ?= 2
.PHONY: eco-clock-coupling eco-clock-coupling-fault
eco-clock-coupling-fault: OWN_DIR = $(ECO_BUILD)/checks
eco-clock-coupling: $(ECO_PARASITICS)/final_slow.spef
	scripts/eco_clock_coupling.py $(BUILD)/final.def $(PARASITICS)/final_slow.spef \
	$(ECO_PARASITICS)/final_slow.spef $(ECO_CLOCK_COUPLING_FF)

eco-clock-coupling-fault: $(ECO_PARASITICS)/final_slow.spef
	@mkdir -p $(ECO_BUILD)/checks/coupling_fault
	tests/own/own_coupling_fault.py $(ECO_PARASITICS)/final_slow.spef $(ECO_BUILD)/checks/coupling_fault/final_slow.spef
	$(call own_expect_failure,scripts/eco_clock_coupling.py $(BUILD)/final.def $(PARASITICS)/final_slow.spef \
	$(ECO_BUILD)/checks/coupling_fault/final_slow.spef $(ECO_CLOCK_COUPLING_FF),the clock coupling check,\
	clknet_0_clk gains)

# Insertion delay of each clock and the macro clock lead at the three corners
# on the ECO's database, each corner timed in a session of its own.
.PHONY: eco-clock-corners
eco-clock-corners: $(ECO_BUILD)/final_timing.txt
	$(ECO_MAKE) own-clock-corners OWN_DIR=$(ECO_BUILD)/checks_corners

# CLOCK SHIFT
# Every clock pin's arrival on the ECO's database against the release's, at
# each corner. A shift within 0.02 ns, under a tenth of the clk registers'
# skew, keeps the tree's balance and the insertion delay that the port
# budgets count from.
ECO_CLOCK_SHIFT_NS ?= 0.02
RELEASE_CORNERS_DIR := $(BUILD)/checks_corners
ECO_CORNERS_DIR := $(ECO_BUILD)/checks_corners
.PHONY: release-clock-corners eco-clock-shift eco-clock-shift-fault
release-clock-corners: $(BUILD)/final.gds
	$(MAKE) --no-print-directory own-clock-corners OWN_DIR=$(RELEASE_CORNERS_DIR)

eco-clock-shift: release-clock-corners eco-clock-corners
	status=0; for corner in $(OWN_CORNERS); do scripts/eco_clock_shift.py \
	$(RELEASE_CORNERS_DIR)/clock_arrivals_$$corner.txt $(ECO_CORNERS_DIR)/clock_arrivals_$$corner.txt \
	$(ECO_CLOCK_SHIFT_NS) || status=1; done; exit $$status

eco-clock-shift-fault: OWN_DIR = $(ECO_BUILD)/checks
eco-clock-shift-fault: release-clock-corners eco-clock-corners
	@mkdir -p $(ECO_BUILD)/checks/shift_fault
	tests/own/own_clock_shift_fault.py $(ECO_CORNERS_DIR)/clock_arrivals_slow.txt \
	$(ECO_BUILD)/checks/shift_fault/clock_arrivals_slow.txt
	$(call own_expect_failure,scripts/eco_clock_shift.py $(RELEASE_CORNERS_DIR)/clock_arrivals_slow.txt \
	$(ECO_BUILD)/checks/shift_fault/clock_arrivals_slow.txt $(ECO_CLOCK_SHIFT_NS),the clock shift check,\
	CLOCK SHIFT FAIL: .* moves by)

# PICTURE OF THE CHANGE
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.gds flow/eco_image.py
	$(PYTHON_EXE) flow/eco_image.py $(ECO_BUILD)/final.def $(ECO_PATCH) eco1_ $(ECO_BUILD)/eco.png \
	$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
