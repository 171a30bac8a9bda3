Runs
====

Every run below is at full size, slow corner (1.08 V, 125 C), with 5% OCV on
cells and nets and 3% setup uncertainty, scan flops swapped in and the RTL's
clock gates in place. Placed timing is the flow's own estimate with ideal
clocks, so hold before the clock tree is only indicative. Overflow is counted
against the capacity left after the global router's layer adjustments. Runs
T1 to R4 stopped at placement or global route; from R5 on every run reached
detailed routing and GDS, and the DRC column counts the router's checker
(marked *) or sign-off's DRC deck.

===== ================ =========== ======== ======== ========== ================= ===== ===========================
run   stage reached    WNS (ns)    TNS (ns) hold     cells      overflow          DRC   area (um2)
                                            WNS (ns) (synth.)   (tracks / edges)
===== ================ =========== ======== ======== ========== ================= ===== ===========================
T1    placement        +0.392      0        -0.652   172,446    not run           --    4,524,475 placed
T2    placement        -1.965      -99.98   -0.661   168,188    not run           --    4,477,932 placed
T3    placement        +0.037      0        -0.663   167,072    not run           --    4,456,899 placed
R1    placement        -0.043      -0.160   -0.660   169,116    not run           --    3,896,835 synth.
R2    global route     +0.335      0        -0.661   167,383    2,020 / 1,699     --    4,460,885 placed
R3    global route     +0.407      0        -0.657   141,297    3,435 / 2,677     --    4,082,356 placed
R4    global route     -6.793      -182.6   -0.615   141,297    42,196 / 27,154   --    4,082,565 placed
R5    routed, GDS      +1.081      0        -0.076   140,985    275 / --          0 *   4,165,285 placed
R6    routed, GDS      -0.671      -        -0.152   --         139 / --          0 *   4,259,764 placed
R7    routed, GDS      -0.430      -        -0.211   147,176    928 / --          0 *   4,308,218 placed
R8    routed, GDS      -0.238      -        -0.219   --         216 / --          0 *   4,319,491 placed
R9    routed, GDS      -0.352      -2.363   -0.203   147,460    267 / --          0 *   4,270,997 placed
R10   routed, GDS      -0.352      -2.363   -0.203   147,440    217 / 215         0     4,284,284 placed
R11   routed, GDS      not kept    --       +0.012   --         85 / 84           0 *   4,342,523 final
R12   ECO round 2      not kept    --       --       --         67 / 67           --    4,327,815 final
R13   routed, GDS      -1.505      -2.573   +0.070   --         2 / 2             0 *   4,337,074 final
R14   global route     -1.505      -2.573   --       --         19 / 19           --    --
R15   global route     not kept    --       --       --         14 / 14           --    --
R16   routed, GDS      -0.402      -2.287   +0.051   147,440    14 / 14           0 *   4,292,709 final
R17   make signoff     -0.402      -2.287   +0.050   147,440    14 / 14           0     4,292,968 final
R18   routed, GDS      -0.489      -6.136   +0.056   --         1 / 1             --    4,286,482 final
R19   placement        -0.402      -2.287   --       --         not run           --    --
R20   make signoff     -0.402      -2.287   +0.050   147,440    41 / 41           --    4,293,059 final
R21   global route     +0.333      0        --       147,440    0 / 0             --    --
R22   make signoff     +0.333      0        +0.053   147,440    0 / 0             0     4,242,428 final
R23   make signoff     +0.333      0        +0.053   147,440    0 / 0             0     4,242,428 final
E1    ECO 1 on R23     --          --       +0.053   146,913    --                0 *   --
E2    ECO 1 on R23     --          --       +0.053   146,913    --                0 *   --
R24   make signoff     +0.333      0        +0.053   147,440    0 / 0             0     4,242,428 final
E3    ECO 1 on R24     --          --       +0.050   146,913    --                0     --
R25   make signoff     --          --       --       147,440    0 / 0             --    stopped in sign-off, for E4's fix
R26   make signoff     +0.333      0        +0.053   147,440    0 / 0             0     4,242,428 final
E4    ECO 1 on R26     --          --       +0.053   146,913    --                0     --
R27   routed, GDS      -0.333      -4.717   +0.058   148,440    77 / 72           0 *   4,320,549 global route
R28   routed, GDS      -0.297      -0.297   --       148,440    0 / 0             0 *   --
R29   make signoff     --          --       --       148,440    --                --    stopped in sign-off
R30   make signoff     -0.306      -0.306   +0.061   148,440    0 / 0             0     4,301,191 final
R31   make signoff     --          --       --       148,440    --                --    stopped in the flow
R32   make signoff     --          --       --       148,440    0 / 0             --    stopped in sign-off
R33   make signoff     -0.306      -0.306   +0.062   148,440    0 / 0             0     4,301,309 final
R34   make signoff     -0.296      -0.296   +0.051   148,440    0 / 0             0     4,277,317 final
D1    DRC of E4        --          --       --       --         --                --    extra rules: time-out, no verdict
D2    DRC of E4        --          --       --       --         --                --    stopped with the session
D3    DRC of E4        --          --       --       --         --                0     extra rules: drc PASS
===== ================ =========== ======== ======== ========== ================= ===== ===========================

