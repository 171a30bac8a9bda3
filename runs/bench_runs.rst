Bench runs in four states and from random start states
======================================================

The self-checking testbench has twelve runs (the ``plusargs`` of the design
description's bench). All twelve were run in the simulator on the frozen RTL of
release 1.0 and on the ECO 1 copy of the sources, once in four states and
once for each of three random start states. The ECO copy is the one that
``make eco-sources`` writes under ``build/svc_eco1/sources``.

How the runs are made
---------------------

- ``make bench-four-state`` runs the twelve runs in four states.
- ``make bench-random-start`` runs them once per seed in ``BENCH_SEEDS``
  (default 1, 2 and 3). The design instance ``dut`` (module ``svc_top``) runs
  in two states and starts from values drawn from the seed, while the
  testbench stays in four states.
- Both take ``DESIGN_JSON`` (default ``design.json``) and write one log per
  run under ``build/svc/bench_runs`` or, for a description under ``build/``,
  beside it (``build/svc_eco1/bench_runs``). Four runs go side by side.
- A run passes when the simulator exits with 0, the log holds no
  ``BENCH FAIL`` line and its last line is ``BENCH PASS``. A missing log
  fails. The target fails if any run fails, and every seed runs.

What the random start draws was checked on a small probe module with the
kit's 64x64 SRAM model (not committed). Every variable inside the instance
starts from a drawn value: registers with and without a reset, arrays, and
the SRAM model's memory array and read register. Variables outside it stay
unknown. An unknown that the testbench drives into the instance reads as 0
there. The draw follows the seed of the start option alone, not the
simulator's own seed, and seeds 1 and 2 gave different values.

Results
-------

All runs were made on 2026-12-24 with the scripts that this record is
committed with, the frozen RTL's at commit c843643 and the ECO's after the
sweep fix below was added to the ECO's patches. Each cell gives the result of
one run. Before that fix the ECO copy failed ``apb`` alone, in four states
and from each seed, as the frozen RTL does.

================== ============ ============= ============ =============
run                frozen RTL,  frozen RTL,   ECO 1,       ECO 1,
                   four states  random start  four states  random start
                                seeds 1 2 3                seeds 1 2 3
================== ============ ============= ============ =============
workload           fail (rows)  pass          pass         pass
rotated            fail (rows)  pass          pass         pass
mbist seed 2       pass         pass          pass         pass
tap seed 3         pass         pass          pass         pass
apb seed 4         fail (rows,  fail (W1C)    pass         pass
                   W1C)
resets seed 5      fail (rows)  pass          pass         pass
reset_sweep seed 6 fail (rows)  pass          pass         pass
axi seed 7         fail (rows)  pass          pass         pass
geometry seed 8    fail (rows)  pass          pass         pass
order seed 9       fail (rows)  pass          pass         pass
random seed 10     pass         pass          pass         pass
random seed 11,    pass         pass          pass         pass
8 frames
**runs failed**    **8 of 12**  **1 of 12**   **0 of 12**  **0 of 12**
                                each seed                  each seed
================== ============ ============= ============ =============

The commands were:

========================= =====================================================================
column                    command
========================= =====================================================================
frozen, four states       ``make bench-four-state``
frozen, random start      ``make bench-random-start``
ECO 1, four states        ``make bench-four-state DESIGN_JSON=build/svc_eco1/design.json``
ECO 1, random start       ``make bench-random-start DESIGN_JSON=build/svc_eco1/design.json``
========================= =====================================================================

Unknown rows on the frozen RTL
------------------------------

In four states, eight runs fail with the first pixel pair of all eight rows
of block 0 wrong. The first failing line of the ``workload`` run
is::

    BENCH FAIL cycle 1230: block 0 (view 0, x 0, y 0, 1 parts) row 0 pair 0 at 0x40000000: expected Y0 U Y1 V c5 cc b3 a7, got 00 00 00 00

The data on the W channel is unknown. The testbench's memory model keeps
write data in two states, so it reads back as 00. In the ``rotated`` run the
same pair is also wrong in blocks 1 to 3, and the testbench stops after 25
failures. The ``workload`` and ``order`` runs also report that the memory at
0x40000000 does not hold the last row written there.

From random start states the frozen RTL passes every run but ``apb`` for all
three seeds, and no pixel is wrong. The unknown
therefore carries no weight in two states. The second camera's window words
that no fill has written hold some value, and their weight of 0 removes it
from the sum. ECO 1 takes these pixels only for blending groups, and in four
states the rows then pass in every run.

The ``apb`` run
---------------

Before the fix the ``apb`` run failed on both designs in every mode with::

    W1C sweep: DONE kept 0 times, cleared after setting 14 times
    BENCH FAIL W1C sweep did not straddle the setting of DONE

The sweep writes the W1C of DONE at 14 offsets, half a ``pclk`` apart, and
must see the write win before DONE is set and lose when both meet. It
counted from the last write response of the frame. DONE is set about 3.4
``pclk`` cycles after that response (last B at 74,423 ns, DONE set at
74,490 ns in the first sweep frame), while the earliest write of the sweep
took effect at 74,510 ns, so no offset came before the set. In sign-off's
simulator the run passed (kept 3 times, cleared 11 times), since its frames
end at other phases of ``pclk`` against ``clk``. The sweep now counts from
the moment the last row's data has been seen, ahead of the write response
(``eco/tb_w1c_sweep.patch``, part of ECO 1's bench). The run then passes in
both simulators: kept 4 times and cleared 10 times here, kept 6 and cleared
8 times in sign-off's bench check (``signoff run signoff/svc_eco1.toml
--only design,bench``). The frozen bench keeps the old sweep, so the frozen
RTL still fails ``apb`` in these targets; release 1.0's own sign-off bench
passes it.

Fault cases
-----------

Each check has a twin that applies a deliberate test bug from
``tests/own/`` to a further copy of the ECO sources
(``build/svc_eco1/bench_fault``) and passes only when the check fails on the
expected line.

============================= ============================ ============================================
test bug                      run                          result
============================= ============================ ============================================
``frame_count`` without reset four states                  11 of 12 fail, twin passes
``done_request`` without      random start, seeds 1 2 3    11 of 12 fail for each seed, twin passes
reset
``done_request`` without      four states                  1 of 12 fail (``apb`` alone), fault missed
reset
``done_request`` without      random start, seeds 5 6      1 of 12 fail (``apb`` alone), fault missed
reset
``done_request`` without      zero start                   1 of 12 fail (``apb`` alone), fault missed
reset
============================= ============================ ============================================

The twins are ``make bench-four-state-fault`` (patch
``tests/own/bench_unreset_frame_count.patch``, expected line
``unknown PSLVERR or PRDATA on 0x014``) and ``make bench-random-start-fault``
(patch ``tests/own/bench_unreset_done_request.patch``, expected line
``workload: IRQ_STATUS 0x02, expected 0x01``).

The ``done_request`` register of the core control raises the end of a frame
towards the APB side. Without its reset, a start value of 1 reports a frame
end that never ran, and the next frames read ABORTED (0x02) where DONE is
expected. In four states the unknown start value raised nothing that the
testbench saw, and a start at 0 is the reset value, so only a random start
finds it. Seeds 1, 2 and 3 draw a 1 for it and seeds 5 and 6 draw a 0. We
read this from the register at 1 ns in runs with a probe module (not
committed). A fault of one bit is found only by the seeds that draw its bad
value, so more seeds give more cover. The four-state and seed 5 and 6 runs of
this copy were ``make bench-four-state`` and ``make bench-random-start
BENCH_SEEDS='5 6'``, each with
``DESIGN_JSON=build/svc_eco1/bench_fault/bench_unreset_done_request/design.json``.
The zero start was run through the simulator's start option by hand on the
same change and has no make target.

Not checked
-----------

- The netlists were not run from random start states.
- The testbench's own state is not randomised, and the resets are applied
  as the testbench applies them. Whether each reset at its minimum length
  clears every state that a random start leaves was not assessed beyond the
  twelve runs.
