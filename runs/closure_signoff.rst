Closure to sign-off (R11 onwards)
=================================

After R10 four things stood between the layout and a signed-off block: the
flow's routed timing disagreed with sign-off's, global route overflowed
before detailed routing, the scan stitching was over 3% of the wirelength,
and the goal of 65 cycles a block assumed P = 4. The locked limits now hold
the block to 130 cycles at P = 2, which the workload run meets at 129.

Flow and sign-off timing
------------------------

On R10 the flow read routed setup at +0.922 ns where sign-off found
+0.000035 ns, and fast-corner hold about 0.2 ns worse than sign-off. The worst
setup path of R10 (``out_pixels[51]`` to ``group_outside[1]``,
func, slow corner) was timed in the router's timer with one corner loaded and each of
the candidate parasitics:

=========================================================== ============
parasitics                                                  setup (ns)
=========================================================== ============
the router's own extraction                                 +0.4245
OpenROAD's extraction with the kit's rules, nominal         +0.5247
the same, capacitance times 1.12 (sign-off's slow corner)   -0.0051
sign-off, its own session on the same file                  +0.0000
the flow's old final report (both corners, one session)     +0.922
=========================================================== ============

Sign-off extracts once with OpenROAD and the kit's rules and scales the
capacitance to 1.12 at the slow corner and 0.88 at the fast one; the router's
extraction has one model for all corners and did not reach its timer at all
in the old report. The router's timer itself agrees with sign-off once it
reads sign-off's files: 5 ps in setup and 0.1 ps in hold (+0.0816 against
+0.0817 ns at the fast corner).

The fix is in the flow, not in margins:

- ``flow/extract.tcl`` extracts every routed stage as sign-off does. Its
  slow and fast SPEF files equal sign-off's but for the date line.
- The ECO (``flow/eco.tcl``) reads those files by corner. Its first round
  repairs limits, setup and hold with both corners loaded; its second
  repairs hold in a session of the fast corner alone, because with both
  corners loaded the router read the hold of paths from the scan input pins
  up to 40 ps better than the fast corner alone (R11: +0.052 against
  +0.012 ns at ``g_shadow[1040]/SCD`` from ``scan_in[12]``).
- ``make routed-timing`` times every mode at both corners, one session each,
  on the same files, and writes ``build/svc/final_timing.txt``.

Global-route overflow
---------------------

R10 left 217 tracks over the router's reserve on 215 gcell edges, every one
with free real tracks, and detailed routing was started with it. The
congestion map of R10 (``doc/images/congestion_r10.png``) shows where: along
the band just above engine 0's window macros (horizontal), at the top of
engine 1's last macro, in the die margin under the outer window macros, and
in one channel of engine 0. The report names the wires: window write data
(``u_queue.data``), window read data (``mem_rdata``), fill-buffer entries and
repair buffers on long nets between the channels and the filters.

Trials at global route, judged there:

=========================================================== ==============
change, on R10's tree                                       overflow
                                                            (tracks)
=========================================================== ==============
R10 as routed (reserves 0.3, 0.2, 0.1, 0.1, 0.1)            217
placement aiming at 0.9 of the routing capacity             237
reserves 0.2, 0.1, 0.05, 0.05, 0.1                          51
reserves 0.15, 0.05, 0, 0, 0.05                             37
=========================================================== ==============

Lower reserves alone left the horizontal edges of the band above engine 0,
which carry window data to the centre. The band is now kept free of cells
(``flow/macros.tcl``). A blockage with a density limit was tried first (R11),
but the detailed placer emptied it in any case, so it is a plain blockage
now. The reserves follow where the pins are: Metal2, through which every
cell pin is reached, keeps 0.1, Metal3 0.05, and Metal4, Metal5 and
TopMetal1, which carry no pins, keep none.

=== ========================================================== ============
run change                                                      overflow
=== ========================================================== ============
R11 band at 50% density (placed empty), reserves 0.2 to 0.05   84
R12 reserves 0.15, 0.05, 0, 0, 0.05                            67
R13 band as a blockage, Metal2 0.1                             2
R14 pclk and tck trees delayed (below), TopMetal1 0            19
R15 tops of the channels kept free of cells                    14
R16 R15 with the new scan order, Metal3 0                      14
=== ========================================================== ============

