# DESIGN
export DESIGN_NAME = svc_top
export DESIGN_NICKNAME = svc
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/svc_flow.sdc
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/stage_setup.tcl

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(PLATFORM_DIR)/lib
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The core is sized from the synthesized netlist (die.mk), for 62% utilization
# once the scan flops are in.
export DIE_AREA
export CORE_AREA
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_grid.tcl
export REMOVE_ABC_BUFFERS = 1

# Flops without a reset in the RTL get a tie cell on their reset pin. Placement
# shares tie cells between neighbours, so the floorplan keeps the netlist's
# ties rather than one for every load, and its utilization is the netlist's.
export SKIP_REPAIR_TIE_FANOUT = 1

# The pins are placed by our own script (FOOTPRINT_TCL), which is no pad ring.
export LOAD_ADDITIONAL_FILES = 0

# Window columns and their channels, in um. With the second fill-buffer
# output, channels of 100 um overflowed global route by 928 tracks at their
# mouths (R7); 130 um left 23 (R8).
export WINDOW_CHANNEL = 130
export WINDOW_PAIR_GAP = 8
export WINDOW_CENTRE_GAP = 900
export MESH_CHANNEL = 60
export MACRO_HALO = 4
# Size in um of the global router's gcells (15 Metal2 pitches, from the
# die's origin, as its congestion reports show); the window macros' pin
# edges are placed on this grid (flow/macros.tcl).
export GRT_GCELL = 7.2
# Heights in um of the band above each engine's window macros and of the top
# of each window channel, which are kept free of cells (flow/macros.tcl)
export MOUTH_BAND = 80
export CHANNEL_MOUTH = 40

# PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN CHAINS
# Stitched after global placement for legalisation and repair to see, and
# ordered again on the legal places.
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_reorder.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl

# CLOCK TREE AND REPAIR
# Liberty's fanout limit of 8 binds the tree's leaves. The skew bound keeps
# the tree builder from spending skew on data paths. A distance between
# buffers of 100 um made the core tree 46 levels deep, with 3.4 ns of latency.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export MACRO_CLOCK_LEAD = 0.8
export HOLD_SLACK_MARGIN = 0.1
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that
# the flow estimates with, so repair keeps slew and load 15% inside the
# limits. Without it, reset nets behind shared tie cells and a few long nets
# ended 5% over the slew limit and 8% over the load limit at sign-off (R5).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)

# ECO
# Sign-off extracts the slow corner at maximum and the fast corner at minimum
# RC, with the capacitance of the kit's nominal rules scaled by these
# factors; the ECO times on the same files.
export EXTRACTION_SLOW_SCALE = 1.12
export EXTRACTION_FAST_SCALE = 0.88
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# OUTLINE
# Written from the synthesized netlist by flow/die.tcl.
ifneq ($(DIE_MK),/dev/null)
include $(DIE_MK)
endif
