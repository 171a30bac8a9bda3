# Ruhr-SVC

Ruhr-SVC is the surround-view compositor of an automotive vision SoC. It warps four cameras through sparse meshes into up to four output views, one 32x8 block at a time: two camera engines with bilinear filters, a seam blender, a 256-bit AXI4 read manager and a 128-bit AXI4 write manager, APB4 configuration, an IEEE 1149.1 TAP, full scan and memory BIST. It is one flat block, `svc` (top `svc_top`), in IHP SG13G2 at a 128 MHz core clock, with 20 SRAM macros. This build has `PIXELS_PER_CYCLE` (P) = 2: each engine filters two output pixels a cycle, a block takes 129 cycles, and four 1920x1080 views run at about 30 frames/s (two views at 60). P = 4 would take 65 cycles a block and 60 frames/s for four views, but it came to 169,116 cells against the 147,440 of P = 2 (`runs/pixels_per_cycle.rst`), which is why P = 2 was built.

![Floorplan of layout R34, release 1.2: window and mesh SRAMs, window channels, logic band, pin groups and supply taps](doc/images/svc_floorplan.png)

## Releases

The current release is **1.2** (tag `v1.2`), signed off: a new layout of the repaired RTL (R34), which `make signoff` passes from a clean clone with SIGNOFF PASS and every own check, and whose release run gave SIGNOFF PASS.

Release 1.1 fails seven cases with legal input, and the RTL of release 1.2 repairs them:

