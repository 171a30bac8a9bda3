set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Lower left corner on the site grid, then locked
proc place_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x / 0.48) * 0.48}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

set windows [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set meshes [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $windows] != 16 || [llength $meshes] != 4} {
  error "expected 16 window and 4 mesh macros, found [llength $windows] and [llength $meshes]"
}

# WINDOW MACROS
# Each engine's eight macros stand upright in four facing pairs, macros 2r and
# 2r+1 (row bank r) around a channel open to the logic band above. R90 turns
# the pin edge east, MXR90 west.
set width [expr {[[[lindex $windows 0] getMaster] getHeight] / double($dbu)}]
set channel $::env(WINDOW_CHANNEL)
set pair_step [expr {2 * $width + $channel + $::env(WINDOW_PAIR_GAP)}]
set engine_width [expr {4 * $pair_step - $::env(WINDOW_PAIR_GAP)}]
set centre [expr {($core_left + $core_right) / 2.0}]
set half_gap [expr {$::env(WINDOW_CENTRE_GAP) / 2.0}]
set engine_left [list [expr {$centre - $half_gap - $engine_width}] [expr {$centre + $half_gap}]]

#
# The pin edges, which face the channel, stand on the global router's gcell
# grid (GRT_GCELL from the die's origin). Off the grid, the gcell column at a
# pin edge kept one or two tracks beside the macro, and the last overflowing
# edges of R16 to R18 sat in those columns at the macros' tops. The west
# macro's east edge may stand up to one site past a gridline (its width is
# not a whole number of sites); the east macro's west edge lies on one. The
# channel is then the nearest width to WINDOW_CHANNEL that allows both.
set gcell $::env(GRT_GCELL)
foreach engine {0 1} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {[lindex $engine_left $engine] + $pair * $pair_step}]
    set first [expr {8 * $engine + 2 * $pair}]
    set east_x [expr {round(($x + $width + $channel) / $gcell) * $gcell}]
    set west_edge [expr {round(($east_x - $channel) / $gcell) * $gcell}]
    set west_x [expr {$west_edge - floor($width / 0.48) * 0.48}]
    place_macro [lindex $windows $first] $west_x $core_bottom R90
    place_macro [lindex $windows [expr {$first + 1}]] $east_x $core_bottom MXR90
    lappend channels($engine) [list [expr {$west_x + $width}] $east_x]
  }
}

# MESH MACROS
# Cameras 0 and 1 at the west end, 2 and 3 at the east, stacked with their
# pins turned up (MX) towards a channel and the logic band.
set mesh_width [expr {[[[lindex $meshes 0] getMaster] getWidth] / double($dbu)}]
set mesh_height [expr {[[[lindex $meshes 0] getMaster] getHeight] / double($dbu)}]
set upper [expr {$core_bottom + $mesh_height + $::env(MESH_CHANNEL)}]
set upper [expr {$core_bottom + ceil(($upper - $core_bottom) / 3.78) * 3.78}]
set east [expr {$core_right - $mesh_width}]
set east [expr {$east - fmod($east - $core_left, 0.48)}]
place_macro [lindex $meshes 0] $core_left $core_bottom MX
place_macro [lindex $meshes 1] $core_left $upper MX
place_macro [lindex $meshes 2] $east $core_bottom MX
place_macro [lindex $meshes 3] $east $upper MX

# MOUTH BANDS
# Each engine's window data leaves its channels through the band just above
# the macros' tops, towards the filters and the centre. With cells there,
# global route overflowed along that band above engine 0 and at the top of
# engine 1's last macro (R10, R11), so the band is kept free of cells for the
# wires. So is the top of each channel, where its wires turn into the band
# and the last crowded edges sat (R13, R14).
set window_height [expr {[[[lindex $windows 0] getMaster] getWidth] / double($dbu)}]
set band_bottom [expr {$core_bottom + $window_height}]
foreach engine {0 1} {
  set left [expr {[lindex $channels($engine) 0 0] - $width}]
  set right [expr {[lindex $channels($engine) end 1] + $width}]
  create_blockage -region [list $left $band_bottom $right [expr {$band_bottom + $::env(MOUTH_BAND)}]]
  foreach channel_edges $channels($engine) {
    lassign $channel_edges channel_left channel_right
    create_blockage -region [list $channel_left [expr {$band_bottom - $::env(CHANNEL_MOUTH)}] \
      $channel_right $band_bottom]
  }
}
