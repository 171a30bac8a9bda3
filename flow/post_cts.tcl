# The constraints are read again first: port budgets count from the
# registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# MACRO CLOCK BRANCH
# The macros' clock pins get a branch of their own from the clock pin, built
# by the tree builder on its own net, so that it is balanced over the twenty
# macros and shorter than the register tree.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] macro_clock_root]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 20 * [$block getDbUnitsPerMicron]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$root findITerm X] connect $macro_net
foreach iterm $::macro_clock_pins {
  $iterm connect $macro_net
}
clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size 8 -max_skew 0.1
detailed_placement
estimate_parasitics -placement

# MACRO LEAD
# The macros are clocked MACRO_CLOCK_LEAD ahead of the registers' mean
# arrival at the slow corner, within 50 ps. Whichever branch comes too early
# gets a buffer at its root, of the size that comes nearest.
proc macro_arrival {} {
  set times {}
  foreach pin [get_pins {*/A_CLK */A_BIST_CLK}] {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A buffer between a branch's feeding net and its root delays the branch.
proc insert_delay {feed loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [[[lindex $loads 0] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $buffer
}

proc remove_delay {buffer feed loads} {
  set net [[$buffer findITerm X] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $feed
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc lead {} {
  estimate_parasitics -placement
  expr {[mean_clock_arrival clk slow] - [macro_arrival]}
}

set wanted $::env(MACRO_CLOCK_LEAD)
set feed(registers) $clock_net
set feed(macros) $clock_net
set loads(macros) [list [$root findITerm A]]
set loads(registers) {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $root} {
    lappend loads(registers) $iterm
  }
}
set lead [lead]
for {set step 0} {$step < 4 && abs($lead - $wanted) > 0.05} {incr step} {
  set side [expr {$lead < $wanted ? "registers" : "macros"}]
  set best ""
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    set buffer [insert_delay $feed($side) $loads($side) $master ${side}_clock_delay_$step]
    set trial [lead]
    puts [format "delaying the %s by %s: lead %.3f ns" $side $master $trial]
    if {$best eq "" || abs($trial - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $master $trial]
    }
    remove_delay $buffer $feed($side) $loads($side)
  }
  if {abs([lindex $best 1] - $wanted) >= abs($lead - $wanted)} break
  set buffer [insert_delay $feed($side) $loads($side) [lindex $best 0] ${side}_clock_delay_$step]
  set loads($side) [list [$buffer findITerm A]]
  set lead [lindex $best 1]
}

# OTHER DOMAINS
# In shift and capture the tester drives all three clock pins from one
# waveform, so the paths from pclk and tck registers into the core registers
# must hold against the difference of their latencies. The pclk and tck trees
# are shorter than the core's (1.21 and 1.00 ns against 1.54 ns, R13), and
# the hold repair of the tree stage doubled to 4,611 buffers when the lead put
# a further delay before the core trees. Each of them therefore gets delays
# at its root until its registers' mean arrival is within 50 ps of the core
# registers'.
proc domain_gap {clock} {
  estimate_parasitics -placement
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival $clock slow]}
}

foreach clock {pclk tck} {
  set net [[$block findBTerm $clock] getNet]
  set domain_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend domain_loads $iterm
    }
  }
  set gap [domain_gap $clock]
  for {set step 0} {$step < 8 && $gap > 0.05} {incr step} {
    set best ""
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      set buffer [insert_delay $net $domain_loads $master ${clock}_clock_delay_$step]
      set trial [domain_gap $clock]
      if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
        set best [list $master $trial]
      }
      remove_delay $buffer $net $domain_loads
    }
    if {abs([lindex $best 1]) >= abs($gap)} break
    set buffer [insert_delay $net $domain_loads [lindex $best 0] ${clock}_clock_delay_$step]
    set domain_loads [list [$buffer findITerm A]]
    set gap [lindex $best 1]
  }
  puts [format "%s registers %.3f ns before the core registers at the slow corner" $clock $gap]
}

detailed_placement
set lead [lead]
puts [format "macro clock lead %.3f ns at the slow corner" $lead]
if {abs($lead - $wanted) > 0.05} {
  error [format "macro clock lead %.3f ns, wanted %.3f ns" $lead $wanted]
}

# REPAIR
# The trees stay as built, so that repair keeps the lead and the skew.
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend tree [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $tree]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts [format "after repair: registers' mean clock arrival %.3f ns (pclk %.3f, tck %.3f), macros %.3f ns" \
  [mean_clock_arrival clk slow] [mean_clock_arrival pclk slow] [mean_clock_arrival tck slow] [macro_arrival]]
