# Ruhr-SVC

Ruhr-SVC is the surround-view compositor of an automotive vision SoC. It warps four cameras through sparse meshes into up to four output views, one 32x8 block at a time: two camera engines with bilinear filters, a seam blender, a 256-bit AXI4 read manager and a 128-bit AXI4 write manager, APB4 configuration, an IEEE 1149.1 TAP, full scan and memory BIST. It is one flat block, `svc` (top `svc_top`), in IHP SG13G2 at a 128 MHz core clock, with 20 SRAM macros. This build has `PIXELS_PER_CYCLE` (P) = 2: each engine filters two output pixels a cycle, a block takes 129 cycles, and four 1920x1080 views run at about 30 frames/s (two views at 60). P = 4 would take 65 cycles a block and 60 frames/s for four views, but it came to 169,116 cells against the 147,440 of P = 2 (`runs/pixels_per_cycle.rst`), which is why P = 2 was built.

![Floorplan of the signed-off layout R22: window and mesh SRAMs, window channels, logic band, pin groups and supply taps](doc/images/svc_floorplan.png)

## Releases

The current release is **1.1** (tag `v1.1`), signed off. It is release 1.0's routed layout with ECO 1, a functional ECO that removes the unknown write data of the first block after a reset. In four-state simulation 1.0 wrote the first rows of block 0 as X: the second camera's engine, in a block with one camera, reads window words that no fill has written and passes them to the blender, where a weight of exactly 0 multiplies them. In silicon that gives the right pixels (two-state runs from random register and memory contents pass on 1.0, `runs/bench_runs.rst`), but a gate-level simulation of the chip sees unknown W data after every reset. ECO 1 takes the second camera's pixels into the blend only for blending groups (`eco/`, specification section Seam blend, `runs/eco1.rst`). It changes the next state of 48 registers, adds 59 cells (55 of the patch, 4 repair buffers) and moves or removes none; the ECO stage routes its nets with every other net's wiring held, and keeps the clock trunks' non-default spacing.

Both releases are rebuilt and signed off by one `make signoff` on a clean clone of commit 551a811 (run R26, 25 December 2026, 176.5 min, exit status 0): release 1.0 first, then ECO 1 on its database (layout E4).

