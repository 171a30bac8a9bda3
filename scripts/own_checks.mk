# OWN CHECKS
# Scan shift and MBIST simulations of the final netlist, the four-state reset
# check, and the targets that sign-off does not measure. Each check has a
# -fault twin that feeds it a bad input and passes only when the check fails.
include tools/own_checks_tools.mk

OWN_DIR ?= $(BUILD)/checks
OWN_NETLIST ?= $(BUILD)/final.v
OWN_SCAN_DESCRIPTION ?= $(BUILD)/handoff/$(TOP).scan
OWN_SYNTH_NETLIST ?= $(NETLIST)
OWN_RESET_DESIGNS ?= rtl $(OWN_SYNTH_NETLIST) $(OWN_NETLIST)
OWN_FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
OWN_ROUTED_DEF ?= $(BUILD)/final.def
OWN_SKEW_REPORT ?= $(OWN_DIR)/clock_arrivals.txt
OWN_BENCH_LOGS ?= build/signoff/$(DESIGN)/bench
OWN_THREADS ?= 2
OWN_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OWN_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

comma := ,
OWN_DESIGN_JSON ?= design.json
OWN_ENV = OWN_SIMULATOR=$(OWN_SIMULATOR) LIBERTY=$(OWN_LIBERTY) DESIGN_JSON=$(OWN_DESIGN_JSON)

# The -fault twins succeed only when the check fails, and fails on the fault:
# its output must show the given words.
define own_expect_failure
	@mkdir -p $(OWN_DIR)
	if $(1) > $(OWN_DIR)/$@.out 2>&1; then cat $(OWN_DIR)/$@.out; echo "$(strip $(2)) passed a bad input"; exit 1; fi
	cat $(OWN_DIR)/$@.out
	if grep -q "$(strip $(3))" $(OWN_DIR)/$@.out; then echo "$(strip $(2)) failed on its bad input, as it must"; \
	else echo "$(strip $(2)) failed, but not on the fault in its input"; exit 1; fi
endef

.PHONY: own-checks own-checks-faults own-scan-sim own-scan-sim-fault own-mbist-sim own-mbist-sim-fault \
	own-reset-sim own-reset-sim-fault own-utilization own-utilization-fault own-skew own-skew-fault \
	own-hold-buffers own-hold-buffers-fault own-scan-chains own-scan-chains-fault own-bench-figures \
	own-bench-figures-fault own-clock-arrivals own-clock-corners own-clock-corners-fault

own-checks: own-scan-sim own-mbist-sim own-reset-sim own-utilization own-skew own-hold-buffers \
	own-scan-chains own-bench-figures

own-checks-faults: own-scan-sim-fault own-mbist-sim-fault own-reset-sim-fault own-utilization-fault \
	own-skew-fault own-hold-buffers-fault own-scan-chains-fault own-bench-figures-fault

# SCAN SHIFT
own-scan-sim:
	$(OWN_ENV) scripts/own_scan_sim.sh $(OWN_NETLIST) $(OWN_SCAN_DESCRIPTION) $(OWN_DIR)/scan

own-scan-sim-fault:
	@mkdir -p $(OWN_DIR)/scan_fault
	tests/own/own_scan_fault.py $(OWN_NETLIST) $(OWN_SCAN_DESCRIPTION) $(OWN_DIR)/scan_fault/netlist.v
	$(call own_expect_failure,$(OWN_ENV) scripts/own_scan_sim.sh $(OWN_DIR)/scan_fault/netlist.v \
	$(OWN_SCAN_DESCRIPTION) $(OWN_DIR)/scan_fault,the scan shift check,chain 3: returns its input after)

# MBIST
own-mbist-sim:
	$(OWN_ENV) scripts/own_mbist_sim.sh $(OWN_NETLIST) $(OWN_DIR)/mbist

own-mbist-sim-fault:
	$(call own_expect_failure,$(OWN_ENV) scripts/own_mbist_sim.sh $(OWN_NETLIST) $(OWN_DIR)/mbist_fault unexpected,\
	the MBIST check,fail bits 00004$(comma) expected 00000)

