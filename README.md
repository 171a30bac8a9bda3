# Ruhr-SVC

Ruhr-SVC is the surround-view compositor of an automotive vision SoC. It warps four cameras through sparse meshes into up to four output views, one 32x8 block at a time: two camera engines with bilinear filters, a seam blender, a 256-bit AXI4 read manager and a 128-bit AXI4 write manager, APB4 configuration, an IEEE 1149.1 TAP, full scan and memory BIST. It is one flat block, `svc` (top `svc_top`), in IHP SG13G2 at a 128 MHz core clock, with 20 SRAM macros. This build has `PIXELS_PER_CYCLE` (P) = 2: each engine filters two output pixels a cycle, a block takes 129 cycles, and four 1920x1080 views run at about 30 frames/s (two views at 60). P = 4 would take 65 cycles a block and 60 frames/s for four views, but it came to 169,116 cells against the 147,440 of P = 2 (`runs/pixels_per_cycle.rst`), which is why P = 2 was built.

![Floorplan of the signed-off layout R22: window and mesh SRAMs, window channels, logic band, pin groups and supply taps](doc/images/svc_floorplan.png)

## Releases

The current release is **1.0** (tag `v1.0`), signed off as described below. **Release 1.1 is in progress**: it is ECO 1, a functional ECO on the routed database of 1.0 that removes the unknown write data of the first block after a reset (in four-state simulation the first rows of block 0 were written as X). The source is the second camera's engine, which in a block with one camera reads window words that no fill has written and passes them to the blender, where their weight of 0 multiplies them. In silicon that weight is exactly 0, so 1.0 writes the right pixels (two-state runs from random register and memory contents pass, `runs/bench_runs.rst`), but a gate-level simulation of the chip sees unknown W data after every reset. ECO 1 takes the second camera's pixels into the blend only for blending groups (`eco/`, `runs/eco1.rst`, specification section Seam blend). Its layout, E3, is signed off as a whole run (SIGNOFF PASS); the uninterrupted `make signoff` from a clean checkout, the release run and the tag `v1.1` are still to come.

| | release 1.0 | release 1.1 (ECO 1), so far |
|---|---|---|
| RTL | frozen RTL, commit 5b106a7 | frozen RTL with the patches in `eco/`, applied by `make eco-sources` |
| layout | R22 (86a5d0b), rebuilt equal by R23 (ec38c7f) and R24 (7feb23b) | E3 in R24 (scripts of commit cda3f19): the ECO stage on R24's 1.0 database, with every other net's wiring held while the change routes; 59 cells added (55 of the patch, 4 repair buffers), none removed or moved, 166 nets rerouted (104 of the patch, 4 of repair, 58 whose wiring lay over a new pin); picture `doc/images/eco1.png` |
| sign-off | whole run SIGNOFF PASS (R22, R23, R24); release run SIGNOFF PASS (R22) | whole run of E3 SIGNOFF PASS, 29 checks: frozen 6 of 6, goals 8 of 8, slack 78 of 78 (setup +0.073 ns, hold +0.050 ns), rtl and equiv on the patched RTL (`runs/signoff_r24_eco1_excerpt.txt`) |
| own checks, view checks, fault cases | pass (R22, R23, R24) | pass on E3 (scan shift, MBIST, reset, utilization, skew 0.258 ns, hold buffers 0.55%, chains and stitching 2.58%, bench figures, views) |
| bench in four states | 8 of 12 runs fail (unknown rows) | 12 of 12 pass; 12 of 12 from each of three random starts |
| kit's extra DRC rules | last run on R5 | run on E3's GDS (R24): five of six parts ended with 0 errors (the latch-up rules, and metal, fill, via and slot rules); the sixth, with 179 rule outputs, was still running after two hours at this commit, so the extra rules have no verdict (`runs/eco1.rst`) |
| uninterrupted `make signoff` from a clean checkout, release run, tag `v1.1` | done for 1.0 (R22, R23) | not yet: R24 was stopped between its release part and its ECO part, whose recipe steps then ran alone in the same clone (`runs/eco1.rst`) |

