Ruhr-SVC interface
==================

Ruhr-SVC has two AXI4 managers on the north edge, an APB4 subordinate, a TAP and the scan ports on the west edge. This note gives every port and register, and the outcome wherever two requests can meet. The function itself is defined in the Ruhr-SVC specification, section Function.

Parameters
----------

==================== ================ ==========================================
parameter            default          meaning
==================== ================ ==========================================
``PIXELS_PER_CYCLE`` 2                output pixels per engine per cycle, 2 or 4
``IDCODE``           ``32'h10536001`` the TAP's IDCODE
==================== ================ ==========================================

Ports
-----

================== ==== ===== ================================================================
port               dir. width meaning
================== ==== ===== ================================================================
``clk``            in   1     core clock, 128 MHz
``rst_n``          in   1     core and AXI reset, active low
``axi_rd_arid``    out  4     0 for source pixels, 1 for mesh nodes and block maps
``axi_rd_araddr``  out  32    32-byte aligned
``axi_rd_arlen``   out  8     beats minus one
``axi_rd_arsize``  out  3     always 5 (32 bytes)
``axi_rd_arburst`` out  2     always INCR
``axi_rd_arcache`` out  4     always 0011
``axi_rd_arprot``  out  3     always 000
``axi_rd_arvalid`` out  1
``axi_rd_arready`` in   1
``axi_rd_rid``     in   4
``axi_rd_rdata``   in   256
``axi_rd_rresp``   in   2     any value but OKAY sets the read error
``axi_rd_rlast``   in   1
``axi_rd_rvalid``  in   1
``axi_rd_rready``  out  1     falls only when the beat's destination is full
``axi_wr_awid``    out  4     always 0
``axi_wr_awaddr``  out  32    64-byte aligned
``axi_wr_awlen``   out  8     always 3
``axi_wr_awsize``  out  3     always 4 (16 bytes)
``axi_wr_awburst`` out  2     always INCR
``axi_wr_awcache`` out  4     always 0011
``axi_wr_awprot``  out  3     always 000
``axi_wr_awvalid`` out  1
``axi_wr_awready`` in   1
``axi_wr_wdata``   out  128
``axi_wr_wstrb``   out  16    always all ones
``axi_wr_wlast``   out  1
``axi_wr_wvalid``  out  1
``axi_wr_wready``  in   1
``axi_wr_bid``     in   4
``axi_wr_bresp``   in   2     any value but OKAY sets the write error
``axi_wr_bvalid``  in   1
``axi_wr_bready``  out  1
``pclk``           in   1     APB clock, 50 MHz
``presetn``        in   1     APB reset, active low
``apb_psel``       in   1
``apb_penable``    in   1
``apb_pwrite``     in   1
``apb_paddr``      in   12    byte address; bits [1:0] are ignored
``apb_pwdata``     in   32
``apb_pstrb``      in   4     byte enables of a write
``apb_pprot``      in   3     ignored
``apb_prdata``     out  32
``apb_pready``     out  1
``apb_pslverr``    out  1
``irq``            out  1     level from a ``pclk`` register, high while any enabled IRQ_STATUS bit is set, updated at the same ``pclk`` edge as IRQ_STATUS and IRQ_ENABLE
``tck``            in   1     TAP clock, 25 MHz
``trst_n``         in   1     TAP reset, active low
``tms``            in   1
``tdi``            in   1
``tdo``            out  1     changes on the rising edge of ``tck``
``tdo_en``         out  1     high in Shift-IR and Shift-DR
``scan_en``        in   1     shift enable of the 16 chains and test enable of the clock gates
``scan_in``        in   16    chain inputs
``scan_out``       out  16    chain outputs; low in the RTL, which has no chains
================== ==== ===== ================================================================

AXI rules
~~~~~~~~~

Reads with ID 0 are source rows, at most 4 beats each, split where a row crosses a 4 KB boundary. Reads with ID 1 are node rows and block-map rows, at most 16 beats, also split at 4 KB. Responses of one ID come in order, and the two IDs may interleave at beat boundaries. Every write is one 4-beat burst of 64 bytes at a 64-byte aligned address, so no write crosses 4 KB. AW is issued only when all four beats of its row are held in the block, W beats follow in order, and the design never waits for AWREADY before WVALID. Up to 8 write bursts may wait for their responses, each from its AW handshake to its B handshake.

Registers
---------

All registers are 32 bits wide. Unlisted addresses read 0 with PSLVERR, and a write to them or to a read-only register ends with PSLVERR and changes nothing. Bits that a field does not use read 0 and ignore writes. Reset values are 0 unless stated.

============= =============== ====== ============================================================
address       register        access fields
============= =============== ====== ============================================================
0x000         ID              RO     ``0x53560001``
0x004         CTRL            WO     [0] START, [1] ABORT (write 1); reads 0
0x008         STATUS          RO     [0] PENDING, [1] RUNNING, [2] BUSY (synchronised core busy),
                                     [3] TAG (tag of the last START)
