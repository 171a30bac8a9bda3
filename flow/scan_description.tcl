read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chains $::env(SCAN_CHAINS)

proc is_buffer {master} {
  regexp {^sg13g2_(buf|dlygate)} $master
}

# Root port of a clock net, with the number of inversions on the way
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || [$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[string match sg13g2_inv* $master]} {
      lassign [clock_root [[$inst findITerm A] getNet]] port inversions
      set root [list $port [expr {$inversions + 1}]]
    }
  }
  if {$root eq ""} {
    error "clock net [$net getName] reaches no clock port"
  }
  set clock_roots($net) $root
  return $root
}

proc domain {inst pin} {
  lassign [clock_root [[$inst findITerm $pin] getNet]] port inversions
  expr {$inversions % 2 ? "$port inverted" : $port}
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The next element of a chain: the scan input that a net reaches through
# buffers and inverter pairs. Exactly one must be found.
proc next_element {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inversions $iterm]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list lockup $inst $inversions $iterm]
      } elseif {[is_buffer $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[string match sg13g2_inv* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan inputs"
  }
  if {[lindex $found 0 2] % 2} {
    error "net [$net getName] reaches its scan input inverted"
  }
  return [lindex $found 0]
}

# Clock domains along a chain, with the lockup latch between two of them
proc stretches {elements} {
  set parts {}
  set first ""
  foreach element $elements {
    lassign $element kind index clock name
    if {$kind eq "lockup"} {
      lappend parts "$clock flops $first to $last" "lockup $name"
      set first ""
      continue
    }
    if {$first eq ""} {
      set first $index
    }
    set last $index
    set domain $clock
  }
  lappend parts "$domain flops $first to $last"
  join $parts ", "
}

# TRACE
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lines {}
set lengths {}
set stitched 0.0
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set flops 0
  set lockups 0
  set last_flop ""
  set from ""
  while 1 {
    lassign [next_element $net] kind element inversions iterm
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $element"
      }
      break
    }
    if {$from ne ""} {
      lassign $from x0 y0
      lassign [pin_place $iterm] x1 y1
      set stitched [expr {$stitched + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    if {$kind eq "flop"} {
      incr flops
      set clock [domain $element CLK]
      if {$last_flop ne "" && $clock ne $last_domain && [lindex $elements end 0] ne "lockup"} {
        error "chain $chain passes from $last_domain to $clock at [$element getName] without a lockup latch"
      }
      lappend elements [list flop $flops $clock [$element getName]]
      set last_flop $element
      set last_domain $clock
      set from [pin_place [$element findITerm Q]]
    } else {
      incr lockups
      if {$last_flop eq "" || [domain $element GATE_N] ne $last_domain} {
        error "lockup latch [$element getName] is not clocked by the flop before it"
      }
      lappend elements [list lockup $lockups [domain $element GATE_N] [$element getName]]
      set from [pin_place [$element findITerm Q]]
    }
    set net [[$element findITerm Q] getNet]
    if {[incr seen] > 2 * $scan_flops} {
      error "chain $chain loops"
    }
  }
  if {[string match *first_stage* [$last_flop getName]]} {
    error "chain $chain ends on the synchroniser stage [$last_flop getName]"
  }
  lappend lengths $flops
  lappend lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops lockups $lockups"
  lappend lines "#   stretches: [stretches $elements]"
  foreach element $elements {
    lassign $element kind index clock name
    lappend lines [format "  %-6s %5d  %-5s %s" $kind $index $clock $name]
  }
}

# TARGETS
# A chain that breaks the scan targets stops the script, so a stale or broken
# database never yields a description.
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set chained [tcl::mathop::+ {*}$lengths]
if {$longest - $shortest > 1} {
  error "chain lengths differ by [expr {$longest - $shortest}] flops ($shortest to $longest)"
}
if {$chained != $scan_flops} {
  error "the chains hold $chained of the $scan_flops scan flops"
}

set routed 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set routed [expr {$routed + [$wire getLength] / $dbu}]
  }
}

set out [open $::env(OUT) w]
puts $out "# Scan chains of [$block getName], traced from the layout database by flow/scan_description.tcl."
puts $out [format "# %d chains, %d to %d flops, %d scan flops." $chains $shortest $longest $chained]
puts $out "#"
puts $out "# SHIFT PROCEDURE"
puts $out "# 1. Drive clk, pclk and tck from one tester clock of 25 MHz (40 ns). Inputs change at its"
puts $out "#    falling edge; outputs are strobed before the next rising edge."
puts $out "# 2. With trst_n high, hold tms high for five tck cycles (Test-Logic-Reset), then low (Run-Test/Idle)."
puts $out "# 3. Load the TAP instruction SCAN_MODE, 0010, least significant bit first. Test mode is 1 from"
puts $out "#    Update-IR on, for as long as SCAN_MODE is the current instruction. The reset synchronisers are"
puts $out "#    then bypassed: hold rst_n and presetn high, and trst_n high, since a TAP reset ends test mode."
puts $out "#    Keep tms low from here on, so that the TAP stays in Run-Test/Idle while tck shifts the chains."
puts $out "# 4. Shift with scan_en high. Each rising edge moves every chain by one element, and scan_out\[n\]"
puts $out "#    shows the bit that entered scan_in\[n\] as many edges earlier as chain n has flops. A load takes"
if {$shortest < $longest} {
  puts $out [format "#    %d edges; the chains of %d flops take one leading padding bit." $longest $shortest]
} else {
  puts $out [format "#    %d edges." $longest]
}
puts $out "# 5. Capture with scan_en low and one pulse of the tester clock, then unload with scan_en high while"
puts $out "#    the next pattern is loaded."
puts $out "# 6. Loading another instruction, or trst_n low, ends test mode."
puts $out "#"
puts $out "# A chain lists its flops in shift order, from scan_in to scan_out, with the clock pin that clocks"
puts $out "# each flop (\"inverted\" for its falling edge). A lockup latch is transparent while the clock of"
puts $out "# the flop before it is low, and it holds the bit for the half cycle in which the next domain's"
puts $out "# clock may arrive late. The stretches line gives the domains of the chain in order."
puts $out [join $lines \n]
close $out

puts [format "scan chains: %d, lengths %d to %d flops, %d scan flops" $chains $shortest $longest $chained]
if {$routed > 0} {
  puts [format "stitching: %.0f um between chain neighbours, %.2f%% of %.0f um routed" \
    $stitched [expr {100.0 * $stitched / $routed}] $routed]
} else {
  puts [format "stitching: %.0f um between chain neighbours; the database holds no routed wires" $stitched]
}
