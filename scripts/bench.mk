# BENCH RUNS
# Every run of the testbench on one design description, in four states and
# from random start states. A description under build/ keeps its logs beside
# it, the frozen one under this design's build folder.
DESIGN_JSON ?= design.json
BENCH_BUILD = $(if $(filter build/%,$(DESIGN_JSON)),$(patsubst %/,%,$(dir $(DESIGN_JSON))),$(BUILD))
BENCH_DIR ?= $(BENCH_BUILD)/bench_runs
BENCH_SEEDS ?= 1 2 3
BENCH_JOBS ?= 4
BENCH_ENV = OWN_SIMULATOR=$(OWN_SIMULATOR) BENCH_JOBS=$(BENCH_JOBS)

.PHONY: bench-four-state bench-random-start bench-random-start-fault bench-four-state-fault

bench-four-state:
	$(BENCH_ENV) DESIGN_JSON=$(DESIGN_JSON) scripts/bench_runs.sh $(BENCH_DIR)/four_state

# Every seed runs even when an earlier one fails.
bench-random-start:
	status=0; \
	for seed in $(BENCH_SEEDS); do \
	  $(BENCH_ENV) DESIGN_JSON=$(DESIGN_JSON) scripts/bench_runs.sh $(BENCH_DIR)/random_start_$$seed \
	  $(call OWN_RANDOM_START,$$seed) || status=1; \
	done; \
	exit $$status

# FAULT TWINS
# A copy of the sources with a deliberate test bug, which each check must fail
# on.
BENCH_FAULT_BUILD := $(BUILD)/bench_fault

$(BENCH_FAULT_BUILD)/%/design.json: design.json tests/own/%.patch $(wildcard rtl/*.sv tb/*)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < tests/own/$*.patch
	python3 scripts/eco_sources.py design.json $(@D) $@

# The fault is one bit, which seeds 1, 2 and 3 draw as 1, so the twin keeps
# these seeds whatever BENCH_SEEDS says.
bench-random-start-fault: OWN_DIR = $(BENCH_FAULT_BUILD)/bench_unreset_done_request
bench-random-start-fault: $(BENCH_FAULT_BUILD)/bench_unreset_done_request/design.json
	$(call own_expect_failure,$(MAKE) --no-print-directory bench-random-start DESIGN_JSON=$< BENCH_SEEDS="1 2 3",\
	the random-start bench check,workload: IRQ_STATUS 0x02$(comma) expected 0x01)

bench-four-state-fault: OWN_DIR = $(BENCH_FAULT_BUILD)/bench_unreset_frame_count
bench-four-state-fault: $(BENCH_FAULT_BUILD)/bench_unreset_frame_count/design.json
	$(call own_expect_failure,$(MAKE) --no-print-directory bench-four-state DESIGN_JSON=$<,\
	the four-state bench check,unknown PSLVERR or PRDATA on 0x014)
