source constraints/svc_clocks.sdc

# MODE
# BIST enable is left free, so that its changes and every path to A_BIST_EN
# are timed at the core period.

# The TAP holds test mode low outside SCAN_MODE.
set_case_analysis 0 [get_pins {u_tap.test_mode*/Q}]
# The tester holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source constraints/svc_ports.sdc
source constraints/svc_scan_enable.sdc
source constraints/svc_crossings.sdc
source constraints/svc_crossings_hold.sdc
source constraints/svc_resets.sdc

# SCAN PINS
# The tester drives and reads the scan pins only in the shift mode. Scan
# enable held low keeps the scan data out of every flop, but the scan flops'
# setup checks on SCD do not depend on it, so the pins' setup is not timed
# here; their hold still is.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
