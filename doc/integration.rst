Ruhr-SVC integration notes
==========================

Ruhr-SVC is delivered as one flat hard block, ``svc_top``, in IHP SG13G2. It is a 4:1 strip, fixed at RTL freeze from the measured cell area at 5090.40 x 1270.08 um (run R10), with pins on its north and west edges only, because the ISP lies to the east and the display controller to the south. The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid. The function, the units and the derived margins are in the Ruhr-SVC specification, and every port and register is in Ruhr-SVC interface. Figures below that come from a layout are those of run R22, the signed-off layout, unless they name another run.

Outline and placement
---------------------

================= ==============================================================
item              value
================= ==============================================================
outline           5090.40 x 1270.08 um, origin at the south-west corner
core              10.08 um in from the east and west edges, 11.34 um from the
                  north and south edges
orientation       R0 only, so that the AXI pins face the fabric to the north and
                  the APB, TAP and scan pins the west
layers used       Metal1 to TopMetal1, all blocked over the whole outline except
                  the twelve supply taps on TopMetal1
free for the SoC  TopMetal2
================= ==============================================================

The LEF abstract blocks every layer up to TopMetal1 over the whole outline, so the SoC routes over the block on TopMetal2 only. The signal pins sit on the die edge and are reached from outside it.

Pins
----

Pins are placed by interface, and within a group in the order of their names with bus bits in index order. The pin order view lists every pin with its interface, layer, position and direction, and it equals the LEF. North pins are Metal2 shapes of 0.20 x 0.72 um on a 1.92 um pitch, west pins Metal3 shapes of 0.72 x 0.20 um on a 1.68 um pitch. Positions are pin centres.

====== ========== ============================================ ====== ==================================
edge   order      pins                                         count  position (um)
====== ========== ============================================ ====== ==================================
north  1 to 323   ``axi_rd_*``, west to east                   323    x = 1896.96 to 2515.20
north  324, 325   ``clk``, ``rst_n``                           2      x = 2540.64, 2550.24
north  326 to 538 ``axi_wr_*``, west to east                   213    x = 2575.20 to 2982.24
west   1 to 90    ``pclk``, ``presetn``, ``apb_*``, north to   90     y = 1230.18 to 1080.66
                  south
west   91 to 97   ``irq``, ``tck``, ``trst_n``, ``tms``,       7      y = 1078.98 to 1068.90
                  ``tdi``, ``tdo``, ``tdo_en``
west   98 to 130  ``scan_en``, ``scan_in[15:0]``,              33     y = 1067.22 to 1013.46
                  ``scan_out[15:0]``
south, east       none
====== ========== ============================================ ====== ==================================

Power
-----

The block has one supply pair, VDD and VSS, and the macros' array supply is joined to VDD inside it. Its grid ends in TopMetal1 straps 8 um wide that run the height of the core, 48 of VDD at a pitch of W / 48 (106.05 um) and 47 of VSS, each 40 um east of a VDD strap. The chip grid on TopMetal2 feeds the block through twelve taps on these straps, one VDD and one VSS tap at each of x = (k + 0.5) W / 6 for k = 0 to 5, at mid-height, VDD 20 um west of that line and VSS 20 um east of it. In the LEF each tap is a supply pin, an 8 x 8 um square of TopMetal1 centred on its strap, and TopMetal1 is open only there.

==== ================ ================
k    VDD (x, y) um    VSS (x, y) um
==== ================ ================
0    404.20, 635.04   444.20, 635.04
1    1252.60, 635.04  1292.60, 635.04
2    2101.00, 635.04  2141.00, 635.04
3    2949.40, 635.04  2989.40, 635.04
4    3797.80, 635.04  3837.80, 635.04
5    4646.20, 635.04  4686.20, 635.04
==== ================ ================

The SoC lands its TopMetal2 grid on the twelve squares with TopVia2 arrays and needs no other connection. The taps are the sources of the block's own IR sign-off, so a landing elsewhere on the straps is not covered by it.

The limit is a static drop of 2% per rail at 1.25 times the four-view load, counted from the chip's supply to the cells, and the drops of the chip grid and the block add. Sign-off measures the block's drop from its taps at the four-view load itself. Static drop is linear in current, so the block's share at 1.25 times the load is 1.25 times the measured figure, and the chip grid may drop the rest of the 2% up to the taps.

