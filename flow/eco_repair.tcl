# Repair of limits and timing after the functional ECO, on the parasitics
# that sign-off extracts, with the timing margins of the release's own ECO.
# Every cell of the release is locked and untouchable, so that repair may add
# and size only new cells and buffer nets, and no old cell moves. Environment: ECO_INPUT, ECO_SPEF,
# ECO_OUTPUT, CORNERS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set block [ord::get_db_block]

puts "before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# HELD CELLS
# Fillers come out first, so that new cells find room. The ECO's own cells
# carry its prefix; all others belong to the release.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
set_dont_touch [get_cells -quiet [lmap inst $held {$inst getName}]]
foreach inst $held {
  $inst setPlacementStatus LOCKED
}

# Cells (master, place) and connections before repair, to find what repair
# changes.
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [concat [$net getITerms] [$net getBTerms]]
}

# REPAIR
global_route -start_incremental
# The cones' edge nets gain loads. The release's own repair left the blend
# flag's register at the library's fanout limit of 8, and the ECO's new load
# made it 9 (E1), so limits are repaired first, without margins, since the
# release's nets meet them with margin already.
if {"slow" in $::env(CORNERS)} {
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
if {"fast" in $::env(CORNERS)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# The nets that repair made or whose pins it changed are routed, with every
# other net's wiring held (flow/eco_route_held.tcl).
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] ||
      $master_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
# A cell that was resized or moved needs its nets routed again.
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set moved_net([$net getName]) 1
    }
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || [info exists moved_net($name)] ||
      $pins_before($name) ne [concat [$net getITerms] [$net getBTerms]]} {
    lappend changed_nets $net
  }
}
puts "repair changed [llength $changed_cells] cells and [llength $changed_nets] nets"
source $::env(PROJECT_DIR)/flow/eco_route_held.tcl
eco_route_held $changed_nets $changed_cells $::env(ECO_OUTPUT)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