0x00C         IRQ_STATUS      W1C    [0] DONE, [1] ABORTED, [2] READ_ERROR, [3] WRITE_ERROR,
                                     [4] FOOTPRINT_ERROR, [5] TAP_ERROR
0x010         IRQ_ENABLE      RW     [5:0] as IRQ_STATUS
0x014         FRAME_COUNT     RO     [15:0] frames that ended without abort, wraps
0x020         FRAME           RW     [1:0] VIEWS (views minus one), [15:8] LEAD (fetch lead time
                                     in core cycles, reset 40)
0x024         BACKGROUND      RW     [7:0] Y, [15:8] U, [23:16] V
0x040+16c     CAM_BASE c      RW     [31:5] source frame base of camera c (0 to 3)
0x044+16c     CAM_STRIDE c    RW     [15:5] source row stride in bytes
0x048+16c     CAM_SIZE c      RW     [11:0] width, [27:16] height in pixels
0x100+128v    OUT_BASE v      RW     [31:6] output frame base of view v (0 to 3)
0x104+128v    OUT_PITCH v     RW     [15:6] output row pitch in bytes
0x108+128v    VIEW_SIZE v     RW     [6:0] width in blocks, [23:16] height in blocks
0x10C+128v    MAP_BASE v      RW     [31:5] block map base
0x110+128v    MAP_PITCH v     RW     [15:5] block map row pitch
0x114+128v    MESH_PITCH v    RW     [15:5] node row pitch, the same for the four meshes
0x120+128v+4c MESH_BASE v c   RW     [31:5] mesh of camera c
0x140+128v+8s SEAM_COEF v s   RW     [15:0] AX, [31:16] AY, signed
0x144+128v+8s SEAM_OFFSET v s RW     [31:0] OFFSET, signed
============= =============== ====== ============================================================

FRAME to SEAM_OFFSET are the configuration registers. A write to any of them while STATUS.PENDING or STATUS.BUSY is set ends with PSLVERR and changes nothing. Because the low bits of bases and pitches are not stored, every output row starts on a 64-byte boundary and every source, node and map row on a 32-byte boundary.

A START is valid when, for each view up to VIEWS, the width is 1 to 84 blocks and the height at least 1 block, and each of the four cameras is at least 2 by 2 pixels. A write of CTRL with START set is refused with PSLVERR, and changes nothing, when the configuration is not valid, when a start is pending or running, or when BUSY is set. ABORT is taken only while running and is otherwise ignored without error. Writing START and ABORT together is a START.

IRQ_STATUS bits are set when the core reports the end of a frame (DONE or ABORTED, and the sticky errors of that frame), and when the APB side sees busy fall while running without a done (ABORTED). A frame's end sets exactly one of DONE (the frame ended without abort) and ABORTED. An aborted frame reports the errors of every response that arrived before it ended, those drained after ABORT included. The bits are cleared by writing 1. When a set from the core and a clearing write meet in one ``pclk`` cycle, the set wins.

Where requests meet
-------------------

=============================================== ======================================================
case                                            outcome
=============================================== ======================================================
APB write of IRQ_STATUS and an event in one     the event's bit is set after the cycle; other bits
cycle                                           are cleared as written
START while pending, running or busy            PSLVERR, nothing changes
configuration write while a start is pending    PSLVERR, nothing changes
or busy
two views or blocks writing one output address  the later block in frame order wins
source and output buffers that overlap          the order is free: a block may read source data that
                                                earlier blocks of the same frame have written, or not
MBIST request while a frame runs                the request waits until the frame has ended and busy
                                                is low, then the run starts
START while MBIST runs                          START is refused with PSLVERR (busy is high)
START accepted as the core grants an MBIST run  the run goes first, the start stays pending through
                                                it, and its frame runs after it and ends with DONE
TAP reset during MBIST                          the run stops, the macros return to functional
                                                access, the results read fail until a new run ends
another instruction loaded during MBIST         the run stops, done reads 0 and the fail bits keep
                                                their last copy
core reset during MBIST                         the run stops; the TAP-side results keep their last
                                                copy and done falls
APB reset while a frame runs                    the frame completes; its done is discarded; START is
                                                refused until busy has fallen
core reset while a frame runs                   the frame ends at once; the APB side reports ABORTED
core reset while a start is pending             the frame runs after the reset and ends with DONE,
                                                or, if the APB side had already seen busy, it
                                                reports ABORTED
=============================================== ======================================================

MBIST_STATUS bit ``1 + m`` is the fail bit of macro ``m``: 0 to 7 are the window macros of engine 0 (``2 row_bank + word_bank``), 8 to 15 those of engine 1, and 16 to 19 the mesh macros of cameras 0 to 3.