# FOUR-STATE RESET
own-reset-sim:
	$(OWN_ENV) scripts/own_reset_sim.sh $(OWN_DIR)/reset $(OWN_RESET_DESIGNS)

own-reset-sim-fault:
	$(call own_expect_failure,$(OWN_ENV) scripts/own_reset_sim.sh $(OWN_DIR)/reset_fault rtl-fault,the reset check,FAIL on the unreset ARVALID)

# CORE-DOMAIN SKEW
# Arrivals at the register and macro clock pins of a saved stage, by default
# the final one with the slow corner's parasitics as sign-off extracts them.
OWN_CLOCK_STAGE ?= 6_final
OWN_CLOCK_PARASITICS ?= spef
OWN_CLOCK_SPEF ?= $(PARASITICS)/final_slow.spef
OWN_CLOCK_CORNER ?= slow
own-clock-arrivals:
	@mkdir -p $(dir $(OWN_SKEW_REPORT))
	@test -f $(FLOW_RESULTS)/$(OWN_CLOCK_STAGE).odb || \
	{ echo "SKEW FAIL: no database $(FLOW_RESULTS)/$(OWN_CLOCK_STAGE).odb"; exit 1; }
	$(FLOW) NUM_CORES=$(OWN_THREADS) CORNERS=$(OWN_CLOCK_CORNER) CORNER=$(OWN_CLOCK_CORNER) \
	ODB=$(FLOW_RESULTS)/$(OWN_CLOCK_STAGE).odb STAGE_SDC=$(OWN_CLOCK_STAGE).sdc \
	PARASITICS=$(OWN_CLOCK_PARASITICS) SPEF=$(PROJECT_DIR)/$(OWN_CLOCK_SPEF) OUT=$(PROJECT_DIR)/$(OWN_SKEW_REPORT) \
	RUN_SCRIPT=scripts/own_clock_arrivals.tcl RUN_LOG_NAME_STEM=own_clock_arrivals run

own-skew: own-clock-arrivals
	scripts/own_skew.py $(OWN_SKEW_REPORT)

own-skew-fault: own-clock-arrivals
	tests/own/own_skew_fault.sh $(OWN_SKEW_REPORT) $(OWN_DIR)/skew_fault/arrivals.txt
	$(call own_expect_failure,scripts/own_skew.py $(OWN_DIR)/skew_fault/arrivals.txt,the skew check,SKEW FAIL: core-domain skew)
	$(call own_expect_failure,OWN_PENDING=/dev/null scripts/own_skew.py $(OWN_DIR)/skew_fault/arrivals.txt,\
	the skew check without its pending row,SKEW FAIL: core-domain skew over every sink)

# CLOCK ARRIVALS AT EVERY CORNER
# The final layout in the functional mode, one session a corner, on sign-off's
# parasitics (the nominal extraction at typical, scaled for slow and fast).
OWN_CORNERS := slow typ fast
OWN_CORNER_ARRIVALS = $(OWN_DIR)/clock_arrivals_$(1).txt
OWN_CORNER_RUN = $(FLOW) NUM_CORES=1 ODB=$(FINAL_ODB) MODE_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc \
	PARASITICS=spef RUN_SCRIPT=scripts/own_clock_arrivals.tcl
own-clock-corners:
	@mkdir -p $(OWN_DIR)
	@for corner in $(OWN_CORNERS); do test -f $(PARASITICS)/final_$$corner.spef || \
	{ echo "SKEW FAIL: no parasitics $(PARASITICS)/final_$$corner.spef"; exit 1; }; done
	echo $(OWN_CORNERS) | tr ' ' '\n' | xargs -P 3 -I {} bash -c '$(OWN_CORNER_RUN) CORNERS={} CORNER={} \
	SPEF=$(PROJECT_DIR)/$(PARASITICS)/final_{}.spef OUT=$(PROJECT_DIR)/$(call OWN_CORNER_ARRIVALS,{}) \
	RUN_LOG_NAME_STEM=own_clock_arrivals_{} run > $(OWN_DIR)/own_clock_arrivals_{}.log 2>&1 || \
	{ cat $(OWN_DIR)/own_clock_arrivals_{}.log; exit 1; }'
	scripts/own_skew.py $(foreach corner,$(OWN_CORNERS),$(call OWN_CORNER_ARRIVALS,$(corner))) | \
	tee $(OWN_DIR)/clock_corners.txt