Areas include the 20 macros (1,126,706 um2). WNS and TNS at global route are
given in the records, since no repair follows the trial route.

From R5 on, WNS is placed setup and hold is the flow's own routed fast-corner
figure, which up to R10 read about 0.2 ns worse than sign-off's. From R11 on
the flow times the routed layout on sign-off's parasitics, one mode and
corner at a time, and its hold figure is sign-off's own (R14 and R15 stopped
at the flow's overflow check). Sign-off's own
figures for R7, R9 and R10 are in ``closure.rst``; R10 met setup (+0.000035
ns) and hold (+0.082 ns) in every mode and corner at sign-off, and passed the
kit's main DRC deck and LVS. A DRC count marked * is the router's own checker.

Records:

- ``flow_bringup.rst``: T1 to T3, on RTL that was still changing; the derates
  that the flow's own constraint file lost, and the tie cells that pushed the
  floorplan off 62%.
- ``first_placement.rst``: R1 and R2, the first placements of the design.
- ``reference_placement.rst``: R3, the reference placement and global route
  on a frozen copy of the RTL at P = 2, and R4, a channel density limit that
  was tried and dropped.
- ``floorplan_check.rst``: the floorplan check failing on a deliberately
  faulty DEF.
- ``first_route.rst``: R5, scan chains, the macro clock branch, the first
  detailed route and GDS.
- ``pixels_per_cycle.rst``: the choice of P = 2.
- ``own_checks.rst``: the project's own checks and their fault inputs.
- ``closure.rst``: the first whole sign-off (on R5), R6 to R10 and the
  whole sign-off of R10.
- ``eco1.rst``: E1 and E2, ECO 1 on R23's routed database (55 and 56 cells
  added, none moved or removed; WNS and TNS are the release's, since the ECO
  is not placed anew, and hold is the flow's routed figure on sign-off's
  parasitics), and R24 with E3, ECO 1 with held routing on R24's database
  (59 cells added, 166 nets rerouted; hold and DRC are sign-off's), and R26
  with E4, release 1.1: held routing that keeps the clock trunks'
  non-default spacing (59 cells added, 167 nets rerouted).
- ``closure_signoff.rst``: R11 to R23, the ``make signoff`` runs R17, R20,
  R22 and R23 and the release run: the flow's timing on sign-off's parasitics,
  the global-route overflow and its fix, the hold buffers, the scan order
  and the signed-off figures.
- ``release12.rst``: R27 to R34, the layouts of the repaired RTL, the cases
  that release 1.1 failed with their repairs and tests, the fill-to-pixel
  measurement, the read-latency runs, the restored constraints, the mutant
  survivors and the release run; R34 is release 1.2.
- ``handoff.rst``: the hand-off views and their checks.
- ``signoff_r5_excerpt.txt`` and ``signoff_r10_excerpt.txt``: the check
  lines of the two whole sign-off runs.
- ``signoff_r17_excerpt.txt`` and ``signoff_r17_paths.txt``: the check
  lines and the worst paths of the whole sign-off of R17.
- ``signoff_r22_excerpt.txt`` and ``signoff_r22_paths.txt``: the check
  lines and the worst paths of the whole sign-off of R22, the signed-off
  layout; ``signoff_release_excerpt.txt``: the check lines of the release
  run on the same database.
- ``signoff_r24_excerpt.txt`` and ``signoff_r24_eco1_excerpt.txt``: the
  check lines of the whole sign-offs of release 1.0 and of ECO 1 (E3) in R24.
- ``signoff_r26_excerpt.txt`` and ``signoff_r26_eco1_excerpt.txt``: the
  check lines of the whole sign-offs of release 1.0 and of ECO 1 (E4,
  release 1.1) in R26; ``signoff_release11_excerpt.txt``: the check lines of
  the release run on E4.
- ``signoff_d1_drc_excerpt.txt``: the output of run D1, sign-off's drc with
  the kit's extra rules on E4's GDS, and the end lines of the kit deck's
  parts that ended (``eco1.rst``, Extra DRC rules).
- ``signoff_d3_drc_excerpt.txt``: the output of run D3, the same command
  with patience 12 (drc PASS), and the end lines of every part of the kit
  deck (``eco1.rst``, Extra DRC rules).
- ``signoff_r33_excerpt.txt`` and ``signoff_r34_excerpt.txt``: the check
  lines of the whole sign-offs of R33 and R34 (release 1.2);
  ``signoff_release12_excerpt.txt``: the check lines of the release run on
  R34.
- ``signoff.csv``: the main figures of the whole sign-off of R34 (``svc``)
  and of E4 (``svc_eco1``, R26), written by ``signoff run ... --record``;
  sign-off's record check compares later runs with it.