The edges left from R13 on were single tracks on one layer, at the top of
engine 1's channels, where their wires turn into the band, and along the
band's lower edge above engine 0, each with free real tracks. R15 keeps the
top 40 um of every channel free of cells as well, and Metal3 keeps no
reserve from R16 on. The count then moved between 2 and 19 with changes
elsewhere in the flow. On R15's tree a fresh route ended at 13 tracks with
Metal3 at 0.05 and at 5 with none, and 100 rounds of the router, against
30, ended at 3 after touching 1 on the way; no trial reached zero. Three
different fixes (placement aiming below the capacity, reserves set by the
pin layers, and cell-free room at the channel mouths) took the overflow
from 217 to 14 tracks, and up to R20 the rest stood in ``signoff/pending``;
the flow started detailed routing with it only because the pending list
named it, and detailed routing ended with no violation in every run. The
fourth fix, which reached zero, is below (R20 to R22). The map of R16
(``doc/images/congestion_r16.png``, from ``flow/congestion_map.py``) shows
the cell-free band and channel tops and the 14 edges. The flow now stops before detailed
routing if the last global route leaves any edge over capacity
(``scripts/check_overflow.sh``, seen to fail on ``tests/cases/congestion_bad.rpt``).

Hold buffers
------------

R13 came out at 2.38% of the cell area in hold buffers, against under 2%.
The tree stage inserted 4,611 of them, against 2,528 on R10, for about the
same 2,442 failing endpoints, and its hold TNS before repair was -476 ns
against -56 ns. The endpoints are the shadow copies of the configuration
(pclk to clk) and the TAP's requests (tck to clk), which must hold in shift
and capture, where one waveform drives all three clocks. With the band the
core tree came out 0.30 ns shorter (1.54 against 1.84 ns), the macro lead
then put a buffer before the core trees, and the pclk and tck trees (1.21
and 1.00 ns) fell further behind. Delaying the pclk and tck roots by the same
buffer (R14) left the hold TNS at -393 ns, since a buffer before the small
trees delays less. R15 delays each of the pclk and tck roots until their
registers' mean arrival is within 50 ps of the core registers'
(``flow/post_cts.tcl``). In R15 the tree stage's hold WNS before repair was
-0.006 ns against -0.491 ns, and R16 ended at 1.33% of the cell area in hold
buffers (41,992 um2), against 1.84% on R10 and 2.38% on R13.

ECO rounds
----------

In R16 the ECO's first round, with both corners loaded, repaired a reset
recovery path at the far east mesh macros (``u_core_reset.second_stage`` to
``u_mesh_fetch.g_mesh[3].u_mesh.mem_rdata[6]/RESET_B``, about forty
buffers) to +0.053 ns on estimates of the nets it changed; routed and
extracted, the path came back at -0.040 ns. The ECO now has three rounds:
both corners (limits, setup, hold), the slow corner alone (setup), and the
fast corner alone (hold), each on a fresh extraction of the round before. A
trial round of the slow corner alone on R16 repaired the path to +0.063 ns.

Scan order
----------

The chains were ordered once, after global placement, in horizontal lanes
within each clock domain, and the stitching came to 437,666 um, 3.45% of the
routed wirelength (R10). They are now stitched after global placement, so
that legalisation and repair see the scan nets, and ordered again on the
legal places after detailed placement (``flow/scan_reorder.tcl``,
``flow/scan_order.py``). The order prices a stitch as the own check measures
it, from the scan input to the nearest pin of the net that the flop before
drives. pclk fills chain 0; chain 1 takes the rest of pclk, then tck, then
nearby core flops, so the two domain changes (and their lockup latches) sit
where the domains meet; the core flops are cut into bands for the other
chains. Each chain starts as a loop from its west pins and is improved by
2-opt and Or-opt over the whole chain with neighbour lists and then by 600
seeded kicks; the order repeats exactly.

