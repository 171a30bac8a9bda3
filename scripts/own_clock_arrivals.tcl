# Clock arrival at every register clock pin and every macro clock pin at the
# slow corner. Environment: ODB, STAGE_SDC, PARASITICS (placement,
# global_routing or spef, with the slow corner's file in SPEF) and OUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef { read_spef -corner slow $::env(SPEF) }
}

proc arrival {clock pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  format %.4f [expr {($early + $late) / 2.0}]
}

set out [open $::env(OUT) w]
puts $out "# clock kind cell pin arrival (ns, mean of early and late, slow corner) of $::env(ODB)"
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
