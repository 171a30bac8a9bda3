# Timing repair of the routed design on the parasitics that sign-off times
# with, one file for each corner (flow/extract.tcl). The router's own
# extraction is nominal at both corners, which read the worst setup path of
# R10 0.43 ns better than sign-off did. Environment: ECO_INPUT (a saved stage),
# ECO_SPEF (path and stem of the corner files), ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef

puts "before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Fillers come out so that new and resized cells find room.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
# Both corners in one session read fast-corner hold 20 to 35 ps worse than
# sign-off's session of one corner (R10), so only ends that miss the margin
# are padded.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
detailed_placement
check_placement

# ROUTING
# Only the nets that the repair changed are routed again.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
