# Routing of an ECO's nets with every other net's wiring held, for the ECO
# stages. The router, run on a routed database, rips up and reroutes
# neighbouring nets and clock wires as it fits the new ones in; marking wires
# FIXED or nets dont_touch does not stop it. So the nets of the change are
# routed in a scratch session from DEF (flow/eco_route_scratch.tcl), where
# every other net is a special net made of its old shapes, and their new
# wiring is copied back here from that session's DEF, net by net, with the
# database's wire encoder. No other net's wiring is touched.

# Wiring of one net from the ROUTED statement of a DEF net, as the database
# encodes it.
proc eco_encode_def_wiring {net text} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set type ""
  set x ""
  set y ""
  set i 0
  set n [llength $tokens]
  while {$i < $n} {
    set token [lindex $tokens $i]
    if {$token eq "+"} {
      set keyword [lindex $tokens [expr {$i + 1}]]
      if {$keyword in {ROUTED FIXED COVER}} {
        set type $keyword
        set layer [$tech findLayer [lindex $tokens [expr {$i + 2}]]]
        if {$layer eq "NULL"} {
          error "ECO routing: [$net getName]: no layer [lindex $tokens [expr {$i + 2}]]"
        }
        $encoder newPath $layer $type
        set x ""
        incr i 3
        continue
      }
      if {$type ne ""} break
      incr i
      continue
    }
    if {$type eq ""} {
      incr i
      continue
    }
    switch -- $token {
      NEW {
        set layer [$tech findLayer [lindex $tokens [expr {$i + 1}]]]
        if {$layer eq "NULL"} {
          error "ECO routing: [$net getName]: no layer [lindex $tokens [expr {$i + 1}]]"
        }
        $encoder newPath $layer $type
        set x ""
        incr i 2
      }
      ( {
        set close [lsearch -start $i -exact $tokens )]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        lassign $values px py ext
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {$ext ne ""} {
          $encoder addPoint $x $y $ext
        } else {
          $encoder addPoint $x $y
        }
        set i [expr {$close + 1}]
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
        $encoder addRect $dx1 $dy1 $dx2 $dy2
        incr i 7
      }
      ; {
        break
      }
      default {
        if {$token in {VIRTUAL MASK TAPER TAPERRULE STYLE SHAPE}} {
          error "ECO routing: [$net getName]: $token in its wiring is not handled"
        }
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "ECO routing: [$net getName]: no via $token"
          }
          $encoder addVia $via
        }
        incr i
      }
    }
  }
  $encoder end
  if {$type eq ""} {
    error "ECO routing: [$net getName] has no wiring in the routed DEF"
  }
}

# The nets in the NETS section of a DEF whose names are keys of the array
# named by wanted_var, as name and text.
proc eco_read_def_nets {path wanted_var} {
  upvar $wanted_var wanted
  set result {}
  set channel [open $path]
  set inside 0
  set name ""
  set text ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[string match "NETS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    set trimmed [string trim $line]
    if {[string match "- *" $trimmed]} {
      set name [lindex [split $trimmed " "] 1]
      set text ""
    }
    if {[info exists wanted($name)] || [info exists wanted([string map {\\ {}} $name])]} {
      append text " " $trimmed
      if {[string index $trimmed end] eq ";"} {
        lappend result $name $text
      }
    }
  }
  close $channel
  return $result
}

# Routes the given nets (their wiring is destroyed first) and every other
# signal net that has none, with all other wiring held but that of the nets
# whose low wires lie over a pin of the given new or resized cells. Returns
# the names of all nets routed.
proc eco_route_held {nets cells stem} {
  set block [ord::get_db_block]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      set wanted([$net getName]) 1
      set wanted([string map {\\ {}} [$net getName]]) 1
      lappend routed $net
    }
  }
  set held_in $::env(RESULTS_DIR)/${stem}_held_in.def
  set held_out $::env(RESULTS_DIR)/${stem}_held_out.def
  write_def $held_in
  set cells_file $::env(RESULTS_DIR)/${stem}_held_cells.txt
  set released_file $::env(RESULTS_DIR)/${stem}_held_released.txt
  set channel [open $cells_file w]
  puts $channel [join [lmap inst $cells {$inst getName}] \n]
  close $channel
  set log $::env(LOG_DIR)/${stem}_held_route.log
  puts "ECO routing: [llength $routed] nets to route with all other wiring held (log $log)"
  # The flow's variables live in this session's Tcl environment, not in the
  # process's: the scratch session gets the ones it reads.
  set flow_vars {}
  foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[info exists ::env($name)]} {
      lappend flow_vars "$name=$::env($name)"
    }
  }
  # 0.1 um where the flow gives no margin.
  set margin 100
  if {[info exists ::env(ECO_HELD_MARGIN)] && $::env(ECO_HELD_MARGIN) ne ""} {
    set margin $::env(ECO_HELD_MARGIN)
  }
  # The non-default spacing guard of flow/eco_route_scratch.tcl.
  if {![info exists ::env(ECO_HELD_NDR_GUARD)]} {
    error "ECO routing: ECO_HELD_NDR_GUARD is not set"
  }
  set ndr_guard $::env(ECO_HELD_NDR_GUARD)
  if {[catch {exec env {*}$flow_vars ECO_HELD_IN=$held_in ECO_HELD_OUT=$held_out \
      ECO_HELD_CELLS=$cells_file ECO_HELD_RELEASED=$released_file ECO_HELD_MARGIN=$margin \
      ECO_HELD_NDR_GUARD=$ndr_guard \
      ECO_HELD_DRC=$::env(REPORTS_DIR)/${stem}_drc.rpt ECO_HELD_THREADS=$::env(NUM_CORES) \
      $::env(OPENROAD_EXE) -exit -no_init $::env(PROJECT_DIR)/flow/eco_route_scratch.tcl \
      > $log 2>@1} message]} {
    error "ECO routing: the scratch session failed ($message); see $log"
  }
  # The released nets lose their old wiring here too.
  set channel [open $released_file]
  set released [split [string trim [read $channel]] \n]
  close $channel
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO routing: no released net $name here"
    }
    odb::dbWire_destroy [$net getWire]
    set wanted($name) 1
    set wanted([string map {\\ {}} $name]) 1
    lappend routed $net
  }
  puts "ECO routing: [llength $released] nets released for the new cells' pins"
  set found 0
  foreach {name text} [eco_read_def_nets $held_out wanted] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "ECO routing: no net $name here"
    }
    if {[string first "+ ROUTED" $text] < 0} continue
    eco_encode_def_wiring $net $text
    incr found
  }
  set missing 0
  foreach net $routed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "ECO routing: [$net getName] came back without wiring"
      incr missing
    }
  }
  if {$missing > 0} {
    error "ECO routing: $missing nets came back without wiring"
  }
  puts "ECO routing: wiring of $found nets copied back"
  return [lmap net $routed {$net getName}]
}
