source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen once the tree is timed with the final parasitics, so each
# corner's SPEF is read before the constraints.
foreach {corner spef} $::env(SPEFS) {
  read_spef -corner $corner $spef
}

read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT)
