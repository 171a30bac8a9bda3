# MODES
[[mode]]
name = "func"
sdc = ["constraints/svc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/svc_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/svc_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where a scan chain passes from one clock domain to the next; they hold the shifted bit for the half cycle in which the next domain's clock may come late"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_rd_arburst", "axi_rd_arcache", "axi_rd_arprot", "axi_rd_arsize", "axi_rd_arid[1]", "axi_rd_arid[2]", "axi_rd_arid[3]",
         "axi_wr_awburst", "axi_wr_awcache", "axi_wr_awprot", "axi_wr_awsize", "axi_wr_awid", "axi_wr_awlen", "axi_wr_wstrb"]
reason = "fixed AXI attributes of the interface note: INCR bursts of 32-byte (read) and 16-byte (write) beats, normal non-cacheable bufferable, unprivileged secure data, write ID 0, four-beat write bursts with every byte written, and read IDs 0 and 1 only"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "axi_wr_bid", "axi_rd_rid[1]", "axi_rd_rid[2]", "axi_rd_rid[3]"]
reason = "registers are word-aligned, so the two low address bits are ignored; protection is ignored; the write manager uses one ID and responses come in order, so BID is not read; the read manager issues IDs 0 and 1, so only RID bit 0 is read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.pending*", "u_apb_regs.abort_request*", "u_apb_regs.done_ack*"]
reason = "start request, abort request and done acknowledge, APB to core, each a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.busy*", "u_core_ctrl.done_request*", "u_core_ctrl.abort_ack*"]
reason = "busy as a level, done request and abort acknowledge, core to APB"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request*"]
reason = "MBIST run request, TAP to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done*"]
reason = "MBIST done, core to TAP"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.start_tag*", "u_apb_regs.g_config*"]
reason = "frame tag and configuration, held while the start request is high and copied only under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.done_tag*", "u_core_ctrl.done_aborted*", "u_core_ctrl.done_errors*"]
reason = "tag, abort flag and errors of a done, held while the done request is high and through a core reset, and taken under the synchronised request; the abort flag is also high while MBIST runs and is then read under the synchronised busy, and it changes only as busy rises after busy has been low for at least 80 ns"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.result*"]
reason = "per-macro results, held while MBIST done is high and through a core reset, and copied when the synchronised done rises after the TAP has seen it low with its run requested; the status done bit is set with the copy"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "test mode is set through the TAP before the tester starts the clocks and stays put while they run"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.test_mode*"]
modes = ["func", "mbist"]
reason = "the test-mode register is reset by the trst_n pin itself, because the synchronised TAP reset passes through the bypass that this register selects; while the controller is held in Test-Logic-Reset its next value equals its reset value, so the release cannot upset it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronisers are bypassed and the tester drives the reset pins, holding them still around each clock pulse"
