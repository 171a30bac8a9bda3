# Timing view of the final layout at one corner, in a session that has only
# that corner's libraries, so that no other corner's delays leak into it.
# Environment: ODB, CORNERS (one corner), OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/svc_func.sdc

# The view's arcs start at the pins, so the inputs' driving cells, which name
# the slow library, give way to ideal edges. The integrator's own drivers
# then count once.
set_input_transition 0.0 [all_inputs]

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(OUT)
