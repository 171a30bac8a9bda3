source constraints/svc_clocks.sdc

# MODE
# The TAP holds test mode low outside SCAN_MODE.
set_case_analysis 0 [get_pins {u_tap.test_mode*/Q}]
# The tester holds scan_en low.
set_case_analysis 0 [get_ports scan_en]
# The MBIST controller keeps BIST enable low while no run is requested.
set_case_analysis 0 [get_pins {u_mbist_ctrl.bist_en*/Q u_mbist_ctrl.window_cmd*15*/Q u_mbist_ctrl.mesh_cmd*15*/Q}]
# BIST enable is low in the command stages to the engines and mesh pairs too.
set_case_analysis 0 [get_pins {g_engine_stage*.u_stage.cmd_out*15*/Q g_mesh_stage*.u_stage.cmd_out*15*/Q}]
# And in every wrapper's A_BIST_EN register and its copy.
set_case_analysis 0 [get_pins {*.u_sram.bist_en_pin*/Q *.u_sram.bist_en_settled*/Q *.u_mesh.bist_en_pin*/Q *.u_mesh.bist_en_settled*/Q}]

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
