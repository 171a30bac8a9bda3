# SETTINGS
# Every tool runs at this fixed thread count, so that runs repeat exactly.
THREADS ?= 6

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# Reference of the RTL for the equivalence check, from the same reader.
REFERENCE = gatesyn ref --names verilog --threads $(THREADS)

# PLACE AND ROUTE
# The flow's Makefile runs every step in the router; synthesis is ours and
# the flow only copies its netlist in.
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init


# EQUIVALENCE
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck.yml
REFERENCE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# PICTURES
# The router draws none, so OpenROAD's viewer draws from DEF.
LAYOUT_VIEWER = openroad
