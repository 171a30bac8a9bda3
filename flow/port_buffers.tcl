# INPUT PORT BUFFERS
# Port buffering left axi_wr_wready straight on a gate in R28, and every
# switching port needs a buffer between it and the logic. An input whose
# net reaches anything but one buffer gets one in front of all its loads.
set unbuffered 0
foreach port [get_ports -filter "direction == input" *] {
  if {[get_name $port] in {clk pclk tck}} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} continue
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -buffer_name input_port_buffer -net_name input_port
  puts "input port buffer added at [get_name $port]"
  incr unbuffered
}
puts "input port buffers added: $unbuffered"

# PORT BUFFER PLACES
# Global placement puts a port's buffer where its loads pull it, which left
# the input buffer of axi_wr_awready 1.2 mm from its pin, so that the port
# carried 330 fF of wire and its timing view's hold check parted from
# sign-off's by 0.115 ns (R33). Every switching port's buffer (the input's
# only load, the output's driver) now stands at the core's edge in front of
# its pin; legalisation places it there, and repair buffers the wire between
# it and the logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk tck}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffer ""
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
    set buffer [lindex $cells 0]
  }
  if {$buffer eq ""} {
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$cells eq {} || $tied} {
      # An unread input, or a constant output from a tie cell: no timing
      continue
    }
    error "port [$bterm getName] reaches $masters rather than one buffer"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port buffers placed at their pins: $moved"
