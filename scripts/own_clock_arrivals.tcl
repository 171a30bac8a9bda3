# Clock arrival at every register clock pin and every macro clock pin at one
# corner. Environment: ODB, CORNER (the scene to time, one of CORNERS),
# PARASITICS (placement, global_routing or spef, with that corner's file in
# SPEF), OUT, and either STAGE_SDC (the stage's own constraints) or MODE_SDC.
source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND CONSTRAINTS
# The stage's SDC names the slow library in its driving cells, so a session
# at another corner reads the mode's constraints, as routed timing does.
if {[info exists ::env(MODE_SDC)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ODB)
  cd $::env(PROJECT_DIR)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
} else {
  load_design [file tail $::env(ODB)] $::env(STAGE_SDC)
}
set_propagated_clock [all_clocks]
set timed_corner $::env(CORNER)

# PARASITICS
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef { read_spef -corner $timed_corner $::env(SPEF) }
}

proc arrival {clock pin} {
  with_output_to_variable text {report_arrival -scene $::timed_corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  format %.4f [expr {($early + $late) / 2.0}]
}

# REPORT
set scenes {}
foreach scene [get_scenes] {
  lappend scenes [get_property $scene name]
}
set libraries {}
foreach library [get_libs *] {
  lappend libraries [get_name $library]
}
set out [open $::env(OUT) w]
puts $out "# clock kind cell pin arrival (ns, mean of early and late) at the $timed_corner corner of $::env(ODB)"
puts $out "# scenes: $scenes"
puts $out "# libraries: $libraries"
puts $out "# parasitics: $::env(PARASITICS) [expr {$::env(PARASITICS) eq {spef} ? $::env(SPEF) : {}}]"
foreach clock {clk pclk tck} {
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match RM_* $cell]} continue
    puts $out "$clock register $cell [get_full_name $pin] [arrival $clock $pin]"
  }
}
foreach pin [get_pins {*/A_CLK */A_BIST_CLK}] {
  set cell [get_property [get_property $pin instance] ref_name]
  puts $out "clk macro $cell [get_full_name $pin] [arrival clk $pin]"
}
close $out