======================================= =============== ===============
figure                                  R10             R16
======================================= =============== ===============
stitching, own check                    3.45%           2.40%
chain lengths                           1,766 to 1,767  1,766 to 1,767
lockup latches                          2               2
======================================= =============== ===============

On a trial build of the same order, equivalence of the routed netlist and
the scan shift simulation of all 16 chains passed. The pclk-to-tck lockup
path of chain 1 gets no hold repair in the flow, whose constraints time
hold only between pclk and clk and between tck and clk; only sign-off's
shift mode checks it. The chains of the lower bands still run from the west
pins down to their band, across macro columns.

Flow against sign-off, R17
--------------------------

R17 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
944a2ff (88 min: the flow with the ECO, the routed timing and the hand-off
views, then the whole sign-off in about an hour, then the own checks). The
flow's routed timing and sign-off, worst slack over all four modes:

============ ================= ================= ===========
corner       flow (ns)         sign-off (ns)     difference
============ ================= ================= ===========
slow setup   +0.0394           +0.0413           2 ps
fast hold    +0.0510           +0.0504           1 ps
============ ================= ================= ===========

Sign-off's ten worst setup paths at the slow corner and ten worst hold paths
at the fast corner over all modes are in ``runs/signoff_r17_paths.txt``
(written by ``scripts/timing_excerpt.py``). Six of the ten setup paths are
the recovery of the core reset into the far east mesh read registers
(``u_core_reset.second_stage`` to ``u_mesh_fetch.g_mesh[3]...mem_rdata``,
+0.041 ns): some forty buffers carry the synchronised reset from the centre
across the strip, so the wire sets the path. The next step there is a
reset distribution of its own, a short tree of large buffers from the
synchroniser with a branch to each end, placed before the ECO rather than
left to repair. The others are logic-deep paths in the footprint logic
(``t1_fv`` to ``t2_edge``, +0.064 ns, a chain of XOR and AOI stages) and the
filter-to-blender and group-to-read-enable paths (+0.18 and +0.24 ns). All
ten hold paths are window write data into the macros (``u_queue.data`` to
``A_DIN``, +0.050 ns), where the macro clock's lead of 0.8 ns sets the
margin; the ECO pads them to its 0.05 ns hold margin.

Whole sign-off of R17
---------------------

Verdict SIGNOFF FAIL: 26 checks passed, 2 failed, 6 had nothing to judge
(lock, which found nothing to compare from the clean clone, frozen, rebuilt,
levels, faults, and record, which wrote ``runs/signoff.csv``). Passed: slack (78 items, setup +0.041 ns, hold
+0.050 ns), clocks, sdc, exceptions, corners, parasitics, DRC, LVS, routing,
antenna, grid, macros, placement, IR (0.775%, 9.30 mV, against 1.6%), power
(208.8 mW), structure, crossings, equiv, rtl, gatesim, coverage (98.9%
lines, 97.5% branches), mutants (26 of 30, 17 of 20 in control), bench,
design, size and goals (129 and 130 cycles a block, die 6,465,215 um2).

============= ================================================================
check         miss
============= ================================================================
electrical    slew at ``g_engine[0].u_engine.g_macro[2].u_sram.u_macro/A_MEN``
              0.6945 ns against 0.5952 ns, slow corner, all four modes
constrained   ``tck`` to ``pclk``: no bound on the paths to
              ``u_apb_regs.pwdata_q[2]/SCD`` (func and mbist)
============= ================================================================

