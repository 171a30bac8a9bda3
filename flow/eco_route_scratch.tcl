# Routing of an ECO's nets with every other net held. Run by
# flow/eco_route_held.tcl in a session of its own, on the DEF that the ECO
# session wrote with the nets of the change unrouted. Every other routed net
# becomes a special net whose wires and vias are its old shapes, so that the
# router treats them as fixed and routes only the nets that have no wiring.
# A held wire on Metal1 or Metal2, or a via between them, that lies over a pin
# of a new or resized cell (ECO_HELD_CELLS, within ECO_HELD_MARGIN) shuts the
# pin in: the nets of such wires are released and routed again too, and
# their names are written to ECO_HELD_RELEASED. (Holding the clock nets among
# them left three pins of ECO 1 without access.)
# A held net keeps its wires but, as a special net, loses its non-default
# rule: the router keeps only the layer's default spacing from it. With
# ECO_HELD_NDR_GUARD = 1, every held wire and via of a net with a non-default
# rule on Metal3 and above, where the rule's spacing exceeds the layer's,
# gets a routing obstruction grown by the difference, so that new wires keep
# the rule's spacing from it. (In ECO 1 without the guard, one new net ran
# beside the clock root on Metal5 and added 41 fF of coupling to it.)
# Metal1 and Metal2 are left out, where the guard would close in pins.
# Environment: ECO_HELD_IN and ECO_HELD_OUT (DEF), ECO_HELD_DRC (report),
# ECO_HELD_CELLS, ECO_HELD_RELEASED, ECO_HELD_MARGIN (database units),
# ECO_HELD_NDR_GUARD (0 or 1), ECO_HELD_THREADS, and the flow's TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, FASTROUTE_TCL.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_HELD_IN)
set_thread_count $::env(ECO_HELD_THREADS)
set block [ord::get_db_block]

# PINS OF THE NEW CELLS
# In buckets of 10 um, for a quick search.
set bucket 10000
set margin $::env(ECO_HELD_MARGIN)
set channel [open $::env(ECO_HELD_CELLS)]
set cell_names [read $channel]
close $channel
set pins 0
foreach name $cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO routing: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $pin x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        lappend pin_boxes($bx,$by) $pin
      }
    }
    incr pins
  }
}
puts "ECO routing: [llength $cell_names] new or resized cells with $pins pins"

proc over_pin {x1 y1 x2 y2} {
  upvar #0 pin_boxes pin_boxes bucket bucket
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      if {![info exists pin_boxes($bx,$by)]} continue
      foreach pin $pin_boxes($bx,$by) {
        lassign $pin px1 py1 px2 py2
        if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

set tech [[ord::get_db] getTech]
set low_layers [list [$tech findLayer Metal1] [$tech findLayer Metal2]]

# NON-DEFAULT SPACING OF HELD NETS
set ndr_guard $::env(ECO_HELD_NDR_GUARD)
if {$ndr_guard ni {0 1}} {
  error "ECO routing: ECO_HELD_NDR_GUARD is '$ndr_guard', not 0 or 1"
}
set guard_layers {}
foreach name {Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    lappend guard_layers $layer
  }
}
set guards 0
set guarded_nets 0
# A held net's shape on layer: an obstruction grown by the rule's extra
# spacing, judged by the router as a wire of the rule's width.
proc guard_shape {block rule layer x1 y1 x2 y2} {
  upvar #0 guard_layers guard_layers guards guards
  if {$layer ni $guard_layers} return
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} return
  set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$extra <= 0} return
  set obstruction [odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] \
    [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
  $obstruction setEffectiveWidth [$layer_rule getWidth]
  incr guards
}

# HELD AND RELEASED NETS
set held 0
set open {}
set released {}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend open [$net getName]
    continue
  }
  set shapes {}
  set release 0
  $itr begin $wire
  while {[$itr next $shape]} {
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via $x $y]
      set low [expr {[$via getBottomLayer] in $low_layers}]
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list rect $layer $x1 $y1 $x2 $y2]
      set low [expr {$layer in $low_layers}]
    }
    if {$low && !$release && [over_pin $x1 $y1 $x2 $y2]} {
      set release 1
    }
  }
  if {$release} {
    odb::dbWire_destroy $wire
    lappend open [$net getName]
    lappend released [$net getName]
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$ndr_guard && $rule ne "NULL"} {
    incr guarded_nets
    foreach item $shapes {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          guard_shape $block $rule $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        lassign $item kind layer x1 y1 x2 y2
        guard_shape $block $rule $layer $x1 $y1 $x2 $y2
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item kind layer x1 y1 x2 y2
      # A special wire needs one even side for its centre line: a patch odd in
      # both grows by one database unit here, where it is only an obstacle.
      if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
        incr x2
      }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set channel [open $::env(ECO_HELD_RELEASED) w]
puts $channel [join $released \n]
close $channel
puts "ECO routing: [llength $released] nets released for the new cells' pins"
puts "ECO routing: $held nets held as special wires, [llength $open] nets to route"
puts "ECO routing: non-default spacing guard [expr {$ndr_guard ? "on" : "off"}]:\
  $guards obstructions over $guarded_nets held nets with a non-default rule"

source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(ECO_HELD_DRC) -verbose 1

# Only the nets that were routed here go back; the held nets' special wiring
# stays in this session.
set unrouted 0
foreach name $open {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ECO routing: $name has no wiring"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "ECO routing: $unrouted nets left unrouted"
}
write_def $::env(ECO_HELD_OUT)
