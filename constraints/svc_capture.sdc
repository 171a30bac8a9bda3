source constraints/svc_test_clocks.sdc

# MODE
# The TAP holds test mode high in SCAN_MODE.
set_case_analysis 1 [get_pins {u_tap.test_mode*/Q}]

source constraints/svc_ports.sdc
source constraints/svc_scan_enable.sdc
source constraints/svc_test_resets.sdc
