# Design-rule check of a routed database by the router's own checker
read_db $::env(ODB)
drt::check_drc -output_file $::env(OUT)
