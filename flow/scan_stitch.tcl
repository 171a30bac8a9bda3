# SCAN CHAINS
# Stitched after global placement, so that legalisation and the repairs see
# the scan nets, and stitched again on the legal places by
# flow/scan_reorder.tcl. The order comes from flow/scan_order.py. Chains that
# are already in the database are taken out first.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set folder $::env(RESULTS_DIR)

# Root port of a clock net, through clock gates and buffers
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || [$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[string match sg13g2_buf* $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      error "clock net [$net getName] is driven by $master, which the stitching does not follow"
    }
  }
  set ::clock_roots($net) $root
  return $root
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list $x $y
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc manhattan {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# The next input of a chain behind a net, through the buffers that repair
# put on it: a scan input, a lockup latch or a scan_out buffer.
proc next_input {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
          || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
        lappend found $iterm
      } elseif {[is_buffer $inst] && ![string match scan_*_buffer_* [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] chain inputs"
  }
  return [lindex $found 0]
}

# OLD CHAINS
# Each chain in the database is traced for the report, then taken out:
# its lockup latches and port buffers, and the buffers that drive nothing
# once the scan inputs are free.
set old_total 0
set loose_nets {}
set doomed {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set inst [$block findInst "scan_in_buffer_$chain"]
  if {$inst eq "NULL"} continue
  set wire 0
  set from [$inst findITerm X]
  while 1 {
    set input [next_input [$from getNet]]
    incr wire [manhattan [pin_point $from] [pin_point $input]]
    lappend loose_nets [$input getNet]
    set inst [$input getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    set from [$inst findITerm Q]
  }
  set old_length($chain) $wire
  incr old_total $wire
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCD] disconnect
  } elseif {[regexp {^scan_(lockup|in_buffer|out_buffer)_} [$inst getName]]} {
    lappend doomed $inst
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  [$block findBTerm "scan_out\[$chain\]"] disconnect
}
foreach inst $doomed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend loose_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# A net left with no load loses the buffer that drives it, and so on back
# along the chain. A flop's own output net stays.
while {[llength $loose_nets] > 0} {
  set loose_nets [lassign $loose_nets net]
  if {[info exists gone($net)] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} continue
  set driver [lindex [$net getITerms] 0]
  if {$driver ne ""} {
    if {[$driver getIoType] ne "OUTPUT" || ![is_buffer [$driver getInst]]} continue
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend loose_nets $input
    }
    odb::dbInst_destroy [$driver getInst]
  }
  set gone($net) 1
  odb::dbNet_destroy $net
}
if {$old_total > 0} {
  puts [format "scan chains as found: stitching %.0f um" [expr {double($old_total) / $dbu}]]
}

# PORT BUFFERS
# The scan pins are buffered beside the west edge.
set buffer [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set in_buffer($chain) [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  place_near $in_buffer($chain) [expr {2 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
  [$in_buffer($chain) findITerm A] connect [$port getNet]
  [$in_buffer($chain) findITerm X] connect [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]

  set port [$block findBTerm "scan_out\[$chain\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set out_buffer($chain) [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  place_near $out_buffer($chain) [expr {2 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $port disconnect
  set net [odb::dbNet_create $block "scan_out_buffered\[$chain\]"]
  $port connect $net
  [$out_buffer($chain) findITerm X] connect $net
}

# FLOPS
# Each flop goes to the solver with its clock domain, its Q and SCD pins and
# the other pins of the net that Q drives, where a stitch can branch off.
set flop_file $folder/scan_flops.txt
set order_file $folder/scan_order.txt
set out [open $flop_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $out "end $chain in [pin_point [$in_buffer($chain) findITerm X]]"
  puts $out "end $chain out [pin_point [$out_buffer($chain) findITerm A]]"
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set first [string match *first_stage* [$inst getName]]
  set pins {}
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCD" && [$iterm getIoType] ne "OUTPUT"} {
        lappend pins {*}[pin_point $iterm]
      }
    }
  }
  puts $out "flop [llength $flops] $domain $first [pin_point [$inst findITerm Q]] [pin_point [$inst findITerm SCD]] $pins"
  lappend flops $inst
}
close $out
puts "scan flops: [llength $flops]"

# The order after global placement only steers legalisation and repair, so
# it gets no kicks. flow/scan_reorder.tcl asks for them.
if {![info exists kicks]} {
  set kicks 0
}
exec python3 [file dirname [info script]]/scan_order.py $flop_file $order_file $chains $kicks $::env(NUM_CORES) \
  >@ stdout 2>@ stderr

# STITCHING
# SCD of each flop takes the output of the one before it. Where the domain
# changes, a lockup latch, open while the clock of the flop before it is low,
# holds the bit for the half cycle in which the next domain's clock may come
# late.
set latch [$db findMaster sg13g2_dllrq_1]
set tie [$db findMaster sg13g2_tiehi]
set lockups 0
set stitched_flops 0
set order_channel [open $order_file]
set lines [split [string trim [read $order_channel]] \n]
close $order_channel
if {[llength $lines] != $chains} {
  error "$order_file holds [llength $lines] chains, not $chains"
}
foreach line $lines {
  set indices [lassign $line - chain]
  set net [[$in_buffer($chain) findITerm X] getNet]
  set from [$in_buffer($chain) findITerm X]
  set stitches($chain) {}
  set previous ""
  set latches 0
  foreach index $indices {
    set inst [lindex $flops $index]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $domain ne $previous_domain} {
      set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain\_$lockups"]
      set tie_cell [odb::dbInst_create $block $tie "scan_lockup_tie_$chain\_$lockups"]
      lassign [pin_point [$previous findITerm Q]] px py
      lassign [pin_point [$inst findITerm SCD]] x y
      place_near $lockup [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      place_near $tie_cell [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      set high [odb::dbNet_create $block "scan_lockup_high_$chain\_$lockups"]
      [$tie_cell findITerm L_HI] connect $high
      [$lockup findITerm RESET_B] connect $high
      [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      lappend stitches($chain) [list $from [$lockup findITerm D]]
      set net [odb::dbNet_create $block "scan_lockup_out_$chain\_$lockups"]
      [$lockup findITerm Q] connect $net
      set from [$lockup findITerm Q]
      puts "chain $chain: lockup latch from $previous_domain to $domain before [$inst getName]"
      incr lockups
      incr latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    lappend stitches($chain) [list $from $scan_data]
    set from [$inst findITerm Q]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $net
    }
    set previous $inst
    set previous_domain $domain
  }
  if {[string match *first_stage* [$previous getName]]} {
    error "chain $chain ends on the synchroniser stage [$previous getName]"
  }
  [$out_buffer($chain) findITerm A] connect $net
  lappend stitches($chain) [list $from [$out_buffer($chain) findITerm A]]
  set length($chain) [llength $indices]
  set chain_lockups($chain) $latches
  incr stitched_flops $length($chain)
}
if {$stitched_flops != [llength $flops]} {
  error "$order_file places $stitched_flops of the [llength $flops] scan flops"
}
puts "scan chains: $chains chains, $lockups lockup latches"

source [file join [file dirname [info script]] port_buffers.tcl]
