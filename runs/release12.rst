Release 1.2: repaired crossings, fill path and assertions
==========================================================

Release 1.1 failed seven cases with legal input: two crossings that a reset
or a race could mislead, two readings of the MBIST status, the fill-to-pixel
bound at P = 2, and two RTL assertions that fired on legal input. All seven
change RTL, so the repairs went into the RTL itself and the flow built a new
layout from it (runs R27 to R34 below; R34 is the layout of release 1.2). The ECO 1 patch
of release 1.1 is part of that RTL. Two targets that had been checked more
weakly than the requirements state were restored or listed in the same
layout: the timing of ``scan_en`` and the core-domain skew over every sink of
the core clock.

Cases and repairs
-----------------

Each case has a test in the bench, inside the twelve runs. "On 1.1" is the
bench of commit 015b420 run on release 1.1's RTL (commit 6342a9e) in four
states.

- Case 1 (run ``resets``): a core reset while the done request was in the APB side's synchroniser cleared the tag, abort flag and errors, and a clean DONE was taken. Repair: the done's tag, abort flag and errors, and the MBIST results, have no reset and change only in states that a reset cannot reach. On 1.1: ``aborted frame, rst_n 2 pclk cycles ... after ABORT, tag 0: IRQ_STATUS 0x01, expected 0x02``, and frames with failed reads and writes reported clean.
- Case 2 (run ``mbist``): a START accepted as the core granted MBIST was taken as running and reported ABORTED. Repair: the abort flag is high while MBIST runs, the APB side moves to running only on busy with the flag low, the core keeps busy low 6 cycles after the run, and the frame runs after it with DONE. On 1.1: ``START registered 5.5 ns after the MBIST_RUN update and accepted: IRQ_STATUS 0x02, expected 0x01 (DONE); 0 of 2 blocks written``.
- Case 3 (run ``mbist``): after a TAP reset the TAP copied the done that the core kept from an earlier run. Repair: the copy is armed only when the TAP has seen done low with its run requested. On 1.1: ``trst_n after a completed run: MBIST_STATUS fail 00000 done 1, expected fffff and 0``.
- Case 4 (run ``mbist``): MBIST_STATUS captured the new done beside the old fail bits. Repair: the status bit is a register set with the copy. On 1.1: ``MBIST_STATUS captured 1005 tck edges after the MBIST_RUN update reads 0x1fffff``.
- Case 5 (run ``geometry``): at P = 2 a first pixel came 15 cycles after the completing beat. Repair: each macro's write queue takes one word a cycle from the head or from the beat behind it. On 1.1: ``fill_to_pixel`` fires in four stretched frames.
- Case 6 (run ``geometry``): ``fill_to_pixel`` counted on after a first group of a part the engine is not used in. Repair: only the engine's take of the armed part's first group ends the restarts. On 1.1: ``fill_to_pixel`` fires in the slow-write frame.
- Case 7 (run ``axi``): ``a_result_held`` fired on the START after an aborted frame. Repair: the footprint stage's handshake assertions hold only while the frame runs. On 1.1: ``a_result_held`` fires on the frame after ABORT.

On 1.1 the runs ``mbist``, ``resets``, ``axi`` and ``geometry`` fail and the
other eight pass. On the repaired RTL all twelve pass in four states, and in
Verilator under sign-off's bench check (17 of 17 items).

The tests sweep the phase where it matters, so that they do not rest on one
seed. Case 1 resets 0 to 15 ``pclk`` cycles after ABORT, and after a frame's
last write response, at both tag parities (32 frames each). Case 2 moves the
START from 40 ns before to 95 ns after MBIST_RUN's Update-IR and fails if
the sweep does not hold both accepted and refused STARTs. Case 4 steps the
capture edge until done first reads 1, twice, half a core period apart.
Case 7 aborts 150 to 1,650 core cycles after START under a fabric that takes
one or two read bursts at a time, and the next frame has small cameras, so
that its shadow copy moves the clamp limits. Case 5 replays four frames that
a search of about 90,000 random frames of the stretched geometry found on
1.1 (the same cycles in seeds 1, 2, 3 and 16). Case 6 is random: the fault
showed on 3 to 5 of the 5 background blocks of the frame in each of 30
seeds on 1.1.

Case 1 also held for the MBIST results: a core reset during readout cleared
them while the TAP could still take them, so they have no reset either.
Case 2 reuses the abort flag, which the APB side already read as qualified
data, as the core's MBIST indication; a dedicated core-to-APB signal would
need a new crossing. A START held behind a run cannot be cancelled, since
ABORT is taken only while running, as before.

Fill-to-pixel path at P = 2
---------------------------

The drain was measured with a monitor that reads the engine assertion's own
count (plus 2 cycles to the pins), over frames of one view of four blocks
magnified 1.6 to 2.2 across and 0.9 to 1.9 down and turned by 7 to 25
degrees, read latency 4 cycles and LEAD 40.

