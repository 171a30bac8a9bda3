# HAND-OFF VIEWS
# For the layout of the build folder: GDS, abstract, netlist, parasitics and a timing view for each corner (each in
# a session of its own), the constraints of each mode, the pin order, the scan
# chains and the TAP instructions, all from the final database.
HANDOFF := $(BUILD)/handoff
CORNERS_OUT := slow typ fast
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C

# Parasitics as sign-off extracts them (flow/extract.tcl)
SPEF_OF = $(PARASITICS)/final_$(1).spef

.PHONY: views handoff-checks handoff-checks-faults check-handoff-lef check-handoff-lef-fault \
	check-handoff-liberty check-handoff-liberty-fault check-handoff-sdc check-handoff-sdc-fault \
	check-handoff-pin-order check-handoff-pin-order-fault check-handoff-spef check-handoff-spef-fault \
	check-tap-table check-tap-table-fault

views: $(BUILD)/final.gds $(PARASITICS)/final_slow.spef
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(call SPEF_OF,slow) $(HANDOFF)/$(TOP)_slow.spef
	cp $(call SPEF_OF,fast) $(HANDOFF)/$(TOP)_fast.spef
	$(FLOW) ODB=$(FINAL_ODB) OUT=$(PROJECT_DIR)/$(HANDOFF)/$(TOP).lef \
	RUN_SCRIPT=flow/write_lef.tcl RUN_LOG_NAME_STEM=handoff_lef run
	$(foreach corner,$(CORNERS_OUT),$(FLOW) CORNERS=$(corner) ODB=$(FINAL_ODB) SPEF=$(PROJECT_DIR)/$(call SPEF_OF,$(corner)) \
	OUT=$(PROJECT_DIR)/$(HANDOFF)/$(TOP)_$(corner).lib RUN_SCRIPT=flow/write_liberty.tcl \
	RUN_LOG_NAME_STEM=handoff_lib_$(corner) run;)
	$(foreach mode,$(MODES),$(FLOW) ODB=$(FINAL_ODB) MODE_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_$(mode).sdc \
	SPEFS="$(foreach corner,slow fast,$(corner) $(PROJECT_DIR)/$(call SPEF_OF,$(corner)))" \
	OUT=$(PROJECT_DIR)/$(HANDOFF)/$(TOP)_$(mode).sdc RUN_SCRIPT=flow/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(mode) run;)
	$(FLOW) ODB=$(FINAL_ODB) OUT=$(PROJECT_DIR)/$(HANDOFF)/$(TOP)_pins.txt \
	RUN_SCRIPT=flow/pin_order.tcl RUN_LOG_NAME_STEM=handoff_pins run
	$(FLOW) ODB=$(FINAL_ODB) OUT=$(PROJECT_DIR)/$(HANDOFF)/$(TOP).scan \
	RUN_SCRIPT=flow/scan_description.tcl RUN_LOG_NAME_STEM=handoff_scan run
	scripts/tap_table.py write rtl/jtag_tap.sv rtl/$(TOP).sv $(HANDOFF)/$(TOP)_tap.rst

# CHECKS OF THE VIEWS
# Each view is checked as the SoC will use it, against the layout and against
# sign-off's own timing of this layout, which HANDOFF_SIGNOFF names (a run
# with at least the slack checks). Each check has a -fault twin that feeds it
# a bad input and passes only when the check fails on that fault.
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_TIMER ?= sta
HANDOFF_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib
HANDOFF_SLOW_LIBS = $(call HANDOFF_CELL_LIB,slow) \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# A view's port checks may differ from sign-off's by this much, in ns. The
# views and sign-off agree to 36 ps at worst (R10); the rest is left for the
# drivers, which the SoC's timer computes on the view's pin load.
LIBERTY_TOLERANCE := 0.05

handoff-checks: check-handoff-lef check-handoff-liberty check-handoff-sdc check-handoff-pin-order \
	check-handoff-spef check-tap-table

handoff-checks-faults: check-handoff-lef-fault check-handoff-liberty-fault check-handoff-sdc-fault \
	check-handoff-pin-order-fault check-handoff-spef-fault check-tap-table-fault