Release 1.0 is **signed off**. `make signoff` on a clean clone of commit 86a5d0b (run R22) built every stage to GDS, the routed timing of each mode and corner and the hand-off views, and ran the whole sign-off, whose verdict was **SIGNOFF PASS**: 28 checks passed, and 6 had nothing to judge (lock, frozen, rebuilt, levels, faults, record). The own checks, among them the scan shift simulation through all 16 chains and the MBIST simulation through the TAP on the final netlist, the checks of the hand-off views and all their fault cases passed. `make signoff` itself exited with a failure in R22, only because it matched sign-off's last line against exactly `SIGNOFF PASS` where sign-off prints `SIGNOFF PASS svc: 28 passed; ...`; the match was fixed in commit 4e9ae38. R23, `make signoff` on a clean clone of commit ec38c7f with that fix, rebuilt the same layout (equal DEF, netlist and database; GDS and SPEF equal but for their dates), gave SIGNOFF PASS again with the same recorded figures, passed every own check, view check and fault case, and ended with exit status 0. The release run, `signoff run signoff/svc.toml --release` on R22's database, gave **SIGNOFF PASS** too: 30 checks passed, among them lock (the locked limits compared) and record (R22's figures found again), and 4 had nothing to judge.

Excerpts: `runs/signoff_r22_excerpt.txt` (check lines), `runs/signoff_r22_paths.txt` (worst paths), `runs/signoff.csv` (figures written by `--record`); the run records are in `runs/table.rst` and `runs/closure_signoff.rst`.

## RTL freeze

The RTL is frozen at commit 5b106a7. Later RTL changes need a reason from a report, a review or a failing test; none was made.

| figure | value | run |
|---|---|---|
| cells after synthesis | 147,440 (137,068 logic, 28,268 registers) | R22 |
| standard-cell area, routed | 3,115,722 um2 | R22 |
| macro area | 1,126,706 um2 (16 of 64x64, 4 of 512x32) | R22 |
| die | 5090.40 x 1270.08 um (6,465,215 um2), core 5070.24 x 1247.40 um | R22 |

## Targets and results

All figures are from R22, `make signoff` on a clean clone of commit 86a5d0b, unless the row says otherwise.

| target | specification | measured | result |
|---|---|---|---|
| setup, four modes, three corners | WNS >= 0 at 128 MHz | +0.073 ns (func and mbist, slow corner); the flow's own routed timing read +0.072 ns | pass |
| hold, four modes, three corners | WNS >= 0 | +0.053 ns (fast corner); the flow read +0.053 ns | pass |
| slew, capacitance, fanout | within limits | 37 of 37 items | pass |
| crossings bounded and listed | every crossing | 17 of 17 (crossings), 33 of 33 (constrained), 3 of 3 (exceptions) | pass |
| DRC (kit's main deck), LVS, antenna, routing | clean | clean; the kit's extra rules and density not run | pass |
| equivalence of the routed netlist with the RTL | equal | equal, with scan_en = 0; 818 of 90,175 compare points rest on 20,000 random cycles, not a proof | pass (sign-off's note) |
| static IR drop at the workload's power | <= 1.6% | VDD 0.754% (9.05 mV), VSS 0.725% | pass |
| power, workload | | 208.7 mW at the typical corner | |
| die area | <= 6,466,000 um2 | 6,465,215 um2 | pass |
| block cycles, sustained four views | <= 130 at P = 2 | 129.0 | pass |
| block cycles, every block split (20 degrees) | <= 130 at P = 2 | 130.0 | pass |
| cells | about 105,000 | 147,440 at P = 2 (169,116 at P = 4) | over the estimate |
| starting utilization | 62% | 62.0% | pass (own check) |
| core-domain skew | <= 0.7 ns | 0.262 ns over the registers (sign-off: 0.261 ns) | pass (own check) |
| hold buffers | < 2% of cell area | 0.55% (17,141 um2) | pass (own check) |
| scan | 16 chains within one flop, stitching <= 3% of wirelength | 1,766 or 1,767 flops, 2 lockup latches; stitching 2.58%, counted as the routed length of nets that serve only the chain plus, on nets that the function shares, the distance from each scan input to the nearest other pin (own check); the whole distance between chain neighbours, which the scan description prints, is 4.46% | pass (own check) |
| scan shift, MBIST, four-state reset on the final netlist | pass | all 16 chains, all 20 macros with a fault caught, every control output known | pass (own checks) |
| fill to first pixel | <= 14 cycles | at most 13 over 114 waited parts (P = 2) | pass (own check, measurement) |
| MBIST | <= 20,000 core cycles | 5,157 | pass |
| coverage | 90% of lines and branches | 98.9% lines, 97.5% branches | pass |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | pass |
| global-route overflow before detailed routing | none | none (217 tracks on R10, 14 on R17, 41 on R20) | pass (own check) |
| placed setup WNS | no worse than -0.39 ns | +0.333 ns, flow estimate before the tree | pass (own check) |
| hand-off views | each checked | abstract, Liberty at three corners within 0.05 ns of sign-off, SDC of four modes, pin order, SPEF, TAP table | pass (own checks) |

## State

Closed: the specification, interface and review table; the RTL at size, frozen; the testbench with its reference model; constraints for `func`, `shift`, `capture` and `mbist`; floorplan, grid, placement, scan order, clock trees, routing with no global-route overflow, a three-round ECO on sign-off's parasitics, and GDS; the whole sign-off with SIGNOFF PASS; the hand-off views and their checks; the project's own checks, each seen to fail on a bad input.

Open (`signoff/pending`, the project's own rows; none is a check of sign-off): the split-block cost at P = 4 (130 cycles a block at P = 2 when every block splits, within the goal; the halves alone take 66 at P = 4), the fill-to-pixel bound at P = 4 (at most 13 cycles at P = 2 by measurement, not by proof; 16 at P = 4 in a scratch run), and placed hold at -0.561 ns before the clock tree (repaired after it; sign-off hold +0.053 ns). Open besides: sign-off's RTL comparison rests on random simulation for 818 compare points in the bilinear filters; the worst setup path (+0.073 ns) runs through a size-1 gate that takes 1.388 ns (`runs/closure_signoff.rst`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, the last commit of the records below. Its layout is the one that R22 built from commit 86a5d0b and R23 rebuilt from commit ec38c7f; the commits after 86a5d0b change no input of the layout (the verdict match of `make signoff`, the tools notes, the recorded figures, records and documents). Every figure in this README comes from R22 and R23 unless a row names another run.

- Verdicts: whole sign-off of R22 and of R23 SIGNOFF PASS (28 checks passed); release run on R22's database SIGNOFF PASS (30 passed, `runs/signoff_release_excerpt.txt`); `make signoff` of R23 passed with every own check, including the netlist simulations of scan shift through all 16 chains and of MBIST through the TAP with one faulty macro caught and `rst_n` pulsed around Capture-DR.
- Views (`make views`, then called `make handoff`, into `build/svc/handoff`, from the final database, not committed): GDS with the macros' layout, LEF abstract with the twelve TopMetal1 supply taps, Liberty at the slow, typical and fast corners, the final netlist, SPEF at the slow and fast corners, SDC of `func`, `shift`, `capture` and `mbist`, the pin order, the scan chain description and the TAP instruction table; each checked (`runs/handoff.rst`).
- Signed off: the modes `func`, `shift`, `capture` and `mbist`, each at `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C`, with `clk` at 128 MHz, `pclk` at 50 MHz and `tck` at 25 MHz in function (25 MHz for all three in `shift` and `capture`).
- Open, with figures: the split-block cost and the fill-to-pixel bound at P = 4 and placed hold at -0.561 ns before the tree (`signoff/pending`); the 818 compare points of the RTL comparison that rest on random simulation; the kit's extra DRC rules and density, which sign-off did not run; unknown write data of the first block after a reset in four-state simulation (no wrong pixel in two states; removed by ECO 1).

## Hand-off

`make views` writes, into `build/svc/handoff`, the GDS with the macros' layout, the LEF abstract with the twelve supply taps, Liberty for the slow, typical and fast corners, the final netlist, SPEF at the slow and fast corners, SDC for each mode, the pin order, the scan chain description and the TAP instruction table. `make handoff-checks` checks each view against the layout and sign-off (`runs/handoff.rst`). The chip team's questions are answered in `doc/integration.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/svc.toml --only lock,design,bench,coverage,mutants`, the flow at full size from synthesis through detailed routing, the ECO and GDS, `signoff run --early` on the placed DEF, equivalence of the routed netlist with the RTL, the floorplan, routing, overflow and power-source checks with their fault cases, the placed slack check against `signoff/pending`, and `signoff run --only slack,electrical` on the routed layout.

CI also applies the ECO's patches (`make eco-sources`), runs `signoff run signoff/svc_eco1.toml --only lock,design,bench` on the patched copy, and runs the twelve bench runs in four states on it with their fault case.

The sign-off of the block is `make signoff`: every stage of release 1.0 from a clean checkout, the routed timing of each mode and corner, the hand-off views, `signoff run signoff/svc.toml` whole, the own checks (among them the scan shift and MBIST simulations of the final netlist) and the view checks with their fault cases; then the ECO stage on that database, its views, `signoff run signoff/svc_eco1.toml` whole, and the same own checks and view checks on the ECO's database, with the bench runs in four states and from random starts on the patched sources. It fails unless both sign-offs say SIGNOFF PASS and every check passes. `make handoff` writes the views of the ECO's database into `build/svc_eco1/handoff` (the release's into `build/svc/handoff` come from `make views`). The kit's extra DRC rules run on the ECO's GDS with `signoff run signoff/svc_eco1_drc.toml --only drc`. Other targets: `make synth floorplan place cts global-route route eco final routed-timing views`, `make eco-sources eco-synth eco-functional eco-repair eco-final eco-routed-timing eco-picture eco-own-checks`, `make bench-four-state bench-random-start` (with `DESIGN_JSON`), `make own-checks own-checks-faults handoff-checks handoff-checks-faults`, `make floorplan-picture congestion-picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout and the IHP SG13G2 kit.
