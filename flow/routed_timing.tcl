# Setup and hold of the final layout in one mode at one corner, in a session
# that has only that corner's libraries, on the parasitics of
# flow/extract.tcl. Environment: ODB, CORNERS (one corner), MODE_SDC, SPEF,
# OUT (summary; the worst paths go beside it).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set base [file rootname $::env(OUT)]
report_worst_slack -max -digits 4 > $::env(OUT)
report_worst_slack -min -digits 4 >> $::env(OUT)
report_tns -max -digits 4 >> $::env(OUT)
report_tns -min -digits 4 >> $::env(OUT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $base.setup_ends
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $base.hold_ends
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 4 > $base.setup_paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 4 > $base.hold_paths
