read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# INTERFACES
# The first pattern that matches a pin's name gives its interface.
set interfaces {
  {clk pclk tck}                  clock
  {rst_n presetn trst_n}          reset
  {axi_rd_*}                      "AXI read"
  {axi_wr_*}                      "AXI write"
  {apb_*}                         APB
  {irq}                           interrupt
  {tms tdi tdo tdo_en}            JTAG
  {scan_en scan_in* scan_out*}    scan
}

proc interface_of {name} {
  foreach {patterns interface} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $interface
      }
    }
  }
  error "pin $name matches no interface"
}

# PINS BY EDGE
# Along the north and south edges the order runs west to east, along the
# west and east edges north to south.
set rows {north {} east {} south {} west {}}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin [$bterm getName] is not one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set key $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set key $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set key [expr {-$y}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set key [expr {-$y}]
  } else {
    error "pin [$bterm getName] is not on an edge of the die"
  }
  set direction [string tolower [$bterm getIoType]]
  dict lappend rows $edge [list $key [$bterm getName] [interface_of [$bterm getName]] \
    [[$box getTechLayer] getName] $x $y $direction]
}

set out [open $::env(OUT) w]
puts $out "# Pin order of [$block getName], written from the layout database by flow/pin_order.tcl."
puts $out "# Positions are pin centres in um from the die's south-west corner."
puts $out [format "%-6s %5s  %-18s %-10s %-9s %9s %9s  %s" "#edge" order pin interface layer x y direction]
dict for {edge pins} $rows {
  if {[llength $pins] == 0} {
    puts $out [format "%-6s %5s  %s" $edge - none]
    continue
  }
  set order 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin key name interface layer x y direction
    puts $out [format "%-6s %5d  %-18s %-10s %-9s %9.3f %9.3f  %s" $edge [incr order] $name \
      [string map {" " _} $interface] $layer $x $y $direction]
  }
  puts "$edge edge: [llength $pins] pins"
}
close $out
