read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# SUPPLY TAPS
# The chip grid lands on one VDD and one VSS strap of TopMetal1 at each of
# x = (k + 0.5) W / 6, VDD 20 um west of that line and VSS 20 um east, at
# mid-height. Each tap is the strap's own width square, found among the
# net's special wires.
proc strap_at {net x} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[$wire xMin] <= $x && $x <= [$wire xMax] && [$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
        return [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  error "no TopMetal1 strap of [$net getName] at x = [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
}

set taps {VDD {} VSS {}}
for {set k 0} {$k < 6} {incr k} {
  set line [expr {($k + 0.5) * $die_width / 6.0}]
  foreach {name offset} {VDD -20.0 VSS 20.0} {
    set x [expr {round(($line + $offset) * $dbu) + [$die xMin]}]
    lassign [strap_at [$block findNet $name] $x] left right
    set half [expr {($right - $left) / 2}]
    dict lappend taps $name [list $left [expr {$middle - $half}] $right [expr {$middle + $half}]]
  }
}

# ABSTRACT
# The writer gives the signal pins with their antenna figures. Its supply
# pins (every strap) and its obstructions are replaced below.
set draft $::env(OUT).draft
write_abstract_lef -bloat_occupied_layers $draft

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set supply {}
foreach {name use} {VDD POWER VSS GROUND} {
  lappend supply "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;"
  foreach box [dict get $taps $name] {
    lappend supply "    PORT" "      LAYER TopMetal1 ;" "        RECT  [join [lmap value $box {um $value}]] ;" "    END"
  }
  lappend supply "  END $name"
}

# OBSTRUCTIONS
# Every routing layer up to TopMetal1 is blocked over the whole block. On
# TopMetal1 the taps are left open, so that the chip grid can drop its vias
# onto them; the band at mid-height is cut into pieces between the taps.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend layers [$layer getName]
  if {[$layer getName] eq "TopMetal1"} break
}
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
set obstruction {"  OBS"}
foreach layer [lrange $layers 0 end-1] {
  lappend obstruction "    LAYER $layer ;" "     RECT  [join $outline] ;"
}
set holes [lsort -integer -index 0 [concat [dict get $taps VDD] [dict get $taps VSS]]]
set band_bottom [lindex $holes 0 1]
set band_top [lindex $holes 0 3]
lappend obstruction "    LAYER TopMetal1 ;" \
  "     RECT  [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] $band_bottom] {um $value}]] ;" \
  "     RECT  [join [lmap value [list [$die xMin] $band_top [$die xMax] [$die yMax]] {um $value}]] ;"
set from [$die xMin]
foreach hole $holes {
  lassign $hole left bottom right top
  lappend obstruction "     RECT  [join [lmap value [list $from $band_bottom $left $band_top] {um $value}]] ;"
  set from $right
}
lappend obstruction "     RECT  [join [lmap value [list $from $band_bottom [$die xMax] $band_top] {um $value}]] ;" "  END"

# REWRITE
set in [open $draft r]
set lines [split [read $in] \n]
close $in
set kept {}
set skipping ""
set replaced {}
foreach line $lines {
  if {$skipping ne ""} {
    if {[string trim $line] eq $skipping} {
      set skipping ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set skipping "END $name"
    lappend replaced $name
    continue
  }
  if {[string trim $line] eq "OBS"} {
    set skipping "END"
    lappend replaced OBS
    continue
  }
  if {$line eq "END [$block getName]"} {
    lappend kept {*}$supply {*}$obstruction
    lappend replaced end
  }
  lappend kept $line
}
if {[lsort $replaced] ne {OBS VDD VSS end}} {
  error "the abstract writer's LEF lacks a part to replace (found: $replaced)"
}
set out [open $::env(OUT) w]
puts -nonewline $out [join $kept \n]
close $out
file delete $draft

foreach name {VDD VSS} {
  puts "$name taps: [join [lmap box [dict get $taps $name] {format "(%s, %s)" [um [expr {([lindex $box 0] + [lindex $box 2]) / 2}]] [um [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]}] {, }]"
}