| | release 1.1 (current) | release 1.0 |
|---|---|---|
| RTL | frozen RTL with the patches in `eco/`, applied by `make eco-sources` | frozen RTL, commit 5b106a7 |
| layout | E4: 1.0's layout with 59 cells added, none removed or moved, 167 nets rerouted (59 new and 108 whose wiring or connections changed; the stage routed the patch's 104 nets and released 54 + 5 held nets that lay over new pins); picture `doc/images/eco1.png` (R26, commit 551a811) | R22 (commit 86a5d0b), rebuilt equal by R23 (ec38c7f), R24 (7feb23b) and R26 (551a811) |
| whole sign-off | SIGNOFF PASS, 29 checks: frozen 6 of 6, goals 8 of 8, slack 78 of 78 (setup +0.073 ns, hold +0.053 ns), rtl and equiv on the patched RTL (R26, `runs/signoff_r26_eco1_excerpt.txt`) | SIGNOFF PASS, 28 checks (R22, R23, R24, R26, `runs/signoff_r26_excerpt.txt`) |
| release run | SIGNOFF PASS on E4 (R26's database, commit 551a811): 31 checks passed, among them lock (the locked limits compared) and record, 61 min (`runs/signoff_release11_excerpt.txt`) | SIGNOFF PASS on R22 (`runs/signoff_release_excerpt.txt`) |
| own checks, view checks, fault cases | pass (R26): scan shift, MBIST, reset, utilization 62.0%, skew 0.263 ns, hold buffers 0.55%, stitching 2.58%, bench figures, views, clock coupling, insertion delay at three corners | pass (R22, R23, R24, R26) |
| bench in four states | 12 of 12 pass; 12 of 12 from each of three random starts | 8 of 12 runs fail (unknown rows); two-state runs pass |
| kit's extra DRC rules | drc PASS on E4's GDS in run D3 (`signoff run signoff/svc_eco1_drc.toml --only drc`, patience 12, 240 min): 862 KLayout rules of the main deck and the extra rules, 0 markers (`runs/signoff_d3_drc_excerpt.txt`); D1 had stopped at the 180-minute time-out with no verdict | last run whole on R5 |

1.1 changes no port, pin, pin order, outline, placed cell or clock tree cell of 1.0 (sign-off's frozen check), so 1.0's floorplan, integration notes and port budgets hold; the hand-off views of 1.1 come from `make handoff`. The first ECO layout, E3, was signed off too (R24), but its router ran one new net beside the clock root at the default spacing, 46 fF of coupling; E4 holds the trunks' spacing, and E3 was not released (`runs/eco1.rst`, Clock trunk spacing (E4)).

Excerpts: `runs/signoff_r26_excerpt.txt` and `runs/signoff_r26_eco1_excerpt.txt` (check lines of R26's two whole sign-offs), `runs/signoff_release11_excerpt.txt` (the release run of 1.1), `runs/signoff_r22_excerpt.txt`, `runs/signoff_r22_paths.txt` and `runs/signoff_release_excerpt.txt` (1.0), `runs/signoff.csv` (figures written by `--record`: `svc` from R22, found again by R24 and R26; `svc_eco1` from R26); the run records are in `runs/table.rst`, `runs/eco1.rst` and `runs/closure_signoff.rst`.

## RTL freeze

The RTL is frozen at commit 5b106a7. Later RTL changes need a reason from a report, a review or a failing test; none was made.

| figure | value | run |
|---|---|---|
| cells after synthesis | 147,440 (137,068 logic, 28,268 registers) | R22 |
| standard-cell area, routed | 3,115,722 um2 | R22 |
| macro area | 1,126,706 um2 (16 of 64x64, 4 of 512x32) | R22 |
| die | 5090.40 x 1270.08 um (6,465,215 um2), core 5070.24 x 1247.40 um | R22 |

## Targets and results

Release 1.1 is layout E4 in R26 (`make signoff` on a clean clone of commit 551a811); release 1.0 is R22 (`make signoff` on a clean clone of commit 86a5d0b), whose figures R26 found again unchanged. A row that names another run says so.

| target | specification | release 1.1 (E4, R26) | release 1.0 (R22) | result |
|---|---|---|---|---|
| setup, four modes, three corners | WNS >= 0 at 128 MHz | +0.073 ns (func and mbist, slow corner); the flow's routed timing +0.072 ns | +0.073 ns; the flow +0.072 ns | pass |
| hold, four modes, three corners | WNS >= 0 | +0.053 ns (fast corner); the flow +0.0535 ns | +0.053 ns; the flow +0.0527 ns | pass |
| slew, capacitance, fanout | within limits | 37 of 37 items | 37 of 37 | pass |
| crossings bounded and listed | every crossing | 17 of 17, 33 of 33 (constrained), 3 of 3 (exceptions) | the same | pass |
| DRC (kit's main deck), LVS, antenna, routing | clean | clean | clean | pass |
| kit's extra DRC rules | clean | 0 markers, drc PASS (run D3 on R26's database, commit eeb9154's configuration; the single-thread part with 179 rule outputs took 223 min); SRAM macros are the kit's black boxes, density not checked | not run since R5 | pass |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged | 0 changes each | -- | pass |
| ECO: cells added, removed, moved; nets rerouted | <= 70, 0, 0; <= 180 | 59, 0, 0; 167 | -- | pass |
| clock trunk coupling added by the ECO | <= 2 fF on any net with the non-default rule (own target) | +0.00 fF of listed coupling (E3: +45.95 fF) | -- | pass (own check; coupling under 0.1 fF not compared) |
| clock arrival shift by the ECO | <= 0.02 ns at every clock pin and corner (own target) | at most 0.0086 ns (slow), 0.0052 ns (typical), 0.0032 ns (fast), on R26's databases, run after R26 with commit b2b437f's check | -- | pass (own check, not yet run inside a whole `make signoff`) |
| equivalence of the routed netlist with the RTL | equal | equal to the patched RTL, with scan_en = 0; 816 of 90,175 compare points rest on 20,000 random cycles, not a proof | equal; 818 points on random cycles | pass (sign-off's note) |
| static IR drop at the workload's power | <= 1.6% | VDD 0.754% (9.04 mV), VSS 0.725% | VDD 0.754% (9.05 mV), VSS 0.725% | pass |
| power, workload | | 208.5 mW at the typical corner | 208.7 mW | |
| die area | <= 6,466,000 um2 | 6,465,215 um2 | 6,465,215 um2 | pass |
| block cycles, sustained four views | <= 130 at P = 2 | 129.0 | 129.0 | pass |
| block cycles, every block split (20 degrees) | <= 130 at P = 2 | 130.0 | 130.0 | pass |
| cells | about 105,000 | 1.0's plus 59 (the patched RTL synthesizes to 146,913) | 147,440 at P = 2 (169,116 at P = 4) | over the estimate |
| starting utilization | 62% | 62.0% (1.0's floorplan) | 62.0% | pass (own check) |
| core-domain skew | <= 0.7 ns | 0.263 ns over the registers | 0.262 ns (sign-off: 0.261 ns) | pass (own check) |
| hold buffers | < 2% of cell area | 0.55% (17,141 um2) | 0.55% | pass (own check) |
| scan | 16 chains within one flop, stitching <= 3% of wirelength | as 1.0 (no flop added) | 1,766 or 1,767 flops, 2 lockup latches; stitching 2.58%, counted as the routed length of nets that serve only the chain plus, on nets that the function shares, the distance from each scan input to the nearest other pin (own check); the whole distance between chain neighbours, which the scan description prints, is 4.46% | pass (own check) |
| scan shift, MBIST, four-state reset on the final netlist | pass | all 16 chains, all 20 macros with a fault caught, every control output known | the same | pass (own checks) |
| bench in four states and from random starts | every run passes | 12 of 12, and 12 of 12 from each of seeds 1 to 3 | 8 of 12 fail in four states (unknown rows); random starts pass | pass on 1.1 |
| fill to first pixel | <= 14 cycles | at most 13 over 114 waited parts (P = 2) | the same | pass (own check, measurement) |
| MBIST | <= 20,000 core cycles | 5,157 | 5,157 | pass |
| coverage | 90% of lines and branches | 98.9% lines, 97.5% branches (patched sources) | 98.9%, 97.5% | pass |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 86.7% (26 of 30), 85% (17 of 20), patched sources | the same | pass |
| global-route overflow before detailed routing | none | -- (not routed anew) | none (217 tracks on R10, 14 on R17, 41 on R20) | pass (own check) |
| placed setup WNS | no worse than -0.39 ns | -- (not placed anew) | +0.333 ns, flow estimate before the tree | pass (own check) |
| hand-off views | each checked | abstract, Liberty at three corners within 0.05 ns of sign-off, SDC of four modes, pin order, SPEF, TAP table | the same | pass (own checks) |

## State

Closed: the specification, interface and review table; the RTL at size, frozen; the testbench with its reference model; constraints for `func`, `shift`, `capture` and `mbist`; floorplan, grid, placement, scan order, clock trees, routing with no global-route overflow, a three-round ECO on sign-off's parasitics, and GDS; the whole sign-off with SIGNOFF PASS; the hand-off views and their checks; the project's own checks, each seen to fail on a bad input; ECO 1 (release 1.1) with its own whole sign-off and release run, both SIGNOFF PASS, the four-state bench runs passing whole, and sign-off's drc with the kit's extra rules on its GDS (run D3, drc PASS).

Open (`signoff/pending`): the split-block cost at P = 4 (130 cycles a block at P = 2 when every block splits, within the goal; the halves alone take 66 at P = 4), the fill-to-pixel bound at P = 4 (at most 13 cycles at P = 2 by measurement, not by proof; 16 at P = 4 in a scratch run), and placed hold at -0.561 ns before the clock tree (repaired after it; sign-off hold +0.053 ns). Open besides: the kit's density rules, which no configuration of the project runs (sign-off notes that density was not checked; the block has no metal fill, so the SoC's fill and density check cover it, as the integration notes say); the clock coupling check sees only the coupling that the SPEF lists, not coupling under 0.1 fF that the extraction counts to ground (the clock root gains 4.6 fF of capacitance in 1.1, 2.4%), and clock nets without the non-default rule have no spacing guard in the ECO's routing; the own clock shift check bounds their effect at 8.6 ps on any clock pin, but has run only on R26's databases, not inside a whole `make signoff` (`runs/eco1.rst`); sign-off's RTL comparison rests on random simulation for 816 compare points (818 in 1.0) in the bilinear filters; the worst setup path (+0.073 ns) runs through a size-1 gate that takes 1.388 ns (`runs/closure_signoff.rst`).

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, the last commit of the records below. Its layout is E4, which R26 built from commit 551a811 on release 1.0's database; the commits after 551a811 change no input of either layout (records, excerpts and documents). The clock shift check and the runs of the kit's extra DRC rules (D1 to D3) came after the tag, on the same database; they change no input of the layout either. Every figure of release 1.1 in this README comes from R26 unless a row names another run.

- Verdicts: whole sign-off of `svc_eco1` in R26 SIGNOFF PASS (29 checks passed, among them frozen and goals); release run `signoff run signoff/svc_eco1.toml --release` on R26's database SIGNOFF PASS (31 passed, among them lock and record; `runs/signoff_release11_excerpt.txt`); `make signoff` of R26 passed with both sign-offs and every own check, view check and fault case, among them the netlist simulations of scan shift and MBIST on the ECO's netlist, the four-state reset check, the bench runs in four states and from random starts, and the clock coupling check.
- Views (`make handoff`, into `build/svc_eco1/handoff`, not committed): the same set as 1.0's, each checked the same way; the LEF abstract, pin order and scan chain description equal 1.0's byte for byte in R26, since ports, pins and chains are frozen.
- Signed off: the same modes, corners and clocks as 1.0.
- Kit's extra DRC rules: `signoff run signoff/svc_eco1_drc.toml --only drc` on R26's database (run D3, 25 December 2026, configuration of commit eeb9154 with patience 12) gave drc PASS, 3 of 3 items, 862 KLayout rules with 0 markers, in 240 min (`runs/signoff_d3_drc_excerpt.txt`, `runs/eco1.rst`, Extra DRC rules). The first try, D1, without the patience setting, was stopped by the 180-minute time-out in the part with 179 rule outputs, which runs on one thread and took 223 min in D3.
- Open, with figures: the kit's density rules, not run (no metal fill in the block); the clock coupling that the own check does not see (coupling under 0.1 fF, clock nets without the non-default rule), whose effect the clock shift check bounds at 8.6 ps a clock pin (run on R26's databases, not yet inside `make signoff`); 816 compare points of the RTL comparison on random simulation; the three rows of `signoff/pending`, unchanged from 1.0.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, the last commit of the records below. Its layout is the one that R22 built from commit 86a5d0b and R23 rebuilt from commit ec38c7f; the commits after 86a5d0b change no input of the layout (the verdict match of `make signoff`, the tools notes, the recorded figures, records and documents). Every figure of release 1.0 in this README comes from R22 and R23 unless a row names another run.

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

The sign-off of the block is `make signoff`: every stage of release 1.0 from a clean checkout, the routed timing of each mode and corner, the hand-off views, `signoff run signoff/svc.toml` whole, the own checks (among them the scan shift and MBIST simulations of the final netlist) and the view checks with their fault cases; then the ECO stage on that database, its views, `signoff run signoff/svc_eco1.toml` whole, and the same own checks and view checks on the ECO's database, with the bench runs in four states and from random starts on the patched sources, the clock coupling check (no clock trunk net gains more than 2 fF of coupling from the ECO's wires) with its fault case, the insertion delay and macro clock lead at three corners, and the clock shift check (no clock pin of the ECO's database more than 0.02 ns from the release's arrival at any corner) with its fault case. It fails unless both sign-offs say SIGNOFF PASS and every check passes. `make handoff` writes the views of the ECO's database into `build/svc_eco1/handoff` (the release's into `build/svc/handoff` come from `make views`). The kit's extra DRC rules run on the ECO's GDS with `signoff run signoff/svc_eco1_drc.toml --only drc`, which took 240 min in D3 with about 27 GB in use when sampled, beside no other sign-off. Other targets: `make synth floorplan place cts global-route route eco final routed-timing views`, `make eco-sources eco-synth eco-functional eco-repair eco-final eco-routed-timing eco-picture eco-own-checks eco-clock-coupling eco-clock-corners eco-clock-shift`, `make bench-four-state bench-random-start` (with `DESIGN_JSON`), `make own-checks own-checks-faults handoff-checks handoff-checks-faults`, `make floorplan-picture congestion-picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout and the IHP SG13G2 kit.