================================== ============= =============
waited parts (about 119,700 each)   release 1.1   repaired
================================== ============= =============
13 cycles or fewer                 all but 158   all but 50
14 cycles                          153           50
15 cycles (the assertion fires)    5             0
================================== ============= =============

The waited parts of the ``workload``, ``rotated``, ``geometry``, ``random``
and ``axi`` runs took at most 13 cycles before and after, and 600 random
frames (seeds 21 to 24) passed with their data. At P = 4 the worst was 17
cycles before and after, over about 3,000 waited parts of the same geometry
at 0.9 to 1.25 across. With the bound lowered to 12 cycles in a scratch copy,
the mended ``fill_to_pixel`` assertion fired 7 times, and with ``part_x0``
toggled while a part waits, ``a_result_held`` fired 2,468 times in
``+test=random +seed=11``, so both still catch a real miss. Synthesis of one
engine gave 26 cells and 16 registers more.

Read latency and view starts
----------------------------

Scratch runs of the ``workload`` test with plusargs for the fabric latency
and LEAD (a copy of the bench, not committed), four views of 40 by 2 blocks
each, gave the figures that the specification now states (sections Pipeline
and cycle counts, and Read lead time):

===== ========= ====== ====================================== ====================
P     latency   LEAD   blocks inside a view (cycles: count)   first block of a
                                                              later view
===== ========= ====== ====================================== ====================
4     32        40     65: 312, 68 or 69: 4                   134 to 137
4     80        84     65: 300, 66 to 105: 16                 1,135 to 1,177
4     90        94     65: 290, 68 to 194: 26                 1,562 to 1,757
4     100       104    65: 114, 66 to 72: 184, up to 165      2,200 to 2,302
2     32        40     129: 319                               129
2     150       154    129: 314, 130 or 149: 2                909 to 912
2     200       204    129: 298, 131 to 306: 18               3,706 to 3,930
===== ========= ====== ====================================== ====================

At P = 4 with the planned latency the width did not matter: views of 60 and
84 blocks gave 134 and 135 cycles at their starts. The bench's frame time
limit, 40 ``pclk`` cycles a block, is shorter than a block at P = 2 (129
core cycles, about 50 ``pclk`` cycles), so frames of more than about 190
blocks time out at P = 2; the scratch copy raised it, and the bench's own
frames stay far below that size.

Layout
------

The flow is that of release 1.0 with three changes. The outline is held at
the RTL freeze's 5090.40 x 1270.08 um: the core was sized from the
synthesized netlist, and the repaired RTL's 1,000 more cells would have
given 5082.72 x 1273.86 um (R27, a development run), 8,600 um2 over the die
area limit. The cell area is now given (``CELL_AREA_UM2``), and the starting
utilization is 62.1%. Metal2 keeps no capacity in reserve at global route:
with 0.1, R27 left 77 tracks over the reserve on 72 gcell edges, and with
0.05 21 on 21, all vertical Metal2 in engine 1's window channels and each
with free tracks. The port buffers are placed at their pins: global
placement had put each where its loads pull it, up to 1.5 mm from the pin,
and the placement hook now moves the 598 buffers of the switching ports to
the core's edge in front of their pins before legalisation (run R33
below).

Runs
~~~~

- R27: the flow on the repaired RTL, development build. Die 5082.72 x
  1273.86 um from the netlist, the global-route overflow above, stopped at
  the overflow check; with no Metal2 reserve it routed with no violation and
  met setup in the flow's routed timing (+0.132 ns slow, hold +0.058 ns
  fast). Its outline was then found over the die area limit.
- R28: the same with the outline held. Sign-off's timing checks on it
  (``--only`` the timing group) passed slack (78 of 78), clocks, sdc,
  constrained and exceptions, and failed electrical on one item: the port
  ``axi_wr_wready`` reached a gate with no buffer, because port buffering had
  passed it over. The placement hook now buffers such an input.
- R29: ``make signoff`` on a clean clone of R28's commit, stopped in
  sign-off once R28 had shown the port.
- R30: ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
  f87e63a, 80 min, FAIL. Sign-off passed 27 checks and failed electrical
  (29 of 37): the fast-corner hold round's routing had left 2 slew and 3
  capacitance misses at the slow corner (up to 3.12 ns against 2.51 ns and
  634 fF against 600 fF) on nets that the round before had repaired. A
  fourth round now repairs the limits alone at the slow corner. Two own
  checks failed besides: the scan chain check's fault case cut a flop from
  one of the longer chains, which left every length within one flop, so the
  check failed on it but not on the fault it was given (the fault now cuts a
  shortest chain); and the check of the slow Liberty view (section Open
  below). Every other own check, view check and fault case passed, among
  them the bench runs in four states and from three random starts.