====== ============================ ============================== ==================================
rail   block at the load (R34)      block at 1.25 times the load   left for the chip grid up to them
====== ============================ ============================== ==================================
VDD    0.849% (10.2 mV)             1.061% (12.7 mV)               0.939% (11.3 mV of 1.2 V)
VSS    0.844% (10.1 mV)             1.055% (12.7 mV)               0.945% (11.3 mV)
====== ============================ ============================== ==================================

Sign-off gave the block 211.8 mW at the typical corner with the activity of the sustained four-view run (R34), which is 176 mA at 1.2 V, or about 29 mA per VDD tap with equal shares (37 mA at 1.25 times the load).

Clocks
------

=========== ========= ====================== ==================================
clock pin   function  ``shift``, ``capture`` notes
=========== ========= ====================== ==================================
``clk``     128 MHz   25 MHz                 core, both AXI ports, MBIST
``pclk``    50 MHz    25 MHz                 APB port and ``irq``
``tck``     25 MHz    25 MHz                 TAP
=========== ========= ====================== ==================================

The three clocks are asynchronous to each other in function and during MBIST, and the block synchronises every crossing itself. In ``shift`` and ``capture`` the tester drives all three pins from one 25 MHz waveform, so the SoC's test clock selection must route the tester clock to all three. Each clock pin is assumed to be driven by a ``sg13g2_buf_8``.

The block contains its own clock trees. The insertion delay is the mean arrival at the block's registers in the functional mode (the mean of early and late arrival, ``sg13g2_buf_8`` driver included), and the port budgets count from it. Because in ``shift`` and ``capture`` one waveform drives all three, the flow delays the ``pclk`` and ``tck`` roots after the clock tree is built to within 50 ps of the ``clk`` registers' mean as the flow then estimates it. After routing and the routed repair, the layout of R34 has ``pclk`` 73 ps and ``tck`` 4 ps before ``clk`` at the slow corner (table below), and sign-off met hold in ``shift`` and ``capture`` with that (+0.051 ns at worst).

The macros' clock pins are clocked ahead of the registers, so that their input hold is met without delay cells (section Macro timing of the Ruhr-SVC specification). The flow places that branch to lead the registers' mean by ``MACRO_CLOCK_LEAD``, 0.8 ns, at the slow corner, as it estimates the tree before routing. On the routed layout it is 0.79 ns at the slow corner (table below). The lead consists of buffer delay and therefore shrinks at the faster corners.

The figures below were measured on the layout of R34 (``make signoff`` on a clean clone of commit 1efda9c), with ``make own-clock-corners OWN_DIR=build/svc/checks_corners``. It times each corner in a session of its own, with that corner's cell and SRAM Liberty only, on sign-off's parasitics, which are the nominal extraction at the typical corner with its capacitance scaled by 1.12 for slow and 0.88 for fast.

================== ======================== ======================== ========================
clock pins         slow (1.08 V, 125 C)     typical (1.2 V, 25 C)    fast (1.32 V, -40 C)
================== ======================== ======================== ========================
``clk`` registers  1.959 (1.878 to 2.109)   1.230 (1.181 to 1.332)   0.812 (0.769 to 0.879)
``pclk`` registers 1.886 (1.817 to 1.943)   1.177 (1.136 to 1.214)   0.783 (0.759 to 0.811)
``tck`` registers  1.955 (1.922 to 1.981)   1.263 (1.235 to 1.285)   0.867 (0.844 to 0.885)
macros (``clk``)   1.173 (1.083 to 1.259)   0.769 (0.704 to 0.830)   0.538 (0.490 to 0.582)
macro lead         0.786                    0.461                    0.275
================== ======================== ======================== ========================

All figures are in ns, given as the mean with the earliest and latest pin in parentheses. The counts are 25,962 ``clk``, 2,267 ``pclk`` and 75 ``tck`` registers and the 40 clock pins of the 20 macros (``A_CLK`` and ``A_BIST_CLK``). The macro lead is the ``clk`` registers' mean less the macros' mean. The core-domain skew is 0.231 ns over the ``clk`` registers at the slow corner, within the 0.7 ns limit, and 1.026 ns over every sink of the core clock, the macros' clock pins included, which misses the limit at the slow corner (0.628 ns at typical and 0.389 ns at fast). Sign-off of R34 read a clock skew of 0.232 ns and a port skew of 0.150 ns.

