# Ruhr-SVC

Ruhr-SVC is the surround-view compositor of an automotive vision SoC. It warps four cameras through sparse meshes into up to four output views, one 32x8 block at a time: two camera engines with bilinear filters, a seam blender, a 256-bit AXI4 read manager and a 128-bit AXI4 write manager, APB4 configuration, an IEEE 1149.1 TAP, full scan and memory BIST. It is one flat block, `svc` (top `svc_top`), in IHP SG13G2 at a 128 MHz core clock, with 20 SRAM macros. This build has `PIXELS_PER_CYCLE` (P) = 2: each engine filters two output pixels a cycle, a block takes 129 cycles, and four 1920x1080 views run at about 30 frames/s (two views at 60). P = 4 would take 65 cycles a block and 60 frames/s for four views, but it came to 169,116 cells against the 147,440 of P = 2 (`runs/pixels_per_cycle.rst`), which is why P = 2 was built.

![Floorplan of the signed-off candidate R17: window and mesh SRAMs, window channels, logic band, pin groups and supply taps](doc/images/svc_floorplan.png)

The design is **not signed off**. `make signoff` from a clean checkout of commit 944a2ff (run R17) built every stage, the hand-off views and the whole sign-off, whose verdict was SIGNOFF FAIL: 26 checks passed, including setup and hold in all four modes at all three corners, DRC, LVS, IR, coverage, mutants and all goals, and two failed. The own checks, the checks of the hand-off views and all their fault cases passed. The two failures and their fixes:

- electrical: one macro input, `g_engine[0].u_engine.g_macro[2].u_sram.u_macro/A_MEN`, at 0.695 ns against its 0.595 ns slew limit at the slow corner, driven by a `sg13g2_nor4_2` that repair could not size up. The ECO now buffers such macro inputs.
- constrained: a path from `tck` to `pclk` had no bound, into the scan input of `u_apb_regs.pwdata_q[2]`: the constraints still put `scan_in[0]` on `tck`, by the old chain order, where the new order starts chain 0 on `pclk` flops (below).

Both fixes came after R17. Run R18 (the flow at commit b3a5114, then `signoff run --only slack,electrical,constrained,exceptions,sdc,crossings`) passed electrical (37 of 37) and slack (78 of 78, flow +0.431 ns setup and +0.056 ns hold), and the routed netlist is equivalent to the RTL. It failed crossings: the tour of scan chain 1 may run either way between its pins, and in R18 it ended on a `pclk` flop at `scan_out[1]`, which the port constraints time on `clk`, since they still name each scan pin's clock by the old domain order. The fix is now in (each chain keeps its first and last domain at its pins, and the constraints give `scan_in[0]`, `scan_in[1]` and `scan_out[0]` the clock `pclk` and every other scan pin `clk`), and the bounds between `tck` and `pclk` added after R17 are taken out again. Only the early sign-off of its placement (R19) has checked it; no whole `make signoff` has run since R17, and no run has given SIGNOFF PASS. The release run (`signoff run --release`) was not made, and no release is tagged.

## RTL freeze

The RTL is frozen at commit 5b106a7. Later RTL changes need a reason from a report, a review or a failing test; none was made.

| figure | value | run |
|---|---|---|
| cells after synthesis | 147,440 (137,068 logic, 28,268 registers) | R17 |
| standard-cell area, routed | 3,166,262 um2 | R17 |
| macro area | 1,126,706 um2 (16 of 64x64, 4 of 512x32) | R17 |
| die | 5090.40 x 1270.08 um (6,465,215 um2), core 5070.24 x 1247.40 um | R17 |

## Targets and results

All figures are from R17, `make signoff` on a clean checkout of commit 944a2ff, unless the row says otherwise. Excerpts: `runs/signoff_r17_excerpt.txt` (check lines), `runs/signoff_r17_paths.txt` (worst paths).

