# Synthesis, placement and repair run in the functional mode with test mode
# and scan enable left free, so that shift paths get hold repair too.
source constraints/svc_clocks.sdc
source constraints/svc_ports.sdc
source constraints/svc_crossings.sdc

# TEST-MODE HOLD
# In the shift and capture modes the tester drives all three clock pins from
# one waveform, so the paths between the domains must hold against the real
# clock latencies there. A zero minimum delay gives them that check here, so
# that hold repair covers them.
set_min_delay 0.0 -from [get_clocks pclk] -to [get_clocks clk]
set_min_delay 0.0 -from [get_clocks clk] -to [get_clocks pclk]
set_min_delay 0.0 -from [get_clocks tck] -to [get_clocks clk]
set_min_delay 0.0 -from [get_clocks clk] -to [get_clocks tck]
set_min_delay 0.0 -from [get_clocks tck] -to [get_clocks pclk]
set_min_delay 0.0 -from [get_clocks pclk] -to [get_clocks tck]

# TEST MODE
# With test mode free, the reset pins reach every flop through the
# synchronisers' bypass, as in test mode, so they get the test bound.
source constraints/svc_test_resets.sdc

# Test mode is set through the TAP before the tester starts the clocks and
# stays put while they run, so its register gets a test period.
set_max_delay 40.0 -from [get_pins {u_tap.test_mode*/Q}]

# SCAN ENABLE
# The enable changes only between shift and capture, while the tester holds
# the clocks, so its tree gets the half test period left inside the block and
# is not checked for hold.
set_max_delay 20.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# SCAN PINS
# The tester drives and reads the scan pins only while the chains shift, at
# the test period, where the shift mode times their setup. Against the
# functional clocks here their 20 ns budgets would exceed a core period, so
# only their hold, which shift needs, is repaired.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