- The macro enable is driven by a ``sg13g2_nor4_2`` 100 um away. The ECO's
  repair reported that it could not meet the slew there, and its own
  session read the pin at 0.48 ns where a plain session of the router and
  sign-off read 0.69 ns; the cause of that difference was not found. The ECO
  now gives every macro input that reads over three quarters of the macros'
  limit a buffer of its own (one pin in R17's layout).
- The new scan order runs chain 1 from APB registers through the TAP's into
  the core's, so a ``tck`` element feeds the scan input of a ``pclk`` flop.
  No function crosses between the two clocks, and the constraints bounded
  only ``pclk`` and ``tck`` against ``clk``. Both directions now get one APB
  period, hold is cut in the functional modes as for the other crossings,
  and the flow times their hold with a zero minimum delay, as for the
  others.

The own checks on R17, each with its fault case, passed: scan shift through
all 16 chains and MBIST through the TAP on the final netlist, the
four-state reset check, utilization 62.0%, skew 0.318 ns, hold buffers
1.33%, chains of 1,766 and 1,767 flops with stitching 2.40%, bench figures
(129 cycles, fill to pixel at most 13). So did the checks of the hand-off
views (``runs/handoff.rst``): abstract, Liberty within 0.05 ns of sign-off at
all three corners (765, 792 and 824 port checks), constraints, pin order,
SPEF and TAP table.

Fixes checked on R18
--------------------

R18 is the flow at commit b3a5114, with the two fixes, followed by
``signoff run signoff/svc.toml --only slack,electrical,constrained,exceptions,sdc,crossings``.
The constraint change reran synthesis, so the layout differs from R17
throughout: global-route overflow 1 track, placed setup -0.489 ns, hold
buffers 1.28% of the cell area, five macro inputs buffered by the ECO (two
``A_MEN`` at 0.689 and 0.604 ns and three ``A_BIST_EN``), and the flow's
routed timing +0.431 ns setup and +0.056 ns hold over all modes.

At sign-off electrical now passes (37 of 37) and slack passes (78 of 78).
Crossings fails in func, capture and mbist, on ``u_apb_regs.irq`` (pclk) to
``scan_out[1]`` (timed on clk). The tour of chain 1 is free to run either
way between its pins, and in R18 it runs clk, tck, pclk from ``scan_in[1]``,
the reverse of R17's pclk, tck, clk. The port constraints, however, still
name the clock of each scan pin by the old domain order (``scan_in[0]`` on
tck, ``scan_out[0]`` and ``scan_in[1]`` on pclk), which is also why R17's
constrained check found ``scan_in[0]`` (tck) feeding a pclk flop: with the
new order chain 0 is all pclk. The fix, not yet made, is to fix the
direction of chain 1 in the order (pclk at ``scan_in[1]``, clk at
``scan_out[1]``) and to give each scan pin the clock of the flop behind it.

That fix is now in: the order keeps each chain's first and last domain at
its pins (``flow/scan_order.py``), and the port constraints put
``scan_in[0]``, ``scan_in[1]`` and ``scan_out[0]`` on pclk and every other
scan pin on clk. The bounds between tck and pclk added after R17 were taken
out again, since they covered a port path and not a crossing of the design,
and two of them matched no path on R18 (sign-off's early run of R18's
placement). The fix was checked by the early sign-off of its own placement
(R19, below); no routed layout of it has been signed off.

R19: early sign-off of the scan pin fix
---------------------------------------

R19 is the flow to placement at the fix, with chain 1 now from pclk through
tck to clk (lockup latches before ``u_tap_reset.first_stage`` and
``u_mbist_ctrl.result[6]``), and ``make early`` on its placed DEF:
exceptions (3 of 3), constrained (33 of 33) and sdc (40 of 40) pass. The
same early run on R18's placement, before the fix, had failed exceptions
(the two tck and pclk lines matching no path) and constrained (a pclk
scan input into a clk flop and a tck one into a pclk flop). Placed setup was
-0.402 ns. R19 was not routed; crossings, slack and the rest of sign-off have
not been run on this commit.

R20: the scan pin fix, routed and signed off
--------------------------------------------

R20 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
c8985ed (the scan pin fix of R19), 73 min until it stopped. The flow's
routed timing read +0.046 ns setup and +0.050 ns hold over all modes, and
the own checks and view checks passed with their fault cases (skew 0.315
ns, hold buffers 1.32%, stitching 2.40%). Its whole sign-off passed the 18
checks that had ended (among them crossings, 17 of 17, which R18 had
failed, electrical, 37 of 37, and slack, 78 of 78) when the kernel stopped
its main process for want of memory: R22's sign-off (below) had been
started beside it on the 47 GB machine. R20 has no verdict. Its global
route left 41 tracks over capacity on 41 edges, against 1 on R18, from
changes elsewhere in the flow.

Global-route overflow: the gcell grid (R20 to R22)
--------------------------------------------------

R20's 41 edges, read from its congestion report, were all vertical: most
in the window channels of engine 0's last pair and engine 1's third pair,
and a few in the gcell columns at the macros' edges and tops. R18's one
edge lay in the gcell column at a macro's pin edge, just below its top. The router's
gcells are 7.2 um (15 Metal2 pitches) from the die's origin, and the
window macros stood anywhere against that grid: a macro's pin edge at
3,723.36 um left 0.96 um of the gcell column from 3,722.4 um beside the
macro, which the router counts as 4 tracks on Metal2 and Metal4 together,
against 24 or more in a channel column. The wires from the pins turn up in
that column, which then runs over. The router's ``-grid_origin`` did not
move the grid (``tools/README.rst``), so the macros moved instead: each
facing pair now stands with the east macro's west edge on a gridline and
the west macro's east edge 0.04 um past one (its width is not a whole
number of sites), which makes the channels 129.56 um wide where they were
130 (``flow/macros.tcl``, ``GRT_GCELL``).