The Liberty views give the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin, without the driver. The ``clk`` branch that the SoC sees is shorter to the macros than to the registers, which is why the earliest figure of the slow Liberty view's ``clk`` tree lies below the register range.

Resets
------

Each reset asserts asynchronously and is released through a two-flop synchroniser on its own clock inside the block, so the SoC may release it at any time. The reset pins have no timing arcs in the Liberty views, because their only constraint is a bound of one core period (7.8125 ns) from the pin to the synchronisers, which the block meets.

============ ============================= =============================== ==============================================
reset        clears                        minimum length                  alone, while the other domains run
============ ============================= =============================== ==============================================
``rst_n``    core and both AXI ports       4 ``pclk`` cycles (80 ns)       ends a running frame at once and clears the
                                                                           shadow copy; the APB side sees busy fall
                                                                           without done and reports an aborted frame
``presetn``  APB side and register file    2 ``pclk`` cycles (40 ns)       clears the registers; a running frame goes on
                                                                           with its shadow copy, its done is discarded,
                                                                           and START is refused until busy has fallen
``trst_n``   TAP                           2 ``tck`` cycles (80 ns)        drops test mode and the MBIST request; a run
                                                                           stops and the macros return to functional
                                                                           access
============ ============================= =============================== ==============================================

- ``rst_n`` is the ARESETn of both AXI ports. The fabric's side of the two ports must be reset with it, because the block forgets its outstanding reads and writes, and responses to them arriving after the reset would not be expected.
- A core reset during MBIST also stops the run. The TAP keeps the results of the last completed run, and the done bit reads 0. If MBIST_RUN is still the current instruction, a new run starts once the reset has ended.
- After ``presetn`` is released PREADY stays low for 4 ``pclk`` cycles, so the first APB transfer after a reset takes that much longer.
- No port accepts or starts a transfer while the logic behind it is in reset. The details are in the Ruhr-SVC specification, sections Resets and Start, busy and done.
- In test mode the synchronisers are bypassed, and the tester controls the three resets directly.

Ports
-----

Budgets, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input goes into a register beside its pin and every output comes from one. The block is closed against the budgets below, which are the time outside the block, counted from the mean arrival of the clock at the block's registers (the insertion delay under Clocks). The SoC's registers that face the block must therefore be clocked at that arrival for the budgets to hold. An input must arrive at its pin within the budget after the edge. An output may take the budget from its pin to the capturing register, setup included. The block assumes that every input is driven by a ``sg13g2_buf_2`` and that every output drives 30 fF.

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

The fabric should meet the following figures, derived for the specified rate of four 1920x1080 views at 60 frames/s (1,944,000 blocks/s). This build runs at half that rate (section Known limits of this build), and needs half the bandwidth.

- Writes are 1920 x 1080 x 2 bytes x 4 views x 60 = 995 MB/s, 32 W beats in every 65 cycles.
- Reads are 27 beats a block for a block from one camera at unit scale and 54 for a seam block, plus about 1.1 beats of node and map rows. That is 1.75 GB/s if every block came from one camera and 3.43 GB/s if every block were a seam block. The read port itself carries up to one 32-byte beat per cycle, 4.1 GB/s.
- The read latency, from the AR handshake to the first R beat, is hidden up to 36 cycles by the reset value of FRAME.LEAD, 40 cycles, because LEAD must be at least the latency plus 4. A fabric with a longer worst latency needs a larger LEAD, which hides up to about 80 cycles at P = 4 and about 150 at P = 2. Beyond that the blocks slow down, because a part's reads cannot start before its footprint is known (Ruhr-SVC specification, section Read lead time).
- To keep R busy at one beat per cycle across 32 cycles of latency, about 32 beats, or 11 three-beat bursts, are outstanding at a time, and the fabric must accept that many reads from this port.

Timing views
~~~~~~~~~~~~

