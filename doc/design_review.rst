Ruhr-SVC design review
======================

The plan was reviewed before any design work, against the requirements alone. The review worked concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below has its failing case, the fix that is now in the Ruhr-SVC specification, and the run that shows it. No requirement was eased.

Testbench runs are named by their ``+test=`` argument. Runs of the layout flow that have not been made yet are marked as the first full layout pass.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Footprints were computed one block ahead and reads metered against fill-buffer space. With a read latency of 25 cycles the next block's reads start only when the current block starts, so after a 60-beat seam block the next block starts near cycle 94 instead of 65.
     - high
     - Footprints two blocks ahead. Reads start a programmable lead time before the slot frees, which hides up to 32 cycles of fabric latency. The fill buffer absorbs jitter only. A bound of about 55 beats per block, and the workload geometry for which 65 cycles hold, are in the specification, section Pipeline and cycle counts.
     - ``workload``: four views with seams in every block row and a fixed read latency, ``FIGURE block_cycles`` at most 65. ``axi``: random read latency, with the idle R cycles reported.
   * - R2
     - With source x = output x + 3.5 a group's luma taps are columns 3 to 7 (words 0 and 1), but bilinear chroma at x = 6.5 needs the pair of pixels 8 and 9 (word 2), which is in the same word bank as word 0. One group in four stalls at plain unit scale, 73 cycles a block.
     - high
     - Chroma is taken from each tap pixel's own pair, with the luma taps and weights, so every tap stays in the two words read.
     - ``geometry``: an identity mesh offset by 3.5 pixels over a chroma ramp, against the model. The RTL assertion that every selected tap is in a read register, in every run.
   * - R3
     - A 1920-pixel camera has a stride of 3840 bytes. A footprint over columns 110 to 143 of row 1 issues a 3-beat burst at 0xFC0, 0xFE0 and 0x1000, which crosses 4 KB, about a thousand times a camera frame.
     - high
     - The scheduler splits a row's burst at a 4 KB boundary into two tags, and node rows and map rows are split alike. Output bases and pitches are 64-byte aligned.
     - The memory model's 4 KB check on both ports, and the RTL's own on the read port, in every run. The four-view scenes of ``workload`` and ``axi`` place footprints across 4 KB in source row 1 (x = 112 with a stride of 3840 bytes, x = 760 with 2560), and the model's split bursts are compared with the reads.
   * - R4
     - A 20-degree rotation at unit scale keeps every group within 4 rows by 5 columns, but the block's footprint needs about 19 rows. The 2-bit row field wraps onto row 0, or the scheduler waits forever.
     - high
     - The coordinate generator splits the block into two 32x4 halves or four 16x4 quarters. A part that still does not fit gets the background colour and sets the sticky footprint error.
     - ``geometry``: 15, 20 and 40 degrees, vertical scales of 2 and 2.25, a 5:1 scale and a random-node mesh, against the model (no hang, the errors flagged, exact pixels elsewhere). ``rotated``: every block split. ``random``: random rotations, scales and jittered nodes.
   * - R5
     - Over a 64x64 macro only Metal5 and TopMetal1 are free. With 2 x 4 unrotated rows of macros per engine the pin channels are closed in, and 840 to 1,100 nets per engine must cross the top row on the 688 tracks of TopMetal1.
     - high
     - The window macros stand upright (R90) in facing pairs around channels that are open to the logic band. The fallback is unrotated rows split by a vertical spine between the word-bank columns.
     - First full layout pass: global route overflow map and layout picture over and beside the arrays (R3 and R5, ``runs/reference_placement.rst`` and ``runs/first_route.rst``), and the channel width that the two-beat fill buffer needed (R7, R8, ``runs/closure.rst``).
   * - R6
     - After a core reset in mid-frame no done comes, and configuration writes are refused until an APB reset. After an APB reset in mid-frame the old frame's done completes a new START. An APB reset in the cycle of the shadow copy copies reset values, and a frame base of 0 overwrites memory from address 0.
     - high
     - Busy crosses as a level. Configuration writes and START are refused while a start is pending or busy is high. START and done carry a frame tag. The copy is discarded if the start request has fallen when it is checked. Busy falling without done reports an aborted frame.
     - ``resets``: each reset alone in mid-frame, then START or a configuration write in the first cycle after it. ``reset_sweep``: each reset at its minimum length in each cycle of the start and done transfers, and all three together from random points.
   * - R7
     - The four words of a beat went to one row bank, two into each of two single-port macros, so each beat took two write cycles and an engine filled at half a beat a cycle.
     - medium
     - Row bank = (row + word / 2) mod 4. A beat's words then hit four macros, and any 4 rows by 2 adjacent words still hit eight.
     - ``workload``, where two write cycles per beat would halve the fill rate and push the block time well over 65. No run counts port conflicts or write cycles per beat directly.
   * - R8
     - The plan's own stage list added to 12 cycles, not 10, and with two write cycles per beat the path took 13 to 15 of the 14 allowed.
     - medium
     - The fix of R7, and one fill stage merged into the fill buffer, give 13 cycles to the filter output. Beats held in the fill buffer while their slot was still read could delay the completing beat to 19 cycles, so the buffer moves two beats of one part in a cycle when they write different macros. The point of measurement is stated in the specification, section Fill-to-pixel path. At P = 2 the bound rests on measurement, and at P = 4 it is missed (16 cycles).
     - The RTL assertion in each engine, armed on every part that the engine waits for, in every run, and the own fill-to-pixel monitor at the pins (``own-bench-figures``).
   * - R9
     - Macro input hold at the slow corner is up to 1.05 ns for data and mask and about 0.85 to 1.02 ns for the address, against about 0.4 ns from the launching flop. About 2,700 inputs need a delay cell of 16 um2 each, 2.3% of the cell area against the 2% target.
     - medium
     - The macro clock pins are clocked about 0.8 ns ahead of the registers, which the negative address and data setup allows and which also helps the read paths. A_BM is tied high where whole words are written.
     - Whole sign-off of R10: hold met in every mode at all three corners (+0.082 ns at the fast corner), and the own hold-buffer check at 1.84% of the cell area (``runs/closure.rst``).
   * - R10
     - At 25 MHz a falling-edge TDO launch leaves 0 ns inside the 20 ns output budget, and a rising-edge launch retimed by a falling-edge SoC flop beside the block leaves the SoC 0 ns.
     - medium
     - TDO is launched on the rising edge and timed against the next rising edge, where the next TAP captures it inside the SoC. The one falling-edge stage belongs at the SoC's TDO pad (Ruhr-SVC integration notes, section TDO). BYPASS stays one bit.
     - ``tap``: a one-bit BYPASS, IDCODE and IR capture with TDO sampled just before the rising edge. Whole sign-off of R10: TDO meets its 20 ns output budget with 17.02 ns to spare at the slow corner.
   * - R11
     - MBIST_RUN during a frame raises A_BIST_EN while the engines hold A_MEN high, which the macro's datasheet forbids, and March C- overwrites the running frame. A core reset during readout clears the fail bits while done is still 1 in the TCK domain, which reads as a pass.
     - medium
     - A run request is accepted only while the core is idle. A_MEN and A_BIST_MEN are low for a cycle on each side of every change of A_BIST_EN. The TAP's copy of the results resets to fail and is taken when done rises after the TAP has seen it low with a run requested, and the status done bit is set with the copy.
     - ``mbist``: a request during a frame waits for the frame, and TAP and core resets during a run. The wrappers' assertion that A_MEN and A_BIST_MEN are low around every A_BIST_EN change, in every run. First full layout pass: the MBIST simulation of the final netlist through the TAP, with one faulty macro model and ``rst_n`` pulsed around Capture-DR.
   * - R12
     - With the VDD taps at (j + 0.5) W / 12 for even j, the east VDD tap serves 920 um of strip (43.8 mA), and with Metal5 only over the macros the logic band spreads current on Metal1 rails. The drop is about 20.6 mV against 19.2 mV.
     - medium
     - Six tap pairs at (k + 0.5) W / 6, each VDD and VSS 20 um apart, and a Metal5 mesh over the whole core.
     - Sign-off IR check of R10 with the twelve tap points as sources (``runs/closure.rst``); the first whole run on R5 read 0.77% on VDD and 0.76% on VSS against 1.6%.
   * - R13
     - With WREADY held high, a write manager that registers WREADY before using it sends a beat twice.
     - low
     - Outputs come from registers at the pins and inputs go into registers at the pins. A READY input may also drive its skid register's load enable within the 4.7 ns left inside the block.
     - ``axi``: READY held high, random back-pressure, AWREADY only after the W beats, and B withheld until eight bursts wait.