R21 is the flow to global route at that change (commit 86a5d0b, before its
overflow check learnt that the router writes no report without overflow):
the first route ended with no edge over capacity, and so did every
incremental route after the repairs. Placed setup came out at +0.333 ns
(-0.402 on R19 and R20) and placed hold at -0.561 ns. R22, the clean
``make signoff`` of the same commit, gave the same overflow figures as R21
in every round of its global route. The change also cleared R20's edges
inside the channels, away from the macros; which wires moved there was not
traced. The congestion map of R22 (``doc/images/congestion_r22.png``, from
``make congestion-picture``) shows no crowded edge, beside R10's 215
(``doc/images/congestion_r10.png``) and R16's 14
(``doc/images/congestion_r16.png``). The row ``global_route_overflow`` left
``signoff/pending``, and so did ``placed:setup``. Detailed routing now
starts with no overflow, and the global-route recipe stops if any edge is
left (``scripts/check_overflow.sh``, seen to fail on a crowded report and
on a missing report that the log does not account for).

Whole sign-off of R22
---------------------

R22 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
86a5d0b, 94 min: the flow with the ECO, the routed timing and the hand-off
views (about 40 min), the whole sign-off (53 min), then the own checks and
the view checks with their fault cases. Verdict **SIGNOFF PASS**: 28
checks passed and 6 had nothing to judge (lock, which found nothing to
compare from the clean clone, frozen, rebuilt, levels, faults, and record,
which wrote ``runs/signoff.csv``). Check lines: ``runs/signoff_r22_excerpt.txt``.

============================= ==================================================
figure                        R22
============================= ==================================================
setup, all modes, slow        +0.073 ns (func and mbist)
hold, all modes, fast         +0.053 ns (capture)
electrical                    37 of 37
IR drop, static               VDD 0.754% (9.05 mV), VSS 0.725% (8.70 mV)
power, workload, typical      208.7 mW (clock 46.8 mW, leakage 0.04 mW)
clock skew (sign-off)         0.261 ns; port skew 0.079 ns
coverage                      98.93% lines, 97.46% branches
mutants                       26 of 30, 17 of 20 in control
goals                         129 and 130 cycles a block, MBIST 5,157 cycles,
                              die 6,465,215 um2
routed wire                   12.81 m, 1,422,976 vias, 0 violations
standard-cell area, routed    3,115,722 um2
============================= ==================================================

Two notes of sign-off stand beside the pass and are left open here: the
comparison of the routed netlist with the RTL (check ``rtl``) rests on
20,000 random cycles, not on a proof, for 818 of its 90,175 compare
points, all in the bilinear filters' sums; and the kit's extra DRC rules
and the density rules were not run (the main deck was).