There is one Liberty view for each corner, slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), each written in a session that held only that corner and the parasitics that sign-off timed it with. The views assume no driver on the pins, so the SoC's own drivers count once. They are meant to be timed as the block was signed off: with the 5% early and late derate on cell and net delays applied to the block's instance as to every other cell, and with the clocks propagated. Timed so, in a wrapper with the drivers, loads and budgets above, every output's setup and hold slack came within 36 ps of the block's own sign-off at every corner, and no input's slack came out more than 26 ps above it (run record Hand-off views). Output hold read up to 27 ps better in the view than at sign-off, which the SoC should keep as margin.

Test
----

Scan
~~~~

#. Drive ``clk``, ``pclk`` and ``tck`` from one 25 MHz tester clock, with inputs changing at its falling edge.
#. With ``trst_n`` high, take the TAP through Test-Logic-Reset to Run-Test/Idle and load SCAN_MODE (``0010``). Test mode is 1 from Update-IR for as long as SCAN_MODE is the current instruction, and the reset synchronisers are bypassed. Hold ``rst_n``, ``presetn`` and ``trst_n`` high and ``tms`` low from then on, so that the TAP stays in Run-Test/Idle while ``tck`` clocks the chains.
#. Shift with ``scan_en`` high and capture with it low, at 25 MHz.
#. Load another instruction, or pulse ``trst_n``, to leave test mode.

The TAP's state, instruction and test-mode registers are not on the chains, so test mode stays set while the chains shift. There are 16 chains with 28,293 scan flops, chains 0 to 4 of 1,769 flops and chains 5 to 15 of 1,768, so a load takes 1,769 shift cycles. Chain 0 holds ``pclk`` flops only, and chain 1 holds the rest of ``pclk``, the ``tck`` flops and ``clk`` flops, with a lockup latch at each change of domain. So ``scan_in[0]``, ``scan_in[1]`` and ``scan_out[0]`` are on ``pclk`` flops and every other scan pin is on ``clk`` flops, as the constraints and the timing views time them. The other chains hold ``clk`` flops, each in a band of the core, ordered by placement. The scan chain description gives the flops of every chain in shift order with their clock domain.

MBIST
~~~~~

#. Keep ``clk`` running at 128 MHz and load MBIST_RUN (``0011``). A request made during a frame waits until the frame has ended.
#. Stay in Run-Test/Idle with MBIST_RUN current until the run has ended. Any other instruction drops the request and stops an unfinished run. A run took 5,157 core cycles in the testbench (about 40.3 us, or 1,008 ``tck`` cycles at 25 MHz, against the limit of 20,000 core cycles), and STATUS.BUSY is high while it runs.
#. Load MBIST_STATUS (``0100``) and shift out 21 bits, least significant first.

========= =========================================================================
bit       meaning
========= =========================================================================
0         done: the run has completed and the fail bits are its results
1 to 8    ``fail[7:0]``, window macros of engine 0, macro 2 x row bank + word bank
9 to 16   ``fail[15:8]``, window macros of engine 1, in the same order
17 to 20  ``fail[19:16]``, mesh macros of cameras 0 to 3
========= =========================================================================

A fail bit is 1 for a macro that failed. After a TAP reset the fail bits read all ones until a run completes. The instruction codes and the IDCODE are in the Ruhr-SVC specification, section TAP instructions.

Hand-off views
--------------

``make views`` writes the views below from the routed database, into ``build/svc/handoff``, and ``make handoff-checks`` checks them as described in the run record Hand-off views.

============================ ==============================================================
view                         content
============================ ==============================================================
GDS                          the whole block with the macros' layout merged
LEF                          outline, signal pins, the twelve supply taps, obstructions on
                             Metal1 to TopMetal1
