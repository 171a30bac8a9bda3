# Ruhr-SVC

Ruhr-SVC is the surround-view compositor of an automotive vision SoC. It warps four cameras through sparse meshes into up to four output views, one 32x8 block at a time: two camera engines with bilinear filters, a seam blender, a 256-bit AXI4 read manager and a 128-bit AXI4 write manager, APB4 configuration, an IEEE 1149.1 TAP, full scan and memory BIST. It is one flat block, `svc` (top `svc_top`), in IHP SG13G2 at a 128 MHz core clock, with 20 SRAM macros. This build has `PIXELS_PER_CYCLE` = 2.

![Routed layout of run R10](doc/images/svc_routed.png)

The design is **not signed off**. The whole sign-off of the routed layout R10 ended with every layout, timing and function check passing but three: the mutant bar (25 of 30 against 26, met since with better tests: 26 of 30), the 65-cycle block goal, which P = 2 cannot meet, and the IR check, which stopped on feed points left from the previous die and passed when run again with the corrected ones (0.77% against 1.6%). The open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 5b106a7. Later RTL changes need a reason from a report, a review or a failing test.

| figure | value | run |
|---|---|---|
| cells after synthesis | 147,440 (137,068 logic, 28,268 registers) | whole sign-off of R10 |
| standard-cell area, routed | 3,157,579 um2 | whole sign-off of R10 |
| macro area | 1,126,706 um2 (16 of 64x64, 4 of 512x32) | whole sign-off of R10 |
| die outline at 62% starting utilization | 5090.40 x 1270.08 um (4.0 : 1), core 5070.24 x 1247.40 um | R10 floorplan |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, all four modes, three corners | WNS >= 0 at 128 MHz | +0.000035 ns (func and mbist, slow corner) | whole sign-off of R10 (layout 34496ec, run at acecee3) |
| hold, all four modes, three corners | WNS >= 0 | +0.082 ns (fast corner) | whole sign-off of R10 (layout 34496ec, run at acecee3) |
| slew, capacitance, fanout | within limits | pass in all modes | whole sign-off of R10 |
| DRC (kit's main deck), LVS, antenna, router DRC | clean | pass; extra deck rules left out (they passed on R5) | whole sign-off of R10; R5 |
| static IR drop at the workload's power | <= 1.6% | 0.77% on VDD (9.19 mV), 0.76% on VSS, from the twelve tap points | sign-off `--only ir` on R10, with the feed points of 162a5d2 |
| power, workload | | 208.2 mW | whole sign-off of R10 |
| placed setup WNS in func | no worse than -0.39 ns | -0.352 ns (flow estimate before the tree) | R10 |
| cells | about 105,000 | 147,440 at P = 2 (169,116 at P = 4) | R10; R1 |
| starting utilization | 62% | 62.0% | own check on R10 |
| core-domain skew | <= 0.7 ns | 0.298 ns over the registers | own check on R10 |
| hold buffers | < 2% of cell area | 1.84% (58,195 um2) | own check on R10 |
| scan | 16 chains within one flop, stitching <= 3% of wirelength | 1,766 or 1,767 flops; stitching 3.45%, open | own check on R10 |
| fill to first pixel | <= 14 cycles | at most 13 over 82 waited parts (P = 2) | own bench figures on 5b106a7 |
| MBIST | <= 20,000 core cycles | 5,157 | testbench run mbist |
| block cycles | <= 65 | 129.0 at P = 2, open | testbench run workload |
| coverage | 90% of lines and branches | 98.9% lines, 97.5% branches | whole sign-off of R10, and again with the new tests |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off `--only design,bench,coverage,mutants` on the frozen RTL with the testbench of 3c7a4ee |

Scan shift through all 16 chains and MBIST through the TAP (with one faulty macro model caught and `rst_n` pulsed around Capture-DR) pass in simulation of the final netlist of R10, and the four-state reset check finds every control output known after reset in the RTL and both netlists.

## State

Closed: the specification, interface and review table; the RTL at size, frozen; the testbench with its reference model; constraints for `func`, `shift`, `capture` and `mbist`; floorplan, grid, placement, scan stitching, clock trees, routing, ECO and GDS; the hand-off views (`make handoff`); the whole sign-off of the routed layout; the project's own checks, each seen to fail on a bad input.

Open (`signoff/pending`): the 65-cycle goal at P = 2, global-route overflow of 217 tracks over the router's reserves (detailed routing is clean), scan stitching at 3.45% of the wirelength, the split-block throughput, and the fill-to-pixel bound at P = 4.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/svc.toml --only lock,design,bench,coverage,mutants`, the flow at full size from synthesis through detailed routing to GDS, `signoff run --early` on the placed DEF, equivalence of the routed netlist with the RTL, the floorplan, routing and power-source checks with the fault cases of the first two, the placed slack check against `signoff/pending`, and `signoff run --only slack,electrical` on the routed layout. Other stages: `make synth floorplan place cts global-route route eco final handoff`, and `make own-checks own-checks-faults`. The whole sign-off is `signoff run signoff/svc.toml`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD-flow-scripts and the IHP SG13G2 kit.
