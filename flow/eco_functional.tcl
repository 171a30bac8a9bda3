# Functional ECO on the routed database of the frozen release. The patch
# (scripts/eco_cones.py) holds the fan-in cones of the changed registers from
# the netlist of the patched RTL. Registers keep their names in both
# databases, gates and nets don't, so every new cell and net gets the ECO's
# prefix. Environment: ECO_INPUT (a saved stage), ECO_PATCH, ECO_OUTPUT,
# ECO_REPORT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc sequential_master {master} {
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)} [$master getName]]}]
}

proc net_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

puts "before the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# NETS AT THE CONES' EDGE
# Each is the net of the register, macro or port that drives it in the new
# netlist, found by that driver's name.
remove_fillers
set touched_nets {}
foreach edge $eco_edge_nets {
  lassign $edge name kind driver pin
  if {$kind eq "pin"} {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      error "ECO: no instance $driver drives $name in the database"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $driver]
    if {$bterm eq "NULL"} {
      error "ECO: no port $driver in the database"
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    error "ECO: $driver/$pin drives no net in the database"
  }
  set eco_net($name) $net
  lappend touched_nets $net
}

# NEW CELLS AND NETS
foreach name $eco_nets {
  if {[$block findNet $eco_prefix$name] ne "NULL"} {
    error "ECO: net $eco_prefix$name exists already"
  }
  set eco_net($name) [odb::dbNet_create $block $eco_prefix$name]
  lappend touched_nets $eco_net($name)
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $eco_prefix$name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect $eco_net($net_name)
  }
  lappend new_insts $inst
  puts $report "added $eco_prefix$name $master_name"
}

# CHANGED REGISTERS
set old_nets {}
foreach register $eco_registers {
  lassign $register name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no register $name in the database"
  }
  set iterm [$inst findITerm D]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $eco_net($net_name)
  if {$old_net ne "NULL"} {
    lappend old_nets $old_net
  }
}

# DEAD GATES
# A net that lost its last load goes, with the gate that drove it, and so on
# up its cone. Registers, latches, clock gates and macros stay.
set removed 0
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[lsearch -exact $touched_nets $net] >= 0 || [net_pins $net] > 0 || [$net isSpecial]} {
    lappend touched_nets $net
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {[sequential_master [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    puts $report "removed [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength $drivers] == 0 || [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend touched_nets $net
  }
}

# PLACEMENT
# A new cell starts at the mean of the old cells on its nets, or of the new
# ones where it meets no old cell. Every old cell is locked while the new ones
# are legalised, and placed again after, so that only new cells move.
foreach pass {old new} {
  foreach inst $new_insts {
    if {$pass eq "new" && [$inst getPlacementStatus] ne "NONE"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set is_new [expr {[lsearch -exact $new_insts $other_inst] >= 0}]
        if {$pass eq "old" && $is_new} continue
        if {$pass eq "new" && (!$is_new || [$other_inst getPlacementStatus] eq "NONE")} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: no place found for [$inst getName]"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Only the nets whose pins changed are routed again, with every other net's
# wiring held (flow/eco_route_held.tcl).
source $::env(PROJECT_DIR)/flow/eco_route_held.tcl
set change_nets {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}]} continue
  lappend change_nets $net
}
set routed [eco_route_held $change_nets $new_insts $::env(ECO_OUTPUT)]
foreach name $routed {
  puts $report "routed $name"
}
set rerouted [llength $routed]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts $report "cells added [llength $new_insts]"
puts $report "cells removed $removed"
puts $report "nets rerouted $rerouted"
close $report
puts "after the ECO (parasitics of the router):"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