Liberty                      one view per corner: slow, typical and fast
netlist                      the final routed netlist with scan chains
SPEF                         one per corner, slow and fast, as sign-off timed them
                             (capacitance scaled by 1.12 and 0.88 through the header's unit)
SDC                          one per mode: ``func``, ``shift``, ``capture``, ``mbist``, read
                             against the netlist
pin order                    every pin in order along its edge, with interface, layer,
                             position and direction
scan chain description       the shift procedure and, for each chain, its pins, its flops
                             in shift order with their clock domain, and the lockup latches
TAP instruction table        instructions, codes, data registers and the IDCODE fields,
                             written from the RTL
============================ ==============================================================

Known limits of this build
--------------------------

- The build has two output pixels per cycle (``PIXELS_PER_CYCLE`` = 2), chosen by cell count. Four pixels per cycle would need 169,116 cells at synthesis, far above the planned 105,000 and above the size of about 150,000 cells at which the whole sign-off runs. A whole block takes 129 cycles, so the block composes four 1920x1080 views at about 30 frames/s, or two at 60.
- A camera rotated by 20 degrees at unit scale splits every block into halves, which took 130 cycles a block in the rotated run, about 30 frames/s for four such views. This is a limit of the architecture (two-block windows of 64 x 16 pixels).
- The GDS carries no metal fill, and the kit's density rules have not been run on it (sign-off's drc notes that density was not checked). The SoC's fill and its density check cover the block's area. The kit's main DRC deck passes on this GDS in the whole sign-off of R34. Its extra rules have not been run on this GDS; they passed on release 1.1's (run D3 in the run records, section ECO 1), with the SRAM macros taken as the kit's black boxes.
- The core-domain skew over every sink of the core clock, the macros' clock pins included, is over its 0.7 ns limit at the slow corner (section Clocks), because the macros are clocked ahead of the registers by design. Over the registers alone it is within the limit.

The rows still open in ``signoff/pending`` stand as follows. They are the project's own, not checks of sign-off.

========================= ====================================================================================
item                      state
========================= ====================================================================================
split blocks              130 cycles a block when every block splits, within the goal of 130 at two pixels per
                          cycle; the halves alone would take 66 cycles at four
fill-to-pixel bound       14 cycles held by measurement (at most 14) at two pixels per cycle, not by proof;
                          missed at four (17 cycles in scratch runs)
placed setup and hold     -0.296 ns setup and -0.483 ns hold in the flow's estimate before the clock tree, with ideal clocks
                          (R34); both are repaired once the trees are built, and the routed layout is judged
                          by sign-off
core-domain skew          1.026 ns over every sink of the core clock at the slow corner (R34), over the 0.7 ns
                          limit, because the macro clock pins lead the registers by design; 0.231 ns over the
                          registers
========================= ====================================================================================

The whole sign-off of R34 (``make signoff`` on a clean clone of commit 1efda9c) gave SIGNOFF PASS in all four modes at all three corners, and every own check and view check passed. The buffer of every switching port stands at the block's edge in front of its pin, so the views' port timing holds for the drivers and loads that the SoC gives. The constant outputs are driven by tie cells inside the block. The README names the release.

Software
--------

A frame is run as follows:

#. Write the configuration registers, FRAME to SEAM_OFFSET, for the cameras and for every view up to FRAME.VIEWS.
#. Set the wanted bits of IRQ_ENABLE.
#. Write CTRL with START set. A START that is refused ends with PSLVERR (configuration not valid, a start pending or running, or the core busy).
#. Wait for ``irq``, read IRQ_STATUS (DONE or ABORTED and the sticky errors of the frame) and clear the bits by writing them back.

Configuration writes while a start is pending or the core is busy end with PSLVERR and change nothing. BUSY stays high for a few cycles after IRQ_STATUS.DONE is set, until the core has seen the done acknowledge, so a write made as soon as ``irq`` shows DONE is refused. The next frame is configured once STATUS.BUSY is low after DONE. ABORT ends a running frame after the AXI transfers under way.

The low bits of every base and pitch are not stored, so they are aligned whatever is written. Source rows, node rows and map rows start on 32-byte boundaries. Output rows start on 64-byte boundaries, which keeps every write burst inside 4 KB, and an output pitch must therefore be a multiple of 64 bytes. Views are whole 32x8 blocks, 1 to 84 blocks wide, so a row of pixels is always a multiple of 64 bytes. A row that is padded for other reasons (to 2720 bytes, say) must have its pitch rounded up to the next multiple of 64 (2752 bytes).

The meshes must keep the calibration guarantee, that the taps of any group of P adjacent output pixels lie within 4 source rows by 5 columns. A pixel that breaks it is given the background colour and sets TAP_ERROR. Source and output buffers should not overlap, because the order in which a frame reads and writes them is free.
