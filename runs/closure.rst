Closure runs (R6 to R10) and the first whole sign-off
=====================================================

First whole sign-off (on R5)
----------------------------

``signoff run signoff/svc.toml`` ran whole on the routed layout of R5 in 2 h
17 min, two of them in the kit's extra deck rules. Verdict FAIL. Every
layout check passed: grid, antenna, routing, DRC with the extra rules, LVS,
IR, power, parasitics, clocks, constraints and exceptions, as did equiv,
gatesim and coverage. Their only failures were rows of ``signoff/pending``
that no longer had anything under them. The misses were:

=========== =============================================================
check       miss
=========== =============================================================
slack       hold in shift and capture, -0.466 ns at the slow corner,
            2,104 endpoints, from configuration registers (pclk) to their
            shadow copies (clk)
electrical  4 reset pins of the mesh read registers at 2.643 ns slew
            (limit 2.507), 2 outputs at 323 fF (limit 300)
structure   55 constant AXI outputs and 12 unread inputs not listed
crossings   ``u_tap.test_mode``, reset by the ``trst_n`` pin, taken as the
            first stage of a reset synchroniser
mutants     25 of 30 caught in the draw over all modules (26 needed)
rtl         ``axi_wr_wlast``, whose reset was added after the layout
goals       129 cycles per block against 65 (P = 2)
record      no row yet in ``runs/signoff.csv``
=========== =============================================================

Causes and fixes
----------------

- Test-mode hold. The tester drives all three clocks from one waveform in
  shift and capture, so the crossings are synchronous there, while the flow's
  constraints cut hold across the domains. The flow now times hold between
  the domains with a zero minimum delay. Sign-off's modes keep their own
  constraints. Sign-off then found no hold miss in any mode (R7, R9, R10).
- Reset-pin slew. The mesh read registers had no reset, so their reset pins
  hung on tie nets that synthesis shares across the strip. The register now
  has a reset (RTL change, commit 5b106a7), and repair keeps slew and load
  15% inside their limits. Electrical passed in all modes (R9, R10).
- Fill-to-pixel bound. The fill buffer now moves two beats of one part in a
  cycle (commit 1d6339a). Its second output doubled the wires into the window
  channels, and global route overflowed by 928 tracks (R7). Channels of
  130 um instead of 100 brought it to 23 (R8) and 217 (R10).
- Via resistance. The platform's RC file, run in the router, overwrote the
  cut layers' resistance with 0.002 ohm, so the flow's extraction timed
  long nets through many vias as nearly free. Sign-off found one func setup
  miss of 0.068 ns (R9) on a path that the flow read at +0.9 ns. The cut
  layers now keep the LEF's values, and R10 met setup at sign-off.

Runs
----

===== ============================== ======= ======= ======= ================ ========== ================
run   change                         placed  routed  routed  global-route     sign-off   sign-off
                                     WNS     WNS     hold    overflow         setup      hold
                                     (ns)    (flow)  (flow)  (tracks)         (ns)       (ns)
===== ============================== ======= ======= ======= ================ ========== ================
R6    test-mode hold, lighter        -0.671  +1.051  -0.152  139, then 18     not run    not run
      reserves, WLAST reset
R7    two-beat fill buffer           -0.430  +0.967  -0.211  928, then 599    +0.032     +0.098
R8    R7 with 130 um channels        -0.238  +0.881  -0.219  216, then 23     not run    not run
R9    mesh read register reset       -0.352  +0.922  -0.203  267, then 232    -0.068     +0.086
R10   via resistance restored        -0.352  +0.922  -0.203  217              +0.000035  +0.082
===== ============================== ======= ======= ======= ================ ========== ================

Flow figures are at the slow corner for setup and the fast corner for hold,
from the flow's report with both corners in one session. Its hold reads
about 0.2 ns worse than sign-off's, which times one corner at a time, so the
routed slack is judged by sign-off (``--only slack,electrical`` on each
layout, and the whole run on R10). Overflow is given after the first global
route and after the incremental routes of repair. Every run ended detailed
routing and the ECO with no router violation. Sign-off's setup margin on R10
is 35 fs, on a single path.

Whole sign-off of R10
---------------------

The whole run (``signoff run signoff/svc.toml --record``, 36 min with the
extra deck rules left out) passed 26 checks, among them slack and electrical
in all four modes at three corners, DRC, LVS, antenna, routing, structure,
crossings, equiv, rtl, gatesim and coverage (98.9% of lines, 97.5% of
branches). Open: mutants (25 of 30) and the block-cycle goal (129 against
65). The IR check stopped, because ``signoff/svc_power.toml`` still held the
feed points of the R5 die; rewritten from the R10 die and run alone
(``--only ir``) it read 0.77% on VDD (9.19 mV) and 0.76% on VSS (9.11 mV)
against 1.6%. CI now checks that the committed feed points follow the die.

Mutants
-------

The first whole runs caught 25 of 30 mutants of the draw over all modules
(26 needed). The testbench gained checks written from the specification: no
AXI request between a frame's end and the next START, APB access and reset
through the test-mode bypass of the APB reset synchroniser, DONE held until a
late last write response, a seam geometry with a minified second camera that
fills the write queues three deep, and an ABORT right after a frame starts.
``signoff run signoff/svc.toml --only design,bench,coverage,mutants`` on the
frozen RTL then caught 26 of 30 over all modules and 17 of 20 in control
logic, with coverage unchanged (98.9% of lines, 97.5% of branches) and the
twelve runs at 12.3 s together.

The survivors, and why no test catches them:

========================================= ==========================================================
mutant                                    reason
========================================= ==========================================================
shadow bit never reset (``core_ctrl``)    the whole shadow copy is loaded at every start before any
                                          unit reads it
lead compare stuck at 1 (``fetch_issue``) at most 5 parts are ahead, so the distance never exceeds
                                          2 and the compare is always true
frame-last flag of queue entry 2          the last row's AW always leaves before the earlier row's
(``seam_rows``)                           response, and resets the end-of-frame count
MBIST command stage never reset           the command matters only in reset, where the wrapper's
(``mbist_stage``)                         own registers are reset too; every run clears the results
``!beat_last`` stuck at 0 in the fill     the beat behind a part's last beat cannot belong to the same
buffer's second move (``cam_engine``)     slot, since that slot's next part is not fetched yet
``advance[2]`` stuck at 1                 matters only for a stall with stages 2 and 3 in different
(``coord_interp``)                        rows, which P = 2 never makes (no case in 255 extra
                                          geometries)
``r_new`` never reset (``axi_rd``)        loaded with 0 on the first edge after reset; before that it
                                          only drops an idle flag that is read while an abort drains
========================================= ==========================================================

These rest on reasoning and on probes of the runs, not on proofs.

R10 is at RTL commit 5b106a7: 147,460 cells after synthesis, die 5090.40 x
1270.08 um from 62% starting utilization.