- R31 and R32: the same with a fourth round, which repairs the limits
  alone at the slow corner, and then with the mended fault case; both were
  stopped, R32 in its sign-off, once a development build of R32's commit had
  shown that the fourth round's own buffer on a net between two window
  channels of engine 1 was routed round a macro (652 fF and a 2.92 ns slew
  for 280 um, sign-off's electrical check failing 8 of 37 items again). A
  fifth round, again the limits alone, repaired it on the routed wire (6
  cells resized, 2 buffers added), after which the slow corner showed no
  slew, capacitance or fanout miss in that build.
- R33: ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
  a0f912a. 91 min. Sign-off gave **SIGNOFF PASS** (28 checks passed;
  lock, frozen, rebuilt, levels, faults and record not applicable): setup
  +0.229 ns (func and mbist, slow), hold +0.062 ns (fast), electrical 37 of
  37, IR drop VDD 0.791% and VSS 0.781%, 210.5 mW, coverage 99.1% of lines
  and 98.1% of branches, mutants 26 of 30 and 17 of 20
  (``runs/signoff_r33_excerpt.txt``). Every own check, view check and fault
  case passed but one, so ``make signoff`` failed: the slow Liberty view's
  hold check of ``axi_wr_awready`` read 1.373 ns of slack in the view
  check's wrapper against sign-off's 1.258 ns, 0.115 ns optimistic and over
  the check's 0.05 ns (as in R30). The port's input buffer stood at x =
  1485.6 um, about 1.2 mm west of its pin at x = 2677.0 um, beside the gates
  it feeds, so the pin carried 330 fF and a ``sg13g2_buf_2`` driver gave it a
  0.83 ns edge, where the view's hold table and sign-off's path part. The
  same placement had left 347 ports with a cell more than 100 um from the
  pin, because port buffering comes before global placement and nothing
  held the buffers at the pins.
- R34: a development build of commit 1efda9c with the port buffers at their
  pins, then ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
  it, 88 min. Its final DEF is byte-equal to the development build's.
  Sign-off gave **SIGNOFF PASS** (28 checks passed; lock, frozen, rebuilt,
  levels, faults and record not applicable): setup +0.123 ns (func and
  mbist, slow), hold +0.051 ns (fast), electrical 37 of 37, IR drop VDD
  0.849% and VSS 0.844%, 211.8 mW, coverage 99.1% of lines and 98.1% of
  branches, mutants 26 of 30 and 17 of 20 with the same survivors as R33
  (``runs/signoff_r34_excerpt.txt``). Every own check, view check and fault
  case passed, and ``make signoff`` passed. The slow view's hold check of
  ``axi_wr_awready`` reads 0.831 ns against sign-off's 0.840 ns.

============================== ============== ============== ============== ==============
figure                         R27            R28            R33            R34
============================== ============== ============== ============== ==============
cells after synthesis          148,440        148,440        148,440        148,440
die (um)                       5082.72 x      5090.40 x      5090.40 x      5090.40 x
                               1273.86        1270.08        1270.08        1270.08
placed setup / hold (ns)       -0.333 /       -0.297 /       -0.306 /       -0.296 /
                               -0.388         -0.473         -0.489         -0.483
global-route setup (ns)        --             --             -0.658         -0.147
global-route overflow          0 (77 on 72    0              0              0
                               edges at 0.1)
detailed-route violations      0              0              0              0
flow's routed setup, slow      +0.132         --             +0.228         +0.122
flow's routed hold, fast       +0.058         --             +0.040         +0.051
sign-off setup / hold (ns)     --             --             +0.229 /       +0.123 /
                                                             +0.062         +0.051
``scan_en`` in ``capture``:    --             --             +3.83 /        +1.40 /
setup slow / hold fast (ns)                                  +0.10          +0.16
hold buffers (um2)             --             --             40,287         28,809
============================== ============== ============== ============== ==============

The ``scan_en`` figures are the worst paths from the port in the
``capture`` mode, timed on sign-off's parasitics and constraints of that
mode, one corner a session. With its buffer at the west pin, ``scan_en``
reaches the engines' SE pins through a chain of about 45 small buffers and
inverters (16.8 ns at the slow corner), which the flow builds against its
own 20 ns maximum delay on the port; the budget still leaves 1.40 ns.

Release run
-----------

``signoff run signoff/svc.toml --release --out build/signoff/release`` ran on
R34's database, from a checkout of commit 1535d4b with the locked limits
(R34's commit with its ``runs/signoff.csv`` and pending rows, no input of
the layout changed), 26 December 2026, 08:08 to 08:53 (43 min). Verdict
**SIGNOFF PASS**: 30 checks passed, among them lock (2 of 2), goals (4 of
4) and record (18 of 18, against R34's figures); frozen, rebuilt, levels
and faults had nothing to judge (``runs/signoff_release12_excerpt.txt``).
The kit's extra DRC rules and the density rules were not run. The tag
``v1.2`` is on the commit that records it.

Constraints and skew
--------------------

``scan_en`` was held by case analysis in all four sign-off modes, so its
tree to the SE pins and the clock gates' test enables was timed nowhere but
in the flow's own constraints. The ``capture`` mode now leaves it free, with
its 20 ns budget against the mean arrival of each of the three clocks, so its
change between the last shift pulse and the capture pulse is timed for setup
and hold on the routed layout.

The own skew check took the core-domain skew over the registers alone. It
now takes every sink of the core clock as well, the 40 macro clock pins
included, and fails unless ``signoff/pending`` lists that figure. The macro
clock pins lead the registers by design (specification, Macro timing), so
the figure is a miss at the slow corner and is listed as
``core_skew_all_sinks``.

Open
----

- The core-domain skew over every sink of the core clock is 1.026 ns at the
  slow corner in R34 (0.628 ns typical, 0.389 ns fast), over the 0.7 ns
  limit; 0.231 ns over the registers. The macro clock pins lead the
  registers' mean by 0.79 ns at the slow corner by design.

Mutant survivors
----------------

Sign-off's mutant check left seven survivors in R33's draw (R34 draws the
same). Each was applied by hand to a copy of the RTL and run through the
twelve bench runs in the simulator, with probes on the conditions named
below; none of these copies was run in Verilator. Six are equivalent at the
block's pins under legal input, so no test can kill them:

- 3, a shadow bit of ``core_ctrl`` without reset: the shadow is copied in
  IDLE on the synchronised start before every frame and read by nothing
  while idle.
- 5, ``distance_q <= 2`` stuck at 1 in ``fetch_issue``: the distance never
  exceeds 2, since ``fp_ready`` keeps taken less freed below 5 and the part
  queue of four bounds the other direction (probe: at most 2 in every run).
- 18, bit 2 of ``queue_last`` written on the wrong condition in
  ``seam_rows``: frames are whole blocks of 8 rows, so the frame's last row
  is always entry 3, and a wrong entry 2 is overwritten by the next AW's
  reload of ``last_count`` before any response can read it.
- 29, the MBIST command stage of mesh pair 0 without reset: the core reset
  is released two ``clk`` edges after the pin, and the stage loads the
  reset command on both.
- 107, lane 0's ``left_3`` loaded on every cycle in ``coord_interp``: the
  stage differs only at the end of a cell row, which a stall reaches only
  under ``frame_abort`` (144 cases, all in the ``resets`` run), and an
  aborted frame's rows are dropped.
- 110, ``r_new`` without reset in ``axi_rd``: during reset it loads 0, and
  its readers also need ``r_last`` and ``r_resp``, which are reset.

Survivor 93 is not equivalent: with ``!beat_last`` stuck at 0 the fill
buffer's second beat never joins, so a backlog drains one beat a cycle. The
data stay correct, and only the fill-to-pixel time grows. In simulation of
the RTL the engines' ``fill_to_pixel`` assertion fires (86 times in the
``geometry`` run, and the Verilator build stops on it in ``geometry`` and
``random``). The mutant still survives sign-off's check, which therefore
does not count that assertion (why was not traced), and no check of the
bench itself sees the first pixel at the pins. The four stretched
frames take 12 to 22 cycles longer to their interrupt, which no stated limit
bounds. This survivor stays as a weakness of the bench.

Not done
--------

- The fill-to-pixel bound at P = 2 rests on measurement, not on a proof.
- The ``fill_wait`` part of the ``geometry`` run replays frames that reach
  the corner with 1.1's cycle timing; a later change of the fetch or fill
  timing could leave them short of it without a failure. The monitor at the
  pins does not run on these frames.
- The bench does not model a WREADY that comes only after AW (case 6 asked
  for it); AWREADY stays high.
- The core-domain skew over every sink is a miss (see above).
- The kit's extra DRC rules and its density rules have not been run on
  R34's GDS (on release 1.1's GDS the extra rules took 240 min and about
  27 GB alone, run D3).
- Sign-off's RTL comparison rests on 20,000 random cycles for 811 of
  90,277 compare points in the bilinear filters (sign-off's note).
- The flow's own constraints bound ``scan_en`` by a 20 ns maximum delay
  and cut its hold, so its tree is a chain of small cells that only the
  budget bounds, and its hold in ``capture`` (+0.16 ns at the fast corner)
  is met without repair (see the table above).
- Survivor 93 of the mutant check has no test at the pins (section Mutant
  survivors).
- The bench's frame time limit (40 ``pclk`` cycles a block) is shorter than
  a block at P = 2, so frames of more than about 190 blocks would time out;
  the bench's own frames are far smaller.