| target | specification | measured | result |
|---|---|---|---|
| setup, four modes, three corners | WNS >= 0 at 128 MHz | +0.041 ns (func and mbist, slow corner); the flow's own routed timing read +0.039 ns | pass |
| hold, four modes, three corners | WNS >= 0 | +0.050 ns (fast corner); the flow read +0.051 ns | pass |
| slew, capacitance, fanout | within limits | one macro input over its slew limit (0.695 against 0.595 ns) | fail, fixed after R17 |
| crossings bounded and listed | every crossing | `scan_in[0]` on `tck` into a `pclk` flop unbounded (R17); `pclk` flop into `scan_out[1]` on `clk` unlisted (R18) | fail; fixed, checked by the early run only (R19) |
| DRC (kit's main deck), LVS, antenna, routing | clean | clean; extra deck rules left out | pass |
| static IR drop at the workload's power | <= 1.6% | 0.775% (9.30 mV) | pass |
| power, workload | | 208.8 mW | |
| die area | <= 6,466,000 um2 | 6,465,215 um2 | pass |
| block cycles, sustained four views | <= 130 at P = 2 | 129.0 | pass |
| block cycles, every block split (20 degrees) | <= 130 at P = 2 | 130.0 | pass |
| cells | about 105,000 | 147,440 at P = 2 (169,116 at P = 4) | over the estimate |
| starting utilization | 62% | 62.0% | pass (own check) |
| core-domain skew | <= 0.7 ns | 0.318 ns over the registers | pass (own check) |
| hold buffers | < 2% of cell area | 1.33% (41,992 um2) | pass (own check) |
| scan | 16 chains within one flop, stitching <= 3% of wirelength | 1,766 or 1,767 flops, 2 lockup latches, stitching 2.40% | pass (own check) |
| scan shift, MBIST, four-state reset on the final netlist | pass | all 16 chains, all 20 macros with a fault caught, every control output known | pass (own checks) |
| fill to first pixel | <= 14 cycles | at most 13 over 114 waited parts (P = 2) | pass (own check, measurement) |
| MBIST | <= 20,000 core cycles | 5,157 | pass |
| coverage | 90% of lines and branches | 98.9% lines, 97.5% branches | pass |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | pass |
| global-route overflow before detailed routing | none | 14 tracks on 14 gcell edges (R17), 1 (R18) | open |
| placed setup WNS | no worse than -0.39 ns | -0.402 ns (R17), -0.489 ns (R18), flow estimate before the tree | open |

## State

Closed: the specification, interface and review table; the RTL at size, frozen; the testbench with its reference model; constraints for `func`, `shift`, `capture` and `mbist`; floorplan, grid, placement, scan order, clock trees, routing, a three-round ECO on sign-off's parasitics, and GDS; the hand-off views and their checks; the project's own checks, each seen to fail on a bad input.

Open (`signoff/pending`): global-route overflow (14 tracks on R17, 1 on R18, from 217 on R10; detailed routing is clean), placed setup at -0.489 ns (R18), the split-block cost at P = 4 and the fill-to-pixel bound at P = 4. Open besides: a whole `make signoff` with SIGNOFF PASS after the fixes, and the release run.

## Hand-off

`make handoff` writes, into `build/svc/handoff`, the GDS with the macros' layout, the LEF abstract with the twelve supply taps, Liberty for the slow, typical and fast corners, the final netlist, SPEF at the slow and fast corners, SDC for each mode, the pin order, the scan chain description and the TAP instruction table. `make handoff-checks` checks each view against the layout and sign-off (`runs/handoff.rst`). The chip team's questions are answered in `doc/integration.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/svc.toml --only lock,design,bench,coverage,mutants`, the flow at full size from synthesis through detailed routing, the ECO and GDS, `signoff run --early` on the placed DEF, equivalence of the routed netlist with the RTL, the floorplan, routing, overflow and power-source checks with their fault cases, the placed slack check against `signoff/pending`, and `signoff run --only slack,electrical` on the routed layout.

The sign-off of the block is `make signoff`: every stage from a clean checkout, the routed timing of each mode and corner, the hand-off views, `signoff run signoff/svc.toml` whole, then the own checks and the view checks with their fault cases. It fails unless sign-off says SIGNOFF PASS and every check passes. Other targets: `make synth floorplan place cts global-route route eco final routed-timing handoff`, `make own-checks own-checks-faults handoff-checks handoff-checks-faults`, `make floorplan-picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout and the IHP SG13G2 kit.
