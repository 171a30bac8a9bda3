# Timing repair of the routed design on the parasitics that sign-off times
# with, one file for each corner (flow/extract.tcl). The router's own
# extraction is nominal at both corners, which read the worst setup path of
# R10 0.43 ns better than sign-off did. Environment: ECO_INPUT (a saved stage),
# ECO_SPEF (path and stem of the corner files), ECO_OUTPUT, CORNERS.
source $::env(SCRIPTS_DIR)/load.tcl

# The saved constraints name the slow library for the ports' driving cells.
# A session of the fast corner alone takes the same cells from its own.
if {"slow" ni $::env(CORNERS)} {
  rename set_driving_cell set_driving_cell_as_saved
  proc set_driving_cell {args} {
    set at [lsearch -exact $args -library]
    if {$at >= 0} {
      set args [lreplace $args $at [expr {$at + 1}]]
    }
    set_driving_cell_as_saved {*}$args
  }
}
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

puts "before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Fillers come out so that new and resized cells find room. A round with the
# slow corner loaded repairs limits and setup, one with the fast corner hold.
# With both corners in one session the router read the hold of paths from
# the scan input pins up to 40 ps better than a session of the fast corner
# alone (R11), so a round of the fast corner alone repairs hold last. Nets
# that a round changes are timed on estimates until they are routed, and a
# reset path repaired to +0.053 ns came back at -0.040 ns once routed (R16),
# so a round of the slow corner alone repairs setup again before that. The
# hold round's routing left 3 capacitance and 2 slew misses at the slow
# corner on nets that the round before had repaired (R30), so two last
# rounds repair the limits alone (ECO_LIMITS_ONLY). A buffer that the first
# of them adds in a window channel can be routed round a macro (652 fF for
# 280 um in a development build), which the second then repairs on its routed wire.
remove_fillers
global_route -start_incremental
if {"slow" in $::env(CORNERS)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # MACRO INPUT SLEW
  # Repair left a sg13g2_nor4_2, the largest of its kind, driving a macro's
  # A_MEN at 0.69 ns against the pin's 0.595 ns at sign-off (R17), where this
  # session read 0.48 ns. A macro input over three quarters of the macros'
  # limit in the slow Liberty gets a buffer of its own.
  set macro_slew_limit 0.5952
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew < 0.75 * $macro_slew_limit} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name macro_input_buffer -net_name macro_input
      puts [format "buffered the macro input %s at %.3f ns" [get_full_name $pin] $slew]
    }
  }

  if {![info exists ::env(ECO_LIMITS_ONLY)]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  }
}
if {"fast" in $::env(CORNERS) && ![info exists ::env(ECO_LIMITS_ONLY)]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
}
detailed_placement
check_placement

# ROUTING
# Only the nets that the repair changed are routed again.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