The TAP's state, instruction and test-mode registers are not scanned, because they hold test mode while the chains shift. This is the usual practice and the one exception to full scan, and the TAP run covers these registers.

R4 gave a 2:1 vertical scale as a second failing case of 18 rows, counted with the node spacing of 8 rows. By the footprint rule of the specification (section Splits, footprints and errors) a whole block at exactly 2:1 takes 16 rows and still fits, and any larger scale splits. The ``geometry`` run therefore has a camera at 2.25 beside the one at 2.

Second review
-------------

A second reading of the plan against the requirements, without runs, gave six more cases. All six held for the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 40 32 23

   * - case
     - failing case
     - status
     - covered by
   * - 1
     - A camera rotated by 20 degrees at unit scale, which the calibration guarantee allows, splits every block into halves. The halves take 66 cycles even with unlimited read bandwidth, and their footprints up to 96 beats a block, so four such views run at about 41 frames/s instead of 60.
     - Open. This is a known limit of the architecture, stated in the specification, section Pipeline and cycle counts, with the geometry for which 65 cycles hold. Keeping such blocks whole would need taller and narrower windows.
     - ``rotated``: four views at 20 degrees, every block split, with the cycles per block reported (``FIGURE rotated_block_cycles``). At P = 2 the goal is 130 cycles, and the whole sign-off of R22 (``make signoff`` on a clean clone of commit 86a5d0b, SIGNOFF PASS) measured 130 there, as did R17's; at P = 4 the halves alone take 66, over the 65 of a whole block.
   * - 2
     - Busy and done cross in separate synchronisers. Busy can be seen low a cycle or more before done arrives, so a good frame is reported as aborted and START opens too early.
     - Fixed in the specification. The core keeps busy high until the acknowledge of done has returned, so only a core reset makes busy fall first.
     - ``axi``: twelve short frames back to back with errors on the last row or the last read, each ending with DONE and without ABORTED. ``reset_sweep``: resets swept over the done handshake. No run varies the delay of the synchronisers, so the order of busy and done rests on the rule itself.
   * - 3
     - An APB reset just before the shadow copy tears it, and a check of the synchronised request one or two cycles after the copy still sees it high and accepts the copy.
     - Fixed in the specification. The request is checked 4 core cycles after the copy, and no AXI request is made before the check.
     - ``reset_sweep``: ``presetn`` swept in 6 ns steps over the START transfer, the copy and the check. The frame must run whole with the original configuration or not at all.
   * - 4
     - After an APB reset alone, a START in the first transfer is accepted while the busy synchroniser still holds its reset value, and after an odd number of earlier STARTs the old frame's done has a matching tag and completes it.
     - Fixed in the specification. PREADY stays low for 4 ``pclk`` cycles after the reset, START is refused while busy is high, and a done that arrives outside the running state is discarded.
     - ``resets``: ``presetn`` in mid-frame with an odd tag and START as the first access after it, which is refused. The DONE of the next frame comes only after all its rows.
   * - 5
     - With only the output base 64-byte aligned, a view with a 2720-byte pitch puts block 21 of row 1 at 0xFE0, and its 64-byte burst crosses 0x1000.
     - Already handled by the register map. OUT_PITCH stores only bits [15:6], so a pitch of 2720 bytes cannot be set and every output row starts on a 64-byte boundary. Views are whole 32-pixel blocks of 64 bytes a row.
     - ``geometry``: a view of 43 blocks with a pitch of 2752 bytes, whose rows start at every 64-byte phase of a 4 KB page, with the 4 KB check on the write port.
   * - 6
     - BIST enable held at 1 by case analysis in ``mbist`` mode removes its 128 MHz paths from timing, so a slow path to a distant A_BIST_EN signs off clean.
     - Fixed in the specification. The ``mbist`` mode holds only test mode and ``scan_en``, so the changes of BIST enable are timed at 7.8125 ns.
     - Sign-off timing in ``mbist``, whose constraints hold only test mode and ``scan_en``: the whole sign-off of R10 timed the BIST enable paths at 7.8125 ns and met setup and hold there, as did the whole sign-offs of R17 and of R22, the signed-off layout (``mbist`` at all three corners, setup +0.073 ns and hold at least +0.053 ns; ``runs/closure_signoff.rst``).
