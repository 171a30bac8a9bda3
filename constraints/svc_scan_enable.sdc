# SCAN ENABLE
# The enable reaches flops of all three clocks, which the tester drives from
# one waveform, so it has its budget against each of them. The capture mode
# leaves it free, so that its change between the last shift pulse and the
# capture pulse is timed into the SE pins and the clock gates' test enables.
foreach clock {clk pclk tck} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 20.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}