- a core reset while the done request crossed could report an aborted frame as DONE, or drop a frame's errors (the done's tag, abort flag and errors, and the MBIST results, now hold through a core reset);
- a START accepted just as the core granted MBIST was never run and was reported ABORTED (it now stays pending and runs after the MBIST run, ending with DONE);
- after a TAP reset, MBIST_STATUS read an earlier run's pass, and a status read as a run ended showed done beside the previous fail bits (the TAP takes a done only after it has seen it low with its run requested, and bit 0 is set with the copy);
- at P = 2 a first pixel could leave 15 cycles after the completing beat, against the limit of 14 (the fill buffer now drains word by word into the macros' write queues);
- the engines' `fill_to_pixel` assertion and the footprint stage's handshake assertions fired on legal input.

Each case has a test in the bench that fails on 1.1's RTL (`runs/release12.rst`). The same layout times `scan_en` in the `capture` mode against its 20 ns budget, and the own skew check measures the core-domain skew over every sink of the core clock as well as over the registers; the first is met, the second is a miss listed in `signoff/pending`. The buffer of every signal port stands at its pin. Release 1.1's ECO 1 is part of the RTL now.

| | release 1.2 (current, `main`) | release 1.1 | release 1.0 |
|---|---|---|---|
| RTL | repaired RTL (ECO 1's patch and the repairs, commits 6342a9e to 015b420) | frozen RTL with the patches in `eco/` | frozen RTL, commit 5b106a7 |
| layout | R34, the flow from synthesis on (picture above) | E4: ECO 1 on 1.0's database | R22 |
| whole sign-off | SIGNOFF PASS, 28 checks (R34, `runs/signoff_r34_excerpt.txt`) | SIGNOFF PASS (R26) | SIGNOFF PASS (R22, R23, R24, R26) |
| `make signoff` | passed (R34, 88 min) | passed (R26) | passed (R22 to R26) |
| release run | SIGNOFF PASS on R34 (`runs/signoff_release12_excerpt.txt`) | SIGNOFF PASS on E4 | SIGNOFF PASS on R22 |
| kit's extra DRC rules | not run on this GDS | drc PASS (run D3, 240 min) | last run whole on R5 |

Releases 1.1 and 1.0 are rebuilt at their tags: `make signoff` at `v1.1` (commit 021e52b) builds 1.0 and ECO 1 on its database and signs off both. Their ECO scripts and patches (`eco/`, `scripts/eco.mk`, `flow/eco_functional.tcl` and the other `flow/eco_*.tcl` files of ECO 1, `signoff/svc_eco1*.toml`) stay in the tree for that, outside the build and CI of `main`, and `eco/` no longer applies to the RTL, which holds its patch. `signoff/svc_eco2.limits.toml` holds the locked limits for a second ECO; the repairs were made as a new layout instead, so no configuration includes it.

## RTL

The RTL on `main` is that of commit 015b420. It differs from 1.0's frozen RTL (commit 5b106a7) only by ECO 1's patch and the repairs above, each with a failing test as its reason.

| figure | value | run |
|---|---|---|
| cells after synthesis | 148,440 (28,302 registers) | R34 |
| standard-cell area, routed | 3,150,611 um2 | R34 |
| macro area | 1,126,706 um2 (16 of 64x64, 4 of 512x32) | R34 |
| die | 5090.40 x 1270.08 um (6,465,215 um2), core 5070.24 x 1247.40 um, the outline of the RTL freeze | R34 |

## Targets and results

The column for 1.2 is layout R34 (`make signoff SIGNOFF_RECORD=--record` on a clean clone of commit 1efda9c); the column for 1.1 repeats its figures (E4, R26).

| target | specification | release 1.2 (R34) | release 1.1 (E4, R26) | result of 1.2 |
|---|---|---|---|---|
| setup, four modes, three corners | WNS >= 0 at 128 MHz | +0.123 ns (func and mbist, slow corner); the flow's routed timing +0.122 ns | +0.073 ns | pass |
| hold, four modes, three corners | WNS >= 0 | +0.051 ns (fast corner); the flow +0.051 ns | +0.053 ns | pass |
| `scan_en` in a signed-off mode | 20 ns budget, setup and hold | timed in `capture`: setup +1.40 ns (slow), hold +0.16 ns (fast) at the SE pins and clock-gate enables | held by case analysis in every mode, not timed | pass |
| slew, capacitance, fanout | within limits | 37 of 37 items | 37 of 37 | pass |
| crossings bounded and listed | every crossing | 17 of 17, 33 of 33 (constrained), 3 of 3 (exceptions) | the same | pass |
| DRC (kit's main deck), LVS, antenna, routing | clean | clean | clean | pass |
| kit's extra DRC rules | clean | not run on this GDS | 0 markers (run D3) | not run |
| equivalence of the routed netlist with the RTL | equal | equal, with scan_en = 0; 811 of 90,277 compare points rest on 20,000 random cycles, not a proof | 816 of 90,175 | pass (sign-off's note) |
| static IR drop at the workload's power | <= 1.6% | VDD 0.849% (10.2 mV), VSS 0.844% (10.1 mV) | VDD 0.754%, VSS 0.725% | pass |
| power, workload | | 211.8 mW at the typical corner | 208.5 mW | |
| die area | <= 6,466,000 um2 | 6,465,215 um2 | the same | pass |
| block cycles, sustained four views | <= 130 at P = 2 | 129.0 | 129.0 | pass |
| block cycles, every block split (20 degrees) | <= 130 at P = 2 | 130.0 | 130.0 | pass |
| cells | about 105,000 | 148,440 at synthesis (28,302 registers) | 1.0's 147,440 plus 59 | over the estimate |
| starting utilization | 62% | 62.1%, the core sized for a given area to keep the outline | 62.0% | pass (own check) |
| core-domain skew over the registers | <= 0.7 ns | 0.231 ns (slow corner) | 0.263 ns | pass (own check) |
| core-domain skew over every sink of the core clock | <= 0.7 ns | 1.026 ns at the slow corner (registers 1.878 to 2.109 ns, macro clock pins from 1.083 ns); 0.628 ns typical, 0.389 ns fast | 1.08 ns (slow), not counted | **miss** (own check, listed in `signoff/pending`): the macro clock pins are clocked ahead of the registers by design |
| hold buffers | < 2% of cell area | 0.91% (28,809 um2) | 0.55% | pass (own check) |
| scan | 16 chains within one flop, stitching <= 3% of wirelength | chains 0 to 4 of 1,769 flops, 5 to 15 of 1,768, 2 lockup latches; stitching 2.43% | 1,766 or 1,767 flops, 2.58% | pass (own check) |
| scan shift, MBIST, four-state reset on the final netlist | pass | all 16 chains, all 20 macros with a fault caught, every control output known | pass | pass (own checks) |
| bench in four states and from random starts | every run passes | 12 of 12 in four states, and 12 of 12 from each of seeds 1 to 3 | 12 of 12 each, on 1.1's bench | pass |
| repaired cases | a failing test each on 1.1 | the `mbist`, `resets`, `axi` and `geometry` runs fail on 1.1's RTL and pass on main | -- | pass |
| fill to first pixel | <= 14 cycles | at most 14 over 147 waited parts of the bench (own monitor); at most 14 over about 120,000 waited parts in scratch frames (P = 2) | 15 in about 1 of 24,000 waited parts | pass (own check, measurement) |
| MBIST | <= 20,000 core cycles | 5,157 | 5,157 | pass |
| coverage | 90% of lines and branches | 99.1% lines, 98.1% branches | 98.9%, 97.5% | pass |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | the same | pass |
| global-route overflow before detailed routing | none | none (Metal2 keeps no reserve) | -- | pass (own check) |
| placed setup WNS | no worse than -0.39 ns | -0.296 ns, flow estimate before the tree | -- | pass (own check) |
| hand-off views | each checked | abstract, Liberty at three corners (each port within 0.05 ns of sign-off), SDC of four modes, pin order, SPEF and TAP table pass | each passed | pass (own checks) |

## State

Done in release 1.2: the seven cases that release 1.1 fails are repaired in the RTL, each with a bench test that fails on 1.1; the specification, interface and integration notes say what the repaired design does; `scan_en` is timed in the `capture` mode; the layout R34 is built from a clean checkout with the outline of the RTL freeze and every port buffer at its pin, routed with no global-route overflow and no router violation, signed off whole with SIGNOFF PASS, and passes every own check and view check.

Open, with figures (`signoff/pending`):

- the core-domain skew over every sink of the core clock, 1.026 ns at the slow corner against 0.7 ns, because the macro clock pins lead the registers by design (0.231 ns over the registers alone);
- the split-block cost at P = 4, the fill-to-pixel bound at P = 4 (17 cycles in scratch runs; at P = 2 at most 14 by measurement, not by proof) and placed setup and hold before the clock tree (-0.296 and -0.483 ns, repaired after it).

Open besides: the kit's extra DRC rules and density rules, not run on this GDS; sign-off's RTL comparison rests on random simulation for 811 compare points in the bilinear filters; the flow's own constraints bound `scan_en` by a 20 ns maximum delay and cut its hold, so its tree is a chain of small cells (16.8 ns at the slow corner) and its hold in `capture` (+0.16 ns at the fast corner) is met without repair; mutant survivor 93 (the fill buffer's second-beat join) changes only the fill-to-pixel time, which the RTL's assertion catches but no check of the bench at the pins, and the other six survivors are equivalent (`runs/release12.rst`, section Mutant survivors); the bench's frame time limit (40 `pclk` cycles a block) is shorter than a block at P = 2, so frames of more than about 190 blocks would time out (the bench's own frames are far smaller).

## Releases 1.1 and 1.0

Release 1.1 (tag `v1.1`) is release 1.0's routed layout with ECO 1, which removed the unknown write data of the first block after a reset in four-state simulation. Its whole sign-off and release run passed (R26), and the kit's extra DRC rules passed on its GDS (run D3). Release 1.0 (tag `v1.0`) is the layout of R22. Both fail the seven cases above. Their records are `runs/eco1.rst` and `runs/closure_signoff.rst`, and their check lines `runs/signoff_r26_excerpt.txt`, `runs/signoff_r26_eco1_excerpt.txt`, `runs/signoff_release11_excerpt.txt`, `runs/signoff_d3_drc_excerpt.txt`, `runs/signoff_r22_excerpt.txt` and `runs/signoff_release_excerpt.txt`.

## Hand-off

`make views` writes, into `build/svc/handoff`, the GDS with the macros' layout, the LEF abstract with the twelve supply taps, Liberty for the slow, typical and fast corners, the final netlist, SPEF at the slow and fast corners, SDC for each mode, the pin order, the scan chain description and the TAP instruction table. `make handoff-checks` checks each view against the layout and sign-off (`runs/handoff.rst`). The chip team's questions are answered in `doc/integration.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/svc.toml --only lock,design,bench,coverage,mutants`, the twelve bench runs in four states with their fault case, the flow at full size from synthesis through detailed routing, the routed repair rounds and GDS, `signoff run --early` on the placed DEF, equivalence of the routed netlist with the RTL, the floorplan, routing, overflow and power-source checks with their fault cases, the placed slack check against `signoff/pending`, and `signoff run --only slack,electrical` on the routed layout.

The sign-off of the block is `make signoff`: every stage from a clean checkout, the routed timing of each mode and corner, the hand-off views, `signoff run signoff/svc.toml` whole, the own checks (among them the scan shift and MBIST simulations of the final netlist and the skew check) and the view checks with their fault cases, the bench runs in four states and from three random starts with their fault twins, and the clock arrivals at three corners. It fails unless sign-off says SIGNOFF PASS and every check passes; a miss that `signoff/pending` lists passes its own check as open, and the table above counts it as a miss. R34 took 88 min on a clean clone, of which the whole sign-off step took 44 min (memory use was not sampled). The kit's extra DRC rules run with a variant configuration and `--only drc`; on release 1.1's GDS that took 240 min and about 27 GB (`signoff/svc_eco1_drc.toml`, run D3). Other targets: `make synth floorplan place cts global-route route eco final routed-timing views`, `make bench-four-state bench-random-start` (with `DESIGN_JSON`), `make own-checks own-checks-faults own-clock-corners handoff-checks handoff-checks-faults`, `make floorplan-picture congestion-picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout and the IHP SG13G2 kit.
