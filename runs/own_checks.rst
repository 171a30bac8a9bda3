Own checks
==========

Sign-off does not trace scan chains, does not run MBIST through the TAP on the
netlist and does not measure several of the specification's targets. The
checks below cover that ground. Each has a make target in
``scripts/own_checks.mk`` and a ``-fault`` twin that feeds it a bad input and
succeeds only when the check fails on that fault. ``make own-checks`` runs
them all, ``make own-checks-faults`` all the twins.

The netlist simulations run in four states on the simulator of ``tools/``.
Standard cells are modelled from the slow Liberty functions, with non-blocking
flops, because the kit's own cell models let a flop behind a longer clock
branch see the new value of a flop behind a shorter one. The clock gates,
which Liberty gives no function, and the macro models are in ``tests/own``.
The macros run the kit's behavioural core.

Checks
------

======================= ===================================== ===================================================
target                  input                                 what is checked
======================= ===================================== ===================================================
``own-scan-sim``        final netlist, scan chain description SCAN_MODE through the TAP, then a pseudo-random
                                                              stream into each of the 16 chains with ``scan_en``
                                                              high. Each ``scan_out`` must repeat its
                                                              ``scan_in`` exactly the described length later,
                                                              and the description must hold every scan flop of
                                                              the netlist once.
``own-mbist-sim``       final netlist                         MBIST_RUN, a wait of 20,000 core cycles,
                                                              MBIST_STATUS. All 20 macros pass, then one stuck
                                                              bit in window macro 13 and in mesh macro 18 sets
                                                              exactly that fail bit. Each run pulses ``rst_n``
                                                              low from 10 ns before the Capture-DR edge for
                                                              100 ns: the results must keep their last copy, and
                                                              done must read 0 afterwards.
``own-reset-sim``       RTL, synthesized and final netlists   all resets together from an unknown start, then
                                                              each alone, with data inputs unknown. No control
                                                              output (the AXI valid, ready and last outputs,
                                                              ``apb_pready``, ``apb_pslverr``, ``irq``, ``tdo``,
                                                              ``tdo_en``) may be unknown at any core clock edge.
``own-utilization``     floorplan DEF                         cells and macros over the core, 62% within one
                                                              point
``own-skew``            final database, extracted             core-domain skew over the registers at the slow
                                                              corner, at most 0.7 ns, with the macros' clock
                                                              offset from the registers' mean beside it
``own-hold-buffers``    final DEF                             cells that hold repair inserted (``hold<N>``, and
                                                              any other delay cell), under 2% of the
                                                              standard-cell area
``own-scan-chains``     final DEF, scan chain description     the 16 chains traced in the DEF, lengths within
                                                              one flop, every scan flop in one chain, order as
                                                              described, and stitching at most 3% of the routed
                                                              wirelength
``own-bench-figures``   RTL testbench runs, sign-off bench    fill-to-pixel time at most 14 cycles, and cycles
                        logs                                  per block within 256 / P + 1
======================= ===================================== ===================================================

Stitching is counted in two parts. A net that only the chain uses (a scan
output, a lockup latch output, a buffered scan pin) counts with its routed
length. Where the chain taps a functional net, the stitch adds at most the
distance from the scan input to the nearest other pin of that net, and that
bound is what is counted, so the share is on the high side.

Fill-to-pixel time is measured at the block's pins: a monitor bound into the
testbench notes the cycle in which each R beat is accepted and recognizes the
beat by its data when it reaches an engine. An engine that waits for the first
group of a part starts the count with the beat that completes its footprint,
and when both engines wait, the later of their beats starts it. The count ends
with the part's first filtered pixel.

Results at global route
-----------------------

No routed layout existed when these runs were made. The checks therefore ran
on the newest stage, the clock tree and global route of 10:07, with the scan
chain description written from its database (``5_1_grt.odb``) by
``flow/scan_description.tcl`` and the clock arrivals taken with global-route
parasitics::

  make own-checks own-checks-faults OWN_NETLIST=build/svc/global_route.v \
    OWN_SCAN_DESCRIPTION=<description of 5_1_grt.odb> OWN_ROUTED_DEF=build/svc/global_route.def \
    OWN_CLOCK_STAGE=5_1_grt OWN_CLOCK_PARASITICS=global_routing

==================== ================================================ ================ =======
check                figure                                           target           verdict
==================== ================================================ ================ =======
scan shift           16 chains of 1754 and 1755 flops each return     length as        pass
                     their input after the described length, with     described
                     28,068 scan flops and 2 lockup latches
MBIST                all 20 pass; faults caught as ``02000`` (macro   exact fail bit   pass
                     13) and ``40000`` (macro 18); results kept
                     through the core reset
reset, four states   ``axi_wr_wlast`` unknown in all 986 samples, in  none unknown     FAIL
                     the RTL and both netlists; the other ten known