# A session with a second corner loaded is refused.
own-clock-corners-fault:
	@mkdir -p $(OWN_DIR)/corners_fault
	$(OWN_CORNER_RUN) CORNERS="slow typ" CORNER=typ SPEF=$(PROJECT_DIR)/$(PARASITICS)/final_typ.spef \
	OUT=$(PROJECT_DIR)/$(OWN_DIR)/corners_fault/clock_arrivals_typ.txt RUN_LOG_NAME_STEM=own_clock_arrivals_fault run \
	> $(OWN_DIR)/corners_fault/own_clock_arrivals.log 2>&1 || { cat $(OWN_DIR)/corners_fault/own_clock_arrivals.log; exit 1; }
	$(call own_expect_failure,scripts/own_skew.py $(OWN_DIR)/corners_fault/clock_arrivals_typ.txt,\
	the corner arrival check,typ corner was timed with the scenes slow typ loaded)

# STARTING UTILIZATION
OWN_LEFS = $(OWN_LEF) $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
own-utilization:
	scripts/own_utilization.py $(OWN_FLOORPLAN_DEF) $(OWN_LEFS)

own-utilization-fault:
	tests/own/own_utilization_fault.sh $(OWN_FLOORPLAN_DEF) $(OWN_DIR)/utilization_fault/floorplan.def
	$(call own_expect_failure,scripts/own_utilization.py $(OWN_DIR)/utilization_fault/floorplan.def $(OWN_LEFS),\
	the utilization check,UTILIZATION FAIL: starting utilization)

# HOLD BUFFERS
own-hold-buffers:
	scripts/own_hold_buffers.py $(OWN_ROUTED_DEF) $(OWN_LEFS)

own-hold-buffers-fault:
	tests/own/own_hold_fault.sh $(OWN_ROUTED_DEF) $(OWN_DIR)/hold_fault/layout.def
	$(call own_expect_failure,scripts/own_hold_buffers.py $(OWN_DIR)/hold_fault/layout.def $(OWN_LEFS),\
	the hold-buffer check,HOLD BUFFERS FAIL)

# SCAN CHAINS AND STITCHING
own-scan-chains:
	scripts/own_scan_chains.py $(OWN_ROUTED_DEF) $(OWN_SCAN_DESCRIPTION) $(OWN_LEFS)

own-scan-chains-fault:
	@mkdir -p $(OWN_DIR)/scan_chains_fault
	tests/own/own_scan_chains_fault.py $(OWN_ROUTED_DEF) $(OWN_SCAN_DESCRIPTION) $(OWN_DIR)/scan_chains_fault/layout.def
	$(call own_expect_failure,scripts/own_scan_chains.py $(OWN_DIR)/scan_chains_fault/layout.def \
	$(OWN_SCAN_DESCRIPTION) $(OWN_LEFS),the scan chain check,chain lengths differ by 2 flops)

# BENCH FIGURES
own-bench-figures:
	$(OWN_ENV) scripts/own_bench_run.sh $(OWN_DIR)/bench
	scripts/own_bench_figures.py $(OWN_BENCH_LOGS) $(OWN_DIR)/bench rtl/svc_pkg.sv

own-bench-figures-fault:
	$(OWN_ENV) scripts/own_bench_run.sh $(OWN_DIR)/bench
	tests/own/own_bench_fault.sh $(OWN_DIR)/bench $(OWN_DIR)/bench_fault
	$(call own_expect_failure,scripts/own_bench_figures.py $(OWN_BENCH_LOGS) $(OWN_DIR)/bench_fault rtl/svc_pkg.sv,\
	the bench figure check,fill to pixel FAIL: at most 15 cycles)
