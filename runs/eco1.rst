ECO 1: known write data for the first block after reset
=======================================================

Release 1.0 writes the first rows of block 0 as unknown data in four-state
simulation, while every two-state run passes. ECO 1 removes the unknown at its
source and goes into the routed database of release 1.0 as a functional ECO.
The run E1 below built it on the database of R23 (clean clone of ec38c7f,
whose layout equals R22's) with the scripts of this change.

Diagnosis
---------

The unknown was traced back from the W channel in a four-state run of the
``workload`` test on the frozen RTL, with probes bound into the testbench
(not committed). The first W beat of block 0 carries 128 unknown bits at
9,592 ns. The whole output row is unknown when ``seam_blend`` hands it to the
write manager, and so is every ``mix_sum`` of the block. Going upstream:

================================================= ========= ==================================================
signal                                            first X   value there
================================================= ========= ==================================================
``g_engine[1].u_engine.read_word`` (window words) 9,373 ns  all X, ``read_used`` = 0
``g_engine[1].u_engine.taps``                     9,381 ns  all X, ``tap_used`` = 0
``pix_y[1]`` (second engine's output)             9,404 ns  all X
``u_seam_blend.delay_pixels[..][1]`` (B)          9,435 ns  all X, ``blend`` = 0, ``weight`` = 0
``u_seam_blend.mix_sum``                          9,443 ns  all X
================================================= ========= ==================================================

Block 0 of the workload has one part, so only camera A's engine is used.
Engine 1 still runs every group through its pipeline with ``grp_used`` low and
reads its window macros at the group's addresses. No fill has written those
words since reset, so the kit's SRAM model returns X. The blender computes
``256 A + 128 + (B - A) w`` with ``w`` from ``seam_weight``, which clamps to 0
when the group's ``blend`` flag is low. In four states ``X * 0`` is X, so the
unknown B reaches every pixel of the block. Later blocks read words that
earlier parts of engine 1 have filled, which is why only block 0 (and any
block before engine 1's first fill of those words) shows it. The testbench's
memory stores the unknown bytes as 0 and reports the first mismatch of each
row (``row N pair 0 ... got 00 00 00 00``).

In silicon an unwritten SRAM word reads as some definite value, and the
weight register holds exactly 0 (not an unknown), so the sum is ``256 A +
128`` and the pixel is A. No part is therefore expected to write a wrong pixel
in any block or frame from this cause. A two-state run that starts every
register without reset and every macro word at random values tests that
expectation on the 1.0 RTL (``runs/bench_runs.rst``).

Change
------

The blender's input stage takes the second camera's pixels only for a group
whose ``blend`` flag is set, and 0 otherwise (``eco/seam_blend_second_camera.patch``).
This changes the next state of 48 registers, ``u_seam_blend.in_pixels[48]``
to ``[95]`` (Y, U and V of both pixels of camera B), and nothing else. The
specification's Seam blend section states what the first block after a reset
writes. The frozen RTL and the release's flow scripts are unchanged, so
``make`` still rebuilds the 1.0 database. ``make eco-sources`` applies the
patch to a copy in ``build/svc_eco1/sources``.

In four states the workload, rotated, geometry, random (seeds 10 and 11),
order, resets and axi runs of the testbench then pass on the patched copy,
where the frozen RTL fails the workload with eight unknown rows. All twelve
runs in four states and from random starts are recorded in
``runs/bench_runs.rst``.

ECO stage
---------

``scripts/eco.mk`` runs the stage on the release's last routed database
(the flow's ``5_4_eco``), in ``build/svc_eco1``:

1. Synthesis of the patched copy with the release's script (146,913 cells;
   registers keep their names).
2. ``scripts/eco_cones.py`` traces the fan-in cone of each changed register
   (``eco/svc_eco1.registers``) in that netlist back to register and macro
   outputs and ports, and writes it as a patch: 55 cells (48 ``and2_1`` and
   7 ``buf_2`` on the ``blend`` flag), 55 new nets and 49 nets at the cones'
   edge, found in the database by the name of the register that drives them.
3. ``flow/eco_functional.tcl`` on the routed database: fillers out, new cells
   and nets with the prefix ``eco1_``, the registers' D pins moved to the new
   nets, dead gates swept (none), every old cell locked while the new ones are
   legalised, the 104 touched nets' wires destroyed and routed incrementally,
   fillers back.
4. ``flow/eco_repair.tcl``: extraction as sign-off does it, then setup and
   hold repair with the margins of the release's own ECO (0.05 ns), every old
   cell locked and untouchable.
5. Final report, GDS, extraction and routed timing per mode and corner, and
   the hand-off views, with the release's targets on the ECO's folder.

No new flop is added, so the scan chains and their description keep their
order and lengths.

E1 (the stage as first committed, on R23's database, 24 December 2026) and
E2 (the same after the repair fix below):

================================== ================ =================
figure                             release 1.0      ECO 1 (E1)
================================== ================ =================
cells added                        --               55 (E2: 56)
cells removed                      --               0
old cells moved                    --               0
nets routed again                  --               104
largest legalisation move          --               96.9 um (4 cells over 12 rows)
router DRC after the ECO           0                0 (2 antenna jumpers)
setup, both corners, sign-off RC   +0.072 ns        +0.072 ns
hold, both corners, sign-off RC    +0.053 ns        +0.053 ns
repair                             --               none (E2: one
                                                    fanout buffer)
================================== ================ =================

Setup and hold are the repair script's figures on the parasitics of the
functional ECO, extracted as sign-off extracts them; the worst paths are the
release's own and do not pass through the new cells. The legaliser put four
new cells up to 96.9 um from the mean of their old neighbours, since the rows
around the blender's input registers are full. ``doc/images/eco1.png``
(``make eco-picture``) shows the change: new cells in red, changed registers
in blue and the registers at the cones' edge in green; on the right the
changed registers and the cells around them at their own size.

.. image:: ../doc/images/eco1.png

Sign-off of E1 and the repair fix
---------------------------------

``signoff run signoff/svc_eco1.toml`` on E1 ran every check but ``drc``,
which the extra-rule run below covers (folder ``build/signoff/svc_eco1``;
the lock check had nothing to compare in that checkout). Two checks failed:

- ``electrical``, 25 of 37 items: ``g_engine[0].u_engine.filter_tag[61]$_DFF_P_/Q``,
  the blend flag that feeds the patch's buffers, drove 9 pins against the
  library's fanout limit of 8, in every mode and corner. The release's own
  repair had left that register at 8 loads, and the patch adds one. The repair
  round only repaired timing. It now repairs limits first, without margins
  (``flow/eco_repair.tcl``), and in E2 inserted one ``buf_2``
  (``fanout58800``) on that net.
- ``frozen``: the ``except`` entry for filler cells matched no change, which
  sign-off counts as a fault of the configuration. Filler cells are not
  compared, so the entry was removed.

Every other check that E1's run finished passed: design, size, bench (17 of
17), placement, structure, antenna, grid, equiv (6 of 6, scan_en held at 0),
mutants, gatesim (24 of 24), crossings (17 of 17), macros, power,
parasitics, slack (78 of 78), corners and coverage. The run gave no verdict:
the kernel stopped it, out of memory, after 28 min 46 s, while the extra-rule
DRC run below and the ECO's rebuild ran beside it. The checks rtl, lvs, ir,
routing, clocks, sdc, constrained, exceptions, goals and record had not
ended, so E1 has no figures from them. As with R20, a whole sign-off must run
alone on this machine.

E2 was built from E1's functional stage with the changed repair script
(``make handoff``, which also writes E2's views). A first check run with
placement, structure, antenna and equiv passed those four before the kernel
stopped it out of memory beside the DRC run. The second,
``signoff run signoff/svc_eco1.toml --only frozen,goals,electrical,slack``
(folder ``build/signoff/svc_eco1_e2``), gave:

=========== ========================================================================
check       result on E2
=========== ========================================================================
frozen      pass, 6 of 6: ports, pins, pin order, outline, placement (no release
            cell moved or removed) and clock tree
electrical  pass, 37 of 37 (the blend flag's fanout is 8 again)
slack       pass, 78 of 78: setup +0.073 ns, hold +0.053 ns, as release 1.0
goals       FAIL, 3 of 8: ``nets_rerouted`` is 230 against the bound of 130
=========== ========================================================================

The ECO's own scripts touched 104 nets; sign-off counts 230 nets whose wires
changed, since the detailed router also moves wires of neighbouring nets to
make room. The bound of 130 was set from the script's count before any
sign-off had measured the figure. The stage now holds the other nets'
wiring (E3, next section), and the bound was set anew from what that stage
must reroute. The other goal items had no figure in this partial run.

The routed timing of E2 in every mode and corner, on sign-off's parasitics
(``make eco-routed-timing``), equals the release's to the picosecond: setup
+0.0722 ns in ``func`` and ``mbist`` at the slow corner, hold +0.0527 ns at
the fast corner in every mode.

Held routing (E3)
-----------------

The closing notes on ECOs say that the router also moves neighbours and
clock wires, that FIXED wires and dont_touch do not stop it, and that other
wires are held by making their nets special in a scratch session from DEF.
The stage now does that in both rounds (``flow/eco_route_held.tcl``,
``flow/eco_route_scratch.tcl``):

1. The ECO session destroys the wiring of the change's nets and writes a DEF.
2. A scratch session reads that DEF, turns every other routed net into a
   special net whose wires and vias are its old shapes, globally and then
   detailed-routes the nets that have no wiring, and writes a DEF.
3. The ECO session copies the routed nets' wiring back from that DEF, net by
   net, with the database's wire encoder. No other net's wiring is touched.

With every other net held, the router found no access point for 36 pins of
the new cells: the legaliser put them in filler gaps under other nets'
Metal2 wires. A held net whose Metal1 or Metal2 wire, or a via between them,
lies within 0.1 um of a new or resized cell's pin is therefore released and
routed again with the change. Holding the clock nets among them as well left
three pins without access, so clock nets are released by the same rule.

In the scratch session the held shapes break the router's own rules as
special wires (off-grid centre lines of odd-width patches, short patches
under the minimum width): its closing count was 9,389 violations in the
functional round and 9,391 in the repair round, all on held nets, since the
search loop ended with 0 on the routed nets and none of the reported
violations names a routed net (own count over the router's report). In the
ECO database those nets keep their original wiring; sign-off's routing and
DRC checks judge the result.

E3 (``make signoff``'s ECO part in R24, below):

================================== ================ =================
figure                             E2               E3
================================== ================ =================
nets of the patch                  104              104
nets released over new pins        --               54 + 6 (repair)
repair                             one fanout       4 buffers (1 fanout,
                                   buffer           3 capacitance)
cells added                        56               59
nets that differ from 1.0's DEF    237              166 (59 new, 49 with
(own count of the net sections)                     new connections, 58
                                                    rewired, 5 of them
                                                    clock leaf nets)
routed setup, sign-off RC          +0.0722 ns       +0.0722 ns
routed hold, sign-off RC           +0.0527 ns       +0.0500 ns (shift and
                                                    capture, fast)
================================== ================ =================

Routed timing is ``make eco-routed-timing`` on the parasitics that sign-off
extracts. The three capacitance misses that repair mended are on nets of
the change, which are routed round the held wiring and come out longer.

Clock trunk spacing (E4)
------------------------

The clock trunks (41 nets: the clock roots and the upper levels of each
tree) are routed with a non-default rule, ``CTS_NDR_0``, that doubles or
triples the spacing on Metal1 to Metal5 (0.44 to 0.56 um against the
default 0.21 um), so that signal wires couple little to them. In the
scratch session of E3 these nets were held as special nets, and a special
net has no non-default rule: the router kept only the default spacing from
them. Measuring each clock's insertion delay on E3 at three corners
(``make eco-clock-corners``, added for that) showed the ``clk`` registers'
mean arrival 24 ps later than on the release at the slow corner (1.991 ns
against 1.967 ns, the macro clock lead 0.762 ns against 0.738 ns), with the
macros' own arrival unchanged. The cause, read from the slow-corner SPEF of
both: the patch's net ``eco1__003266_`` (the blend flag's new ``buf_2``
fanout, 1.6 mm across the blender on Metal5) runs beside the clock root
``clknet_0_clk`` at the default spacing and adds 45.95 fF of coupling to it
(2.40 fF before; the net's load is 192 fF), and ``eco1__022080_`` adds
22.78 fF to ``clknet_2_2_0_clk``. The wiring of both clock nets is byte for
byte the release's. Sign-off's slack check passed E3 with this, but a
signal that switches beside the clock root puts noise on every ``clk``
register's clock, which the non-default rule is there to avoid.

The scratch session now puts, over every held wire and via of a net with a
non-default rule on Metal3 and above, a routing obstruction grown by the
rule's extra spacing, with the rule's width as its width for the spacing
rules (``ECO_HELD_NDR_GUARD = 1``, ``flow/eco_route_scratch.tcl``): 1,170
obstructions over the 41 nets. Metal1 and Metal2 are left out, where the
obstructions would close in pins; only the trunk buffers' own pin stubs lie
there. A new own check, ``make eco-clock-coupling``
(``scripts/eco_clock_coupling.py``), sums the coupling of each net with a
non-default rule in the release's and the ECO's slow-corner SPEF and fails
when one gains more than 2 fF, about 1% of the clock root's load. On E3 it
fails (+45.95 fF on ``clknet_0_clk``), and its fault case adds a capacitor
to the clock root of a copy of the ECO's SPEF.

A trial of the stage with the guard, on R24's release database (a scratch
clone with the scripts of commit 551a811, 6 threads, 25 December 2026):

================================== ================ =================
figure                             E3               trial with guard
================================== ================ =================
nets of the patch, released        104, 54 + 6      104, 54 + 5
cells added                        59               59
nets that differ from 1.0's DEF    166              167
router violations on routed nets   0                0 (11,734 and 11,738
                                                    on held shapes and
                                                    obstructions)
largest coupling gain on a clock   +45.95 fF        +0.00 fF
trunk net (slow SPEF)
``clk`` registers' mean, slow      1.991 ns         1.969 ns (1.0: 1.967)
macro clock lead, slow             0.762 ns         0.740 ns (1.0: 0.738)
routed setup, sign-off RC          +0.0722 ns       +0.0722 ns
routed hold, sign-off RC           +0.0500 ns       +0.0535 ns
================================== ================ =================

The violations of the scratch session are counted by an own count over the
router's report (``5_5_functional_drc.rpt`` and ``5_6_repair_drc.rpt``): none names a net that the session
routed. R26 below is the run of record with the guard; its ECO is E4.

The clock coupling check sees only the coupling capacitors that the SPEF
lists. The extraction grounds every coupling below 0.1 fF, and those count
to the net's ground capacitance, which the check does not compare. A
one-off comparison of the total capacitance of every clock net (slow SPEF,
trial against R24's release; a scratch script, not committed) found that
``clknet_0_clk`` still gains 4.61 fF with the guard (2.40 fF of listed
coupling before and after, 192 fF in all) and ``clknet_6_41_0_clk``, which
has no non-default rule and so no guard, gains 8.69 fF from a rerouted data
net; no other clock net gains more than 4.2 fF. The ``clk`` registers' mean
moves 2 ps at the slow corner with these. This blind spot of the check, and
the clock nets without the rule, stay open.

A second own check, ``make eco-clock-shift`` (``scripts/eco_clock_shift.py``,
commit b2b437f), judges the effect instead of the cause. It compares every
clock pin's arrival on the ECO's database with the release's at each corner,
from the reports of ``make own-clock-corners`` (one corner a session), and
fails when a pin moves by more than 0.02 ns, under a tenth of the ``clk``
registers' 0.26 ns of skew, or when a pin is in only one of the reports. Its
fault case moves one register's pin by 0.05 ns in a copy of the slow report,
and the check fails on it. It was run on R26's databases on 25 December 2026,
with the release's arrivals measured anew (``make own-clock-corners
OWN_DIR=build/svc/checks_corners``, equal to the figures of the integration
notes) and the ECO's from R26's own checks, but not yet inside a whole ``make
signoff``. Shift of the ECO against the release, in ns:

====== ================== =============== ================ ===========
corner ``clk`` registers  largest         ``clk`` macros   ``pclk``,
       mean               (register)                       ``tck``
====== ================== =============== ================ ===========
slow   +0.0020            +0.0086         -0.0002, +0.0002 0
typ    +0.0013            +0.0052         -0.0002, +0.0001 0
fast   +0.0007            +0.0032         -0.0001, +0.0002 0
====== ================== =============== ================ ===========

The largest shift is at a register of the seam blender
(``u_seam_blend.delay_pixels[196]``, on the leaf net ``clknet_leaf_1505_clk``),
and 27,772 of the 28,310 clock pins move by at most 5 ps at the slow corner.
The coupling that the first check does not see therefore moves no clock pin
of E4 by more than 8.6 ps.

Extra DRC rules
---------------

``signoff run signoff/svc_eco1_drc.toml --only drc`` (the kit's main and
extra rules, ``build/signoff/svc_eco1_drc``) was started on E1's GDS at
15:13 and was stopped by the end of that session, about 100 min in, with no
verdict. An earlier start on release 1.0's GDS had been stopped after 25 min
to make room for the ECO's runs.

The same run on E3's GDS in R24 started at 21:04, beside E3's own checks
only. The extra rules run in six parts of one thread each. At 23:19, when
this record was last updated:

======= ============================== ========================================
part    rules                          result
======= ============================== ========================================
extra1  LU.a                           0 errors, 24.6 min
extra2  LU.d                           0 errors, 64.8 min
extra3  LU.d1                          0 errors, 57.8 min
extra4  LU.c, LU.c1                    0 errors, 80.7 min
extra0  179 rule outputs               still running after 119 min
extra5  Metal1 to Metal5 and fill,     0 errors, 37.4 min
        Via1 to Via4, slots (88 rule
        outputs)
======= ============================== ========================================

The main deck's well and front-end parts had ended with 0 items, and its
tiled part was still running. Five of the six extra parts have ended with no
error; extra0, with 179 of the extra rules' outputs, has no result, so the
extra rules stay open: no run since R5 has passed them whole. That run on
E3's GDS was stopped at 01:07 on 25 December with the other E3 runs, extra0
still without a result.

On the GDS of the guard trial (equal to E4's GDS but for the date records
of the library and its cells, by an own comparison of the records), the same
run started at 01:08 on 25 December beside R26. extra1 (LU.a) ended with 0
errors in 29.7 min. At about 02:06, while R26's sign-off ran its own DRC,
the kernel stopped the run out of memory (its processes had the highest
out-of-memory score, so that R26 would go on); the other parts have no
result on E4.

D1 to D3: the extra rules on E4 alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D1 is ``signoff run signoff/svc_eco1_drc.toml --only drc --out
build/signoff/svc_eco1_drc`` on R26's database (E4, release 1.1), with
nothing else on the machine but two minutes of the clock shift check's
timing sessions, 25 December 2026, 05:53 to 09:08. Sign-off first held the
GDS to the database (``gds/wires`` and ``gds/cells`` passed) and ran the
kit's main deck in three parts and the extra rules in six, at most four
KLayout processes at a time (about 22 GB in use when sampled). Every part but one
ended, each with no marker in its report database:

======= ================================== ============= ==========
part    rules                              markers       time
======= ================================== ============= ==========
wells   main deck, NWell and nBuLay tables 0             19.5 min
front   main deck, front-end tables        0             34.5 min
back    main deck, metal and via tables    0             34.1 min
extra1  LU.a                               0             25.2 min
extra2  LU.d                               0             72.3 min
extra3  LU.d1                              0             71.7 min
extra4  LU.c, LU.c1                        0             94.8 min
extra5  Metal1 to Metal5 and fill, Via1    0 (93 rules)  45.2 min
        to Via4, slots
extra0  179 rule outputs (wells, front     no result     stopped at
        end, devices, pads, seal ring,                   180 min
        MIM and others)
======= ================================== ============= ==========

extra0 runs on one thread in flat mode. It had not ended when sign-off's
time-out stopped it after 180 minutes, three times the default at the
patience of 3 that sign-off chose, so sign-off judged no rule: **drc error,
SIGNOFF FAIL** for ``svc_eco1_drc`` (``runs/signoff_d1_drc_excerpt.txt``).
The counts above are read from the kit deck's own logs and report databases
of the parts that ended, not from a sign-off verdict. The main deck has
passed on E4 inside R26's whole sign-off.

``signoff/svc_eco1_drc.toml`` now sets ``patience = 12``, which gives each
tool four times the time-out of D1 (commit eeb9154). D2 is the same command
with it, on the same database, started at 09:10; it was stopped with that
session before any part had ended, and has no result.

D3 is the same command again, with the configuration of commit eeb9154, on
the same database (GDS sha256 93d961ba...348b1, as in the excerpt), 25
December 2026, 10:37 to 14:37. Beside it ran only a KLayout run of the kit's
extra rule deck in deep mode, started at 11:14 as a fallback in case D3
could not end within the session, using about one core; it was stopped
unfinished at 14:38, once D3 had its verdict, and gave no result. Sign-off
held the GDS to the database again and ran every part to its end:

======= ================================== ============= ==========
part    rules                              markers       time
======= ================================== ============= ==========
wells   main deck, NWell and nBuLay tables 0             16.3 min
front   main deck, front-end tables        0             27.4 min
back    main deck, metal and via tables    0             28.2 min
extra1  LU.a                               0             25.9 min
extra2  LU.d                               0             70.6 min
extra3  LU.d1                              0             64.7 min
extra4  LU.c, LU.c1                        0             89.3 min
extra5  Metal1 to Metal5 and fill, Via1    0 (93 rules)  39.1 min
        to Via4, slots
extra0  179 rule outputs (wells, front     0 (194 rule   223.3 min
        end, devices, pads, seal ring,     lines)
        MIM and others)
======= ================================== ============= ==========

Sign-off's verdict: **drc PASS, 3 of 3 items** (``gds/wires``: 0 shapes of
the database missing from the GDS; ``gds/cells``: 0 cells differ; ``deck``:
862 KLayout rules run, 0 violations), 14,420 s, and SIGNOFF PARTIAL, since
``--only drc`` leaves every other check out
(``runs/signoff_d3_drc_excerpt.txt``). The kit's extra rules thus pass on
release 1.1's GDS, the first whole run of them since R5; no rule is broken,
so the ECO needs no fix for them. Sign-off notes what the run left out: the
kit's SRAM macros are black boxes, not checked inside, and the density rules
were not checked (``decks.density`` is not set in any configuration of the
project). extra0 took 223 min on its one thread, 43 min more than the
180-minute time-out of D1, in which it had shared the machine with the other
parts for most of its time.

Own checks on E1
----------------

``make eco-own-checks ECO_OWN_CHECKS="own-scan-sim own-mbist-sim
own-reset-sim own-utilization own-skew own-hold-buffers own-scan-chains"``
on E1 passed every check: scan shift through all 16 chains of the final netlist, MBIST through the TAP with every injected fault caught in its own fail bit, every control output known after reset in the patched RTL and both netlists, starting utilization 62.0%, core-domain skew 0.261 ns, hold buffers 0.55% (17,141 um2), chains of 1,766 to 1,767 flops with stitching 2.58%. The bench runs in four states and from
three random starts on the patched sources passed 12 of 12 each
(``runs/bench_runs.rst``). The view checks and the bench-figure check need
sign-off's output of the same database and were not run on E1 or E2.

R24: make signoff of both, with E3
----------------------------------

``make signoff SIGNOFF_RECORD=--record`` was started on a clean clone of
commit 7feb23b (``/var/cache`` scratch folder, 24 December 2026, 18:18). Its
release part built every stage of 1.0 to GDS in 26 min, and gave
**SIGNOFF PASS** for ``svc`` (28 checks passed; lock, frozen, rebuilt, levels,
faults and record had nothing to judge), with the 16 recorded figures equal
to R22's (``runs/signoff.csv`` unchanged) and a final DEF equal to R22's byte
for byte; every own check, view check and
fault case of the release passed. Held routing was written while that part
ran. The clone was then fast-forwarded to cda3f19, but the running target had
already routed the ECO's functional round with the old script, and the
repair round would have run the new one on it, so the target was stopped.
The ECO's part of the recipe was then run alone in the same clone at
cda3f19, from an empty ``build/svc_eco1``: ``make handoff``,
``signoff run signoff/svc_eco1.toml --record`` and ``make -k
eco-own-checks``. Between 7feb23b and cda3f19 only the ECO's scripts, its
sign-off configuration and the pending list changed; none of them is an
input of the release's part. R24 is therefore not one uninterrupted ``make
signoff``; one is still to be run.

Sign-off of E3 (``runs/signoff_r24_eco1_excerpt.txt``, 60 min):
**SIGNOFF PASS** for ``svc_eco1``, 29 checks passed, among them frozen (6 of
6 against the release's DEF), goals (8 of 8: cells added 59 of at most 70,
removed 0, moved 0, nets rerouted 166 of at most 180), routing, drc with the
main deck, lvs, rtl (7 of 7 on the patched RTL), equiv (6 of 6), bench,
gatesim, mutants and coverage on the patched sources, and slack (78 of 78:
setup +0.073 ns, hold +0.050 ns). Power 208.5 mW (release: 208.7 mW);
wirelength 12.819 m (release: 12.813 m).

``make -k eco-own-checks`` on E3 then passed every own check, view check and
fault case (exit status 0 for the whole ECO part, 84 min with the views and
sign-off): scan shift through all 16 chains of the final netlist, MBIST
through the TAP, every control output known after reset in the patched RTL
and both netlists, starting utilization 62.0%, core-domain skew 0.258 ns,
hold buffers 0.55% (17,141 um2), chains of 1,766 to 1,767 flops with
stitching 2.58%, bench figures (129 cycles a block, fill to pixel at most 13
cycles), the LEF, Liberty (each corner's view within 0.05 ns of sign-off's
port slacks), SDC, pin-order and SPEF checks of the views, the bench runs in
four states and from random seeds 1 to 3 (12 of 12 each), and each check's
fault case (16 of 16 failed on their bad inputs, as they must).

R25 and R26: make signoff of both, with E4
------------------------------------------

R25, ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
574631d (25 December 2026, 00:24), was stopped during the release part's
sign-off at 01:07, when the clock trunk spacing of E3 (above) was found,
since its ECO part would have rebuilt E3. It left no figures.

R26 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
551a811 (``/var/cache`` scratch folder, 25 December 2026, 01:08 to 04:04,
176.5 min, exit status 0, last line ``make signoff: sign-off of svc and
svc_eco1 and own checks PASS``), run without a break:

- Release part: every stage of 1.0 built to GDS, with a final DEF equal to
  R22's and R24's byte for byte; ``signoff run signoff/svc.toml --record``
  gave **SIGNOFF PASS** for ``svc``, 28 checks passed (lock, frozen, rebuilt,
  levels, faults and record had nothing to judge), its 16 recorded figures
  equal to R22's (``runs/signoff.csv`` unchanged for ``svc``;
  ``runs/signoff_r26_excerpt.txt``); every own check, view check and fault
  case passed.
- ECO part: ``make handoff`` built E4 with the guard (final DEF equal byte for
  byte to the trial's above) and its views; ``signoff run
  signoff/svc_eco1.toml --record`` gave **SIGNOFF PASS** for ``svc_eco1``, 29
  checks passed (``runs/signoff_r26_eco1_excerpt.txt``, 55 min):

  ========================= ===============================================
  check                     E4 in R26
  ========================= ===============================================
  frozen                    6 of 6: ports, pins, pin order, outline,
                            placement, clock tree, 0 changes each
  goals                     8 of 8: cells added 59 (at most 70), removed 0,
                            moved 0, nets rerouted 167 (at most 180), block
                            cycles 129 and 130, MBIST 5,157 cycles, die
                            6,465,215 um2
  slack                     78 of 78: setup +0.073 ns, hold +0.053 ns
  rtl, equiv                7 of 7 and 6 of 6, on the patched RTL
  routing, drc, lvs, ir     pass (the kit's main DRC deck)
  power                     208.5 mW; wirelength 12.820 m
  ========================= ===============================================

- ``make -k eco-own-checks`` on E4 passed: scan shift through all 16 chains
  of the final netlist, MBIST through the TAP with every injected fault
  caught in its own fail bit, every control output known after reset in the
  patched RTL and both netlists, starting utilization 62.0%, core-domain
  skew 0.263 ns, hold buffers 0.55% (17,141 um2), chains of 1,766 to 1,767
  flops with stitching 2.58%, block cycles 129 and fill to pixel at most 13
  cycles, the LEF, Liberty (741, 765 and 780 port checks within 0.05 ns of
  sign-off at slow, typical and fast), SDC, pin-order, SPEF and TAP-table
  checks of the views, the bench in four states and from random seeds 1 to
  3 (12 of 12 each), the clock coupling check (largest gain +0.00 fF on a
  net with a non-default rule), and the insertion delay and macro clock lead
  at three corners (lead 0.740, 0.442 and 0.276 ns at slow, typical and
  fast). Each check's fault case failed on its bad input, as it must.

The routed timing of E4 on sign-off's parasitics (``make
eco-routed-timing``) reads setup +0.0722 ns (``func`` and ``mbist``, slow)
and hold +0.0535 ns (fast, every mode), as the release's setup and 1 ps
better than its hold. Against E3, the recorded figures of ``svc_eco1`` change
in hold (+0.0535 ns against +0.0502 ns), power (208.526 mW against 208.535
mW) and wirelength (12.8203 m against 12.8191 m).

Release run of 1.1
------------------

``signoff run signoff/svc_eco1.toml --release --out
build/signoff/svc_eco1_release`` on R26's database, from a checkout of commit
551a811 with the locked limits, 25 December 2026, 03:48 to 04:48 (started
when R26's whole sign-off of E4 had ended, beside R26's own checks on E4):
**SIGNOFF PASS** for ``svc_eco1``, 31 checks passed, among them lock (2 of
2), frozen (6 of 6), goals (8 of 8), slack (78 of 78) and record (18 of 18,
against the figures of ``runs/signoff.csv`` at 551a811, which then held E3's
for ``svc_eco1``); rebuilt, levels and faults had nothing to judge
(``runs/signoff_release11_excerpt.txt``). The tag ``v1.1`` is on the commit
that records it.

Not done
--------

- The kit's density rules have not been run on E4's GDS: no configuration
  of the project sets ``decks.density``, and sign-off notes in D3 that
  density was not checked. The block has no metal fill; the integration
  notes leave fill and the density check to the SoC. The SRAM macros are the
  kit's black boxes in every drc run.
- The clock coupling check compares only the coupling that the SPEF lists;
  coupling below the extraction's 0.1 fF threshold is counted to ground and
  not compared, and clock nets without the non-default rule have no guard
  (section Clock trunk spacing (E4)). The clock shift check bounds the effect
  (at most 8.6 ps on any clock pin of E4), but it has run on R26's databases
  only, not yet inside a whole ``make signoff``.
- The RTL comparison still rests on 20,000 random cycles for 816 of 90,175
  compare points in the bilinear filters (sign-off's note).