Flow against sign-off, worst slack over all four modes:

============ ================= ================= ===========
corner       flow (ns)         sign-off (ns)     difference
============ ================= ================= ===========
slow setup   +0.0722           +0.0731           1 ps
fast hold    +0.0527           +0.0527           0 ps
============ ================= ================= ===========

The ten worst setup and hold paths are in ``runs/signoff_r22_paths.txt``.
The worst four setup paths now run through the footprint logic
(``u_coord_gen.u_footprint.t1_fv[1]`` to ``t2_edge``, +0.073 to +0.241 ns),
where one ``sg13g2_o21ai_1`` (``_184937_``) takes 1.388 ns of the 6.83 ns:
a size-1 gate driving a long net that repair left. The next step there is
to size that gate up or buffer its net in the ECO, which would gain most
of a nanosecond. The fifth is a window macro's read into its output
register (+0.319 ns); the core reset's recovery paths, R17's worst, are
now at +2.06 ns, since the macros' new places shortened the reset's run
to the east mesh. The six worst hold paths are window write data and
addresses into the macros (+0.053 ns), the ECO's 0.05 ns hold margin, and
one APB configuration bit into its shadow copy in ``capture``.

The own checks on R22, each with its fault case, passed: scan shift
through all 16 chains and MBIST through the TAP (one fault a macro, each
caught in its own bit; ``rst_n`` pulsed around Capture-DR) on the final
netlist, the four-state reset check on the RTL, the synthesized and the
final netlists, utilization 62.0%, skew 0.262 ns over the registers with
the macros 0.738 ns ahead of their mean, hold buffers 0.55% (17,141 um2,
from 1.32% on R20, since the new placement needed far fewer), chains of
1,766 and 1,767 flops with 2 lockup latches and stitching 2.58%, and the
bench figures (129 cycles, fill to pixel at most 13). So did the checks of
the hand-off views (``runs/handoff.rst``). ``make signoff`` itself still
exited with a failure: it matched sign-off's last line against exactly
``SIGNOFF PASS``, where sign-off prints ``SIGNOFF PASS svc: 28 passed;
...``. The match now takes the first two words (commit 4e9ae38).

The scan description's own figure, the distance between chain neighbours
over the routed wire, read 4.46% on R22 (4.20% on R17); it counts the whole
distance from each flop to the next even where the scan input joins a
functional net that passes nearby, which the own check counts from the
scan input to the nearest pin of that net.


Release run
-----------

``signoff run signoff/svc.toml --release --out build/signoff/release`` ran
once, on R22's database, from a checkout of commit ec38c7f (which adds the
verdict match of ``make signoff``, the tools notes and R22's
``runs/signoff.csv`` to 86a5d0b and changes no input of the layout), in
50 min. Verdict **SIGNOFF PASS**: 30 checks passed, among them lock, which
compared the locked limits (2 of 2), and record, which compared the run
with R22's ``runs/signoff.csv`` (18 of 18 items); 4 had nothing to judge (frozen, rebuilt, levels,
faults). The kit's extra DRC rules were not run there either ("a release
of over 10,000 cells"), nor the density rules. Check lines:
``runs/signoff_release_excerpt.txt``.

R23: make signoff passes from a clean checkout
----------------------------------------------

R23 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
ec38c7f, with the verdict match fixed. It took 110 min, of which its
sign-off was held stopped for 18 min at its start while the release run
ended, since the two sign-off runs together did not fit in memory (R20's
sign-off had been stopped by the kernel for that). It rebuilt R22's layout
exactly: the final DEF, netlist, database, abstract and slow timing view
have the same SHA-256 as R22's, the GDS has the same records but for its
date stamps, the SPEF files differ only in their date line, and the flow's
routed timing is the same to the last digit. Sign-off: **SIGNOFF PASS**, 28
checks passed, 6 had nothing to judge, and its ``--record`` figures equal
R22's ``runs/signoff.csv``. The own checks, the view checks and all 28 fault
cases passed, and ``make signoff`` ended with "make signoff: sign-off and
own checks PASS" and exit status 0.
