source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1

# CONSTRAINTS
# The arcs of the view start at the block's pins, where the SoC's own drivers
# take over. A driving cell would add its delay to every arc, and it hides
# set_input_transition, so the driving cells of the port constraints are
# skipped while the functional constraints are read.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/svc_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
set_input_transition 0.0 [all_inputs]
set_propagated_clock [all_clocks]

# PARASITICS
# This corner's SPEF, extracted and scaled as sign-off takes it.
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(OUT)
