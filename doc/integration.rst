Ruhr-SVC integration notes
==========================

Ruhr-SVC is delivered as one flat hard block, ``svc_top``, in IHP SG13G2. It is a 4:1 strip, fixed at RTL freeze from the measured cell area at 5090.40 x 1270.08 um (run R10); the first floorplan's estimate was about 4474 x 1119 um. It has pins on its north and west edges only, because the ISP lies to the east and the display controller to the south. The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid. The function, the units and the derived margins are in the Ruhr-SVC specification, and every port and register is in Ruhr-SVC interface.

Clocks
------

=========== ========= ====================== ==================================
clock pin   function  ``shift``, ``capture`` notes
=========== ========= ====================== ==================================
``clk``     128 MHz   25 MHz                 core, both AXI ports, MBIST
``pclk``    50 MHz    25 MHz                 APB port and ``irq``
``tck``     25 MHz    25 MHz                 TAP
=========== ========= ====================== ==================================

The three clocks are asynchronous to each other in function and during MBIST, and the block synchronises every crossing itself. In ``shift`` and ``capture`` the tester drives all three pins from one 25 MHz waveform, so the SoC's test clock selection must route the tester clock to all three. Each clock pin is assumed to be driven by a ``sg13g2_buf_8``. The block contains its own clock trees, and the latency from each clock pin to the registers is given in the block's Liberty views.

Resets
------

Each reset asserts asynchronously and is released through a two-flop synchroniser on its own clock inside the block, so the SoC may release it at any time. The minimum lengths below come from the Ruhr-SVC specification, section Resets.

============ ============================= ===============================
reset        clears                        minimum length
============ ============================= ===============================
``rst_n``    core and both AXI ports       4 ``pclk`` cycles (80 ns)
``presetn``  APB side and register file    2 ``pclk`` cycles (40 ns)
``trst_n``   TAP                           2 ``tck`` cycles (80 ns)
============ ============================= ===============================

- ``rst_n`` is the ARESETn of both AXI ports. The fabric's side of the two ports must be reset with it, because the block forgets its outstanding reads and writes, and responses to them arriving after the reset would not be expected.
- After ``presetn`` is released PREADY stays low for 4 ``pclk`` cycles, so the first APB transfer after a reset takes that much longer.
- A reset of one domain alone is allowed at any time. What it does to a running frame and to MBIST is given in the Ruhr-SVC specification, sections Start, busy and done and MBIST.
- In test mode the synchronisers are bypassed, and the tester controls the three resets directly.

Ports
-----

Budgets, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input goes into a register beside its pin and every output comes from one. The block is closed against the budgets below, which are the time outside the block, counted from the clock edge at the block's clock pin. An input must arrive at its pin within the budget after the edge. An output may take the budget from its pin to the capturing register, setup included. The block assumes that every input is driven by a ``sg13g2_buf_2`` and that every output drives 30 fF.

============================================ ======== ====== ============== ========
ports                                        clock    period outside        inside
============================================ ======== ====== ============== ========
``axi_rd_*``, ``axi_wr_*``                   ``clk``  7.8125 3.1 in and out 4.7
``apb_*``, ``irq``                           ``pclk`` 20     10 in and out  10
``tms``, ``tdi``, ``tdo``, ``tdo_en``        ``tck``  40     20 in and out  20
``scan_*``                                   tester   40     20 in and out  20
============================================ ======== ====== ============== ========

All figures are in ns. The SoC should time its side with the block's Liberty view, which gives the real delays inside the block, and use the budgets to check that its own paths fit. ``irq`` is a level from a ``pclk`` register and must be synchronised by an interrupt controller that runs on another clock.

TDO
~~~

IEEE 1149.1 requires TDO at the chip's pin to change on the falling edge of TCK. At 25 MHz a falling-edge launch inside this block would leave its own path the 20 ns from the falling edge to the next rising edge, less the 20 ns outside, which is nothing. The block therefore launches ``tdo`` and ``tdo_en`` on the rising edge of ``tck`` and is timed against the next rising edge, which is where the next TAP of the chain captures its TDI inside the SoC.

The one falling-edge stage belongs at the chip's TDO pad, after the last TAP of the chain. Inside the SoC every TAP-to-TAP path then has a whole TCK period, and only the pad stage works on the half period. A falling-edge stage beside this block's ``tdo`` pin instead would leave the SoC no time to reach it, since the block may use its whole 20 ns of the half period. The pad stage is clocked half a cycle after the rising-edge launch, so it adds no bit to any data register. BYPASS stays one bit long and IDCODE 32 bits. If this block is the last TAP of the chain, the path from ``tdo`` to the pad stage has half a period less the block's real delay from its Liberty view. The IDCODE is a top-level parameter (``IDCODE``), which the SoC sets to its own value.

AXI ports
~~~~~~~~~

The read port reads source rows with ID 0 (bursts of at most 4 beats) and node rows and block-map rows with ID 1 (at most 16 beats). Reads of one ID must return in order, and the two IDs may interleave at beat boundaries. The write port writes one 4-beat burst of 64 bytes for each 32-pixel output row, with ID 0, and keeps up to 8 bursts waiting for their responses. No burst crosses a 4 KB boundary.

The fabric should meet the following figures, derived for four 1920x1080 views at 60 frames/s (1,944,000 blocks/s).

