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