# ABSTRACT
# Outline and signal pins against the DEF and the GDS, the supply taps against
# the DEF's straps and sign-off's sources, the obstructions, and the macros'
# layout in the GDS. The reader needs the Python that has the klayout module.
check-handoff-lef:
	@test -n "$(PYTHON_EXE)" || { echo "LEF FAIL: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	$(PYTHON_EXE) scripts/check_lef.py $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds $(BUILD)/final.def \
	signoff/$(DESIGN)_power.toml

check-handoff-lef-fault:
	@mkdir -p $(HANDOFF_CHECKS)
	tests/cases/lef_bad.sh $(HANDOFF)/$(TOP).lef $(HANDOFF_CHECKS)/bad.lef
	$(call own_expect_failure,$(PYTHON_EXE) scripts/check_lef.py $(HANDOFF_CHECKS)/bad.lef $(HANDOFF)/$(TOP).gds \
	$(BUILD)/final.def signoff/$(DESIGN)_power.toml,the abstract check,pin apb_psel: LEF)

# TIMING VIEWS
# Each corner's view as the one cell of a wrapper, with sign-off's drivers,
# loads, budgets and derates, against sign-off's port slacks at that corner.
check-handoff-liberty:
	$(foreach corner,$(CORNERS_OUT),TIMER=$(HANDOFF_TIMER) scripts/check_liberty.py $(HANDOFF)/$(TOP)_$(corner).lib \
	$(call HANDOFF_CELL_LIB,$(corner)) $(HANDOFF)/$(TOP).v $(HANDOFF_SIGNOFF)/timing/func/$(CORNER_$(corner)) \
	constraints/svc_derates.sdc $(LIBERTY_TOLERANCE) $(HANDOFF_CHECKS)/liberty_$(corner);)

check-handoff-liberty-fault:
	@mkdir -p $(HANDOFF_CHECKS)
	tests/cases/liberty_bad.sh $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF_CHECKS)/bad_slow.lib
	$(call own_expect_failure,TIMER=$(HANDOFF_TIMER) scripts/check_liberty.py $(HANDOFF_CHECKS)/bad_slow.lib \
	$(call HANDOFF_CELL_LIB,slow) $(HANDOFF)/$(TOP).v $(HANDOFF_SIGNOFF)/timing/func/$(CORNER_slow) \
	constraints/svc_derates.sdc $(LIBERTY_TOLERANCE) $(HANDOFF_CHECKS)/liberty_fault,the timing view check,axi_wr_awvalid setup)

# CONSTRAINTS
check-handoff-sdc:
	$(foreach mode,$(MODES),TIMER=$(HANDOFF_TIMER) scripts/check_sdc.sh $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(mode).sdc \
	$(HANDOFF_CHECKS)/sdc $(HANDOFF_SLOW_LIBS);)

check-handoff-sdc-fault:
	@mkdir -p $(HANDOFF_CHECKS)/sdc_fault
	tests/cases/sdc_bad.sh $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF_CHECKS)/sdc_fault/$(TOP)_func.sdc
	$(call own_expect_failure,TIMER=$(HANDOFF_TIMER) scripts/check_sdc.sh $(HANDOFF)/$(TOP).v \
	$(HANDOFF_CHECKS)/sdc_fault/$(TOP)_func.sdc $(HANDOFF_CHECKS)/sdc_fault $(HANDOFF_SLOW_LIBS),the constraints check,not found)

# PIN ORDER
check-handoff-pin-order:
	scripts/check_pin_order.py $(HANDOFF)/$(TOP)_pins.txt $(HANDOFF)/$(TOP).lef

check-handoff-pin-order-fault:
	@mkdir -p $(HANDOFF_CHECKS)
	tests/cases/pin_order_bad.sh $(HANDOFF)/$(TOP)_pins.txt $(HANDOFF_CHECKS)/bad_pins.txt
	$(call own_expect_failure,scripts/check_pin_order.py $(HANDOFF_CHECKS)/bad_pins.txt $(HANDOFF)/$(TOP).lef,\
	the pin order check,west edge)

# PARASITICS
# Each corner's SPEF must be the one that sign-off timed.
check-handoff-spef:
	$(foreach corner,slow fast,scripts/check_spef.sh $(HANDOFF)/$(TOP)_$(corner).spef \
	$(HANDOFF_SIGNOFF)/parasitics/$(CORNER_$(corner)).spef;)

check-handoff-spef-fault:
	$(call own_expect_failure,scripts/check_spef.sh $(HANDOFF)/$(TOP)_fast.spef \
	$(HANDOFF_SIGNOFF)/parasitics/$(CORNER_slow).spef,the parasitics check,differs from)

# TAP INSTRUCTIONS
# The specification's table against the one written from the RTL.
check-tap-table:
	scripts/tap_table.py check rtl/jtag_tap.sv rtl/$(TOP).sv doc/specification.rst

check-tap-table-fault:
	$(call own_expect_failure,scripts/tap_table.py check rtl/jtag_tap.sv rtl/$(TOP).sv tests/cases/tap_spec_bad.rst,\
	the TAP table check,MBIST_STATUS: the RTL gives 0100)