- Writes are 1920 x 1080 x 2 bytes x 4 views x 60 = 995 MB/s, 32 W beats in every 65 cycles.
- Reads are 27 beats a block for a block from one camera at unit scale and 54 for a seam block, plus about 1.1 beats of node and map rows. That is 1.75 GB/s if every block came from one camera and 3.43 GB/s if every block were a seam block. The read port itself carries up to one 32-byte beat per cycle, 4.1 GB/s.
- The read latency, from the AR handshake to the first R beat, is hidden up to 36 cycles by the reset value of FRAME.LEAD, 40 cycles, because LEAD must be at least the latency plus 4. A fabric with a longer worst latency needs a larger LEAD.
- To keep R busy at one beat per cycle across 32 cycles of latency, about 32 beats, or 11 three-beat bursts, are outstanding at a time, and the fabric must accept that many reads from this port.

The 65 cycles per block hold only for the workload geometry given in the Ruhr-SVC specification, section Pipeline and cycle counts. In particular a camera rotated by 20 degrees splits every block, and four such views run at about 41 frames/s.

Pins
----

The pins are placed by interface on two edges, and the LEF view gives their exact positions. Within a group they are in the order of their names, with bus bits in index order.

=========== ===================================== ==============================================================
edge        position                              pins, in order
=========== ===================================== ==============================================================
north       centre                                ``clk``, ``rst_n``, west to east
north       ending a little west of the centre    ``axi_rd_*``, west to east
north       starting a little east of the centre  ``axi_wr_*``, west to east
west        from near the north-west corner down  ``pclk``, ``presetn``, ``apb_*`` and ``irq``, then ``tck``,
                                                  ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, then
                                                  ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
south, east                                       none
=========== ===================================== ==============================================================

Power
-----

The block has one supply pair, VDD and VSS, and the macros' array supply is joined to VDD inside it. The chip grid on TopMetal2 feeds the block through six VDD and six VSS taps onto the block's TopMetal1 straps. One pair sits at each of x = (k + 0.5) W / 6 for k = 0 to 5, where W is the die width, at mid-height, with VDD 20 um west of that line and VSS 20 um east of it. For the first die (about 4474 x 1119 um) they are at the following points, measured from the die's south-west corner.

==== ============== ==============
k    VDD (x, y) um  VSS (x, y) um
==== ============== ==============
0    353, 559       393, 559
1    1098, 559      1138, 559
2    1844, 559      1884, 559
3    2590, 559      2630, 559
4    3335, 559      3375, 559
5    4081, 559      4121, 559
==== ============== ==============

The points move with the die when it is fixed at RTL freeze. They are the sources of the block's own IR sign-off, so the SoC must connect its TopMetal2 grid there and needs no other connection. The block's limit is a static drop of 2% per rail at 1.25 times the four-view load (1.6% at the load itself, 19.2 mV of 1.2 V), counted from the taps. The drop of the chip grid up to the taps adds to it and is the SoC's share. We expect 200 to 300 mW at the typical corner, or 28 to 42 mA per VDD tap. This is an estimate until the power of the sustained workload run is taken on the routed design.

Test
----

- Scan: load the TAP instruction SCAN_MODE, which holds test mode at 1 while it is the current instruction. Then shift the 16 chains with ``scan_en`` high and capture with it low, at 25 MHz. The TAP's state, instruction and test-mode registers are not on the chains, so test mode stays set while the chains shift.
- MBIST: load MBIST_RUN with ``clk`` running at 128 MHz. A request made during a frame waits until the frame has ended. A run takes about 5,200 core cycles (about 41 us, or about 1,020 TCK cycles at 25 MHz), and STATUS.BUSY is high while it runs. Keep MBIST_RUN as the current instruction until the run has ended, because any other instruction drops the request and stops an unfinished run. Then load MBIST_STATUS and shift out 21 bits, ``{fail[19:0], done}``. The instruction codes are in the Ruhr-SVC specification, section TAP instructions.

Hand-off views
--------------

The Makefile writes the views below from the routed database. None of them exists before the first full layout pass.

============================ ==============================================================
view                         content
============================ ==============================================================
GDS                          the whole block with cells and macros merged
LEF                          outline, pins, obstructions on Metal1 to TopMetal1
Liberty                      one timing view per corner, slow (1.08 V, 125 C) and fast
                             (1.32 V)
netlist                      the final routed netlist with scan chains
SPEF                         parasitics of the routed design
SDC                          one per mode: ``func``, ``shift``, ``capture``, ``mbist``
scan chain description       for each chain its pins, the flops in shift order with their
                             clock domain, and the lockup latches
TAP instruction table        Ruhr-SVC specification, section TAP instructions
============================ ==============================================================

Software
--------

A frame is run as follows:

#. Write the configuration registers, FRAME to SEAM_OFFSET, for the cameras and for every view up to FRAME.VIEWS.
#. Set the wanted bits of IRQ_ENABLE.
#. Write CTRL with START set. A START that is refused ends with PSLVERR (configuration not valid, a start pending or running, or the core busy).
#. Wait for ``irq``, read IRQ_STATUS (DONE or ABORTED and the sticky errors of the frame) and clear the bits by writing them back.

Configuration writes while a start is pending or the core is busy end with PSLVERR and change nothing, so the next frame is configured after DONE. ABORT ends a running frame after the AXI transfers under way.

The low bits of every base and pitch are not stored, so they are aligned whatever is written. Source rows, node rows and map rows start on 32-byte boundaries. Output rows start on 64-byte boundaries, which keeps every write burst inside 4 KB, and an output pitch must therefore be a multiple of 64 bytes. Views are whole 32x8 blocks, 1 to 84 blocks wide, so a row of pixels is always a multiple of 64 bytes. A row that is padded for other reasons (to 2720 bytes, say) must have its pitch rounded up to the next multiple of 64 (2752 bytes).

The meshes must keep the calibration guarantee, that the taps of any group of P adjacent output pixels lie within 4 source rows by 5 columns. A pixel that breaks it is given the background colour and sets TAP_ERROR. Source and output buffers should not overlap, because the order in which a frame reads and writes them is free.