starting utilization 62.0% (core 6,198,297 um2, cells 2,716,358 um2,  62%              pass
                     macros 1,126,706 um2)
core-domain skew     0.372 ns over 25,929 registers; macros 0.953 ns  0.7 ns           pass
                     ahead of the registers' mean (global route of
                     11:53; the one of 10:07 gave 0.307 ns and
                     0.946 ns)
hold buffers         703 hold cells and 5 other delay cells,          under 2%         pass
                     7,060 um2, 0.23%
chain lengths        1754 to 1755 flops, order as described           within one flop  pass
stitching            419,486 um bound; no routed wires to compare     3%               not
                     with                                                              measured
fill to pixel        13 cycles in the workload, rotated and random    14 cycles        FAIL
                     runs, 19 in one part of the geometry run
cycles per block     129.0                                            129 at P = 2     pass
==================== ================================================ ================ =======

At the clock-tree stage with placement parasitics, before global route, the
same arrivals gave 0.081 ns of skew with the macros 0.805 ns ahead. Global
route parasitics move the registers' mean later by 0.11 ns, so the offset
grows to 0.946 ns. Against the global route's own total of 16,513,829 um the
stitching bound would be 2.5%.

Cycles per block are 129.0 both in the sign-off bench's workload run and in
the own run, the bound of a whole block at P = 2. The specification's 65 holds
only at P = 4. At P = 2 it is missed, and sign-off judges that figure.

Findings
--------

- ``axi_wr_wlast`` is loaded with the W data in a register without reset, so
  it is unknown until the first write. The AXI write rules allow any WLAST
  while WVALID is low, but the specification's rule is that no control output
  is unknown after reset. Resetting that one register clears it.
- In the geometry run (seed 8) engine 0 waited for a part whose completing
  beat was accepted at cycle 4953 and pushed into the fill buffer at cycle
  4955. The fill buffer still held earlier beats, the slot became ready only
  at cycle 4964 and the first pixel left at cycle 4972, 19 cycles after the
  beat. The engine's own assertion does not see this case, since it is armed
  only with an empty fill buffer. The earlier beats all belonged to the same
  part and drained one a cycle while the read port brought one a cycle. The
  fill buffer now moves two beats of one part in a cycle, and the assertion
  arms on every waited part; the same runs then measured at most 13 cycles
  (``make own-bench-figures`` on the changed RTL).
- In four states the first pixel pair of every row of block 0 is written as
  unknown data (``got 00 00 00 00`` in the testbench), in the committed RTL as
  well. The two-state runs of sign-off pass these pixels. The cycle figures
  above do not depend on pixel data, and the bench failures are listed in the
  run logs.

Bad inputs
----------

Each twin wrote its bad input from the real one and the check failed on it:

================================ ============================================ =====================================
twin                             bad input                                    check's failing line
================================ ============================================ =====================================
``own-scan-sim-fault``           one flop of chain 3 bypassed in a netlist    ``FAIL chain 3: returns its input
                                 copy (``tests/own/own_scan_fault.py``)       after 1754 shifts, the description
                                                                              gives 1755 flops``
``own-mbist-sim-fault``          a stuck bit in window macro 2 that the       ``FAIL fail bits 00004, expected
                                 testbench is not told about                  00000``
``own-reset-sim-fault``          ARVALID without reset                        ``UNKNOWN axi_rd_arvalid: 986 of 986
                                 (``tests/own/own_reset_fault.sh``)           samples, first at 102.9 ns``
``own-utilization-fault``        every ``sg13g2_a22oi_1`` twice in the        ``UTILIZATION FAIL: starting
                                 floorplan DEF                                utilization 67.3% against 62%``
``own-skew-fault``               one core register 0.8 ns late                ``SKEW FAIL: core-domain skew over
                                                                              the registers 0.926 ns against at
                                                                              most 0.7 ns``
``own-hold-buffers-fault``       the repair's ``rebuffer<N>`` cells renamed   ``HOLD BUFFERS FAIL: 209,536 um2,
                                 as hold cells                                6.90% of the standard-cell area``
``own-scan-chains-fault``        the last flop of chain 4 cut out of the DEF  ``chain lengths differ by 2 flops``,
                                                                              ``1 scan flops are in no chain``
``own-bench-figures-fault``      fill-to-pixel figures raised to 15 cycles    ``fill to pixel FAIL: at most 15
                                                                              cycles over 82 parts against 14``
================================ ============================================ =====================================

A twin passes only when its check's output shows the fault's own words, so a
check that fails for another reason does not count as having caught it.

Not checked
-----------

- Nothing here ran on the routed design, because it did not exist yet. The
  stitching share needs routed wires and is not measured.
- The scan shift check runs shift only. Capture, and the stuck-at coverage of
  the chains, are not simulated.
- The fill-to-pixel count sees only the parts for which an engine waited: 82
  in these four runs, 2 of them in the workload and rotated runs, where the
  engines are mostly ahead of the fill.
