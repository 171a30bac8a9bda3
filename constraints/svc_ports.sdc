# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk tck}]
set_load 0.030 [all_outputs]

source constraints/svc_derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# AXI read and write, core clock
set outside [at_mean_arrival clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 3.1 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 3.1 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# APB, its clock
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# TAP, its clock
set outside [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$outside -max 20.0 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max 20.0 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs

# Scan, the clock of the flop at each pin. Chain 0 holds APB flops only, and
# chain 1 runs from the rest of them through the TAP's into core flops, so
# both shift in on pclk, chain 0 shifts out on pclk, and every other scan pin
# is on clk.
set chain_inputs {tck {} pclk {scan_in[0] scan_in[1]} clk {}}
set chain_outputs {tck {} pclk {scan_out[0]} clk {}}
for {set chain 2} {$chain < 16} {incr chain} {
  dict lappend chain_inputs clk "scan_in\[$chain\]"
}
for {set chain 1} {$chain < 16} {incr chain} {
  dict lappend chain_outputs clk "scan_out\[$chain\]"
}
foreach clock {tck pclk clk} {
  set outside [at_mean_arrival $clock]
  set inputs [dict get $chain_inputs $clock]
  set outputs [dict get $chain_outputs $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 20.0 [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 20.0 [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}
