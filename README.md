# Intra trial unit

`intra_trial` runs the transform trials of intra mode decision for one VVC encoder core. For each luma coding unit of 4x4 to 32x32 samples it transforms the residual (DCT-2 and DST-7 at 4 to 32 points, and LFNST), quantizes it with the four-state dependent-quantization trellis, inverse-transforms the levels, adds the prediction and measures the cost, and keeps the cheapest trial. It returns ISP sub-partitions to the intra predictor as they are reconstructed, and sends the winner's levels to the entropy coder and its reconstruction to the predictor. It is one flat block on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz, with 32 multiply-accumulate lanes and 11 SRAMs.

![Routed layout](doc/images/route.png)

The picture shows the routed design on M2 to M7 (M7 dark, M6 purple, M5 red): the four 64x256 transpose buffers in two columns on the east side, the LFNST table west of the inner column, and the lane array between them, where M7 carries most of the long routes. The level stores sit in the south-west and the reconstruction banks in the north-west, next to the west-edge pins.

## Targets and results

The routed figures come from the flow of commit 933c56c on the RTL of commit 3bcd5dd (run record `runs/12_clock_leaves_and_slew.rst`). `make signoff` on that commit reused every flow stage by its key and ran the full sign-off command and the project's own checks: `SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (`runs/12_signoff_status.txt`). The design is signed off at the requirements' targets. Later commits change only the documents and the refill of the slew repair stage (commit 013d786), which found nothing to repair in this run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +13.20 ps, both modes, every corner (routed, sign-off slack passes) | runs/12, 933c56c |
| Hold | >= 0 | +3.01 ps, both modes, every corner (routed, sign-off slack passes) | runs/12, 933c56c |
| Placement gate | WNS no worse than -50 ps | +10.76 ps | runs/12, ab92128 |
| Clock-pin slew at TT | at most 60 ps | 45.9 ps worst of 16,690 pins (sign-off clocks passes) | runs/12, 933c56c |
| Port register skew | at most 50 ps (`clk`), 100 ps (`aclk`) | 27.2 ps and 28.9 ps at SS | runs/12, 933c56c |
| Data slew | at most 320 ps | 303.4 ps worst at SS, no pin over at any corner (sign-off electrical passes) | runs/12, 933c56c |
| 16x16 DST-7 trial | at most 16,384 lane-cycles | 506 x 32 = 16,192 | bench `test=workload`, runs/12, 933c56c |
| 32x32 unit | one trial in 4,096 cycles | 3,894 | bench `test=unit32`, runs/12, 933c56c |
| Reconstruction latency | at most 4 cycles | 3 cycles (`make latency`) | `make signoff`, 933c56c |
| Trellis add-compare-select | one cycle | 763.4 ps alone at SS against 850 ps (`make own-trellis` passes); the routed trellis paths are not reported apart | `make signoff`, 933c56c |
| Cells | about 50,000 | 134,066 standard cells after synthesis, 127,051 without buffers and ties | runs/12, 3bcd5dd |
| Outline (frozen) | 52% start, aspect at most 1.3 | die 273.780 x 215.460 um (58,988.6 um2), core 269.460 x 211.140 um, 51.8% at the floorplan, aspect 1.271 | runs/10, f2a9ac7 |
| SLVT share | at most 28% | 6.9% (9,934 of 144,233 cells; 27 RVT) of the routed standard cells | `make signoff`, 933c56c |
| Grid track share M6, M7 | at most 25% each | 21.6%, 24.5% (routed, `make own-grid`) | `make signoff`, 933c56c |
| Static IR drop | at most 2.5% per rail | 2.13% VDD, 2.23% VSS at 81.42 mW (routed, sign-off ir passes) | runs/12, 933c56c |
| Routing, DRC, LVS | clean | routing: 0 violations, opens or shorts; drc (on the 124 of 616 windows that the tool draws) and lvs pass | runs/12, 933c56c |
| No M8, M9, V7, V8 shapes | none | none in the routed GDS (`make own-layers`) | `make signoff`, 933c56c |
| Scan chains | 8 chains, shift simulation | 8 chains, 16,690 flops, all shift (`make scan-shift`) | `make signoff`, 933c56c |
| Reset in four states | control outputs known | 13 of 13 known (`make reset-four-state`) | `make signoff`, 933c56c |
| Bench, mutants, coverage | pass, 85% and 70%, 90% | 12/12, 30/30 and 19/20, 99.7% of lines and 99.1% of branches | runs/12, 933c56c |

The remaining control mutant survivor (106) changes no port behaviour and is taken as equivalent (`signoff/pending`).

## RTL freeze

The RTL was frozen at commit e42874e. Later RTL changes need a reason from a report, a review or a failing test. Commit 3bcd5dd is the one change since: the sign-off rtl check could not pair `u_recon.xf_ready` (runs/11), and the change adds a synthesis attribute without changing the function. Run 12 took it through the flow, and the rtl check passes on it. The outline that the 52% starting utilization gave is die 273.780 x 215.460 um (die_area_um2 58,988.6) and core 269.460 x 211.140 um, as recorded in runs/10.

## Status

Closed: the specification and review table, the reference model, the full RTL with all eleven SRAMs, the top-level bench, constraints for both modes, the reduced-stack derivation with its check, and the flow from RTL to GDS: synthesis, scan swap, floorplan, grid, placement (which meets its gate), scan stitching by location and clock branch, clock tree with the SRAMs on the register tree (each at most 20 um from its leaf driver, or on a leaf of its own), a buffer at the `clk` pin and `aclk` balanced to `clk`, global and detailed route, threshold-swap repair of setup, hold and slew after routing, a repeater stage for slew after routing, and stream-out. On the routed design of run 12 the full sign-off command passed (`SIGNOFF PASS`, 29 checks passed; frozen, antenna, rebuilt, levels and faults do not apply), and every one of the project's own checks that `make signoff` runs passed: floorplan, grid share, SLVT share, layers, trellis loop, scan shift, four-state reset and reconstruction latency. In the same run the grid share, SLVT share, layers, scan shift, four-state reset and latency checks and the SRAM view copier failed on their bad inputs, as they should (`runs/12_signoff_status.txt`); the floorplan check's planted faults run in CI. Sign-off reads the SRAM views without their placeholder power, because its own SRAM figures are the specification's. CI runs `make test`, with coverage.

Open, each listed in `signoff/pending` or below:

* The design has about 127,000 cells without buffers, 2.5 times the plan's 50,000 (`signoff/pending`).
* Control mutant 106 survives and is taken as equivalent (`signoff/pending`).
* The slew repair stage after routing found nothing to repair in run 12, so its routing part has not run in a flow that signed off. On run C's database it put in 11 repeaters; the first try stopped on DRT-1231, and a try with that pin's register listed, started by hand, routed clean and left no data pin over 320 ps in the project's own extraction (runs/12). The stage's own retry loop has not run end to end, and commit 013d786 (RVT fillers in its refill, found by that test) has not been through `make signoff`: on run 12's database the stage has nothing to repair, so its result there should not change, but that was not rebuilt.
* The route stage adds a via on V9 so that the router runs on the reduced stack.
* `make signoff` has run as one target only with every flow stage reused from earlier runs under their keys; a rebuild from a clean checkout through that target has not been run. The flow's stages up to scan stitching in run 12 are those of run C, built from the same inputs.
* CI takes about an hour against the 20-minute aim, most of it in global placement.

The flow is flat, so the flat timing across a hierarchy does not apply.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-test, the sign-off tool's lock, design, bench, coverage and mutant checks, the flow through placement and scan stitching with its own checks, the early sign-off on the placed database, the floorplan and scan check with its planted faults, the stack check's failing case, the scan shift simulation and the four-state reset simulation. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs |
| `make flow-place` | Flow from RTL to the placed database, `build/flow/5_place.odb` |
| `make flow-gds` | Flow to the routed database, the threshold-swap and repeater repairs after routing, and GDS, `build/flow/9_final.odb` and `9_final.gds` |
| `make flow-views` | Hand-off views, one session a corner: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make signoff` | Flow to GDS, the full sign-off run and the project's own checks (hours) |
| `make flow-ir` | IR estimate at placement |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make unit` | Unit testbenches of each unit |
| `make signoff-function` | Sign-off function checks (lock, design, bench, mutants) |
| `make signoff-early` | Early sign-off of the constraints and taps on the placed database |

The project needs the tools installed on the build machine: `signoff` (the sign-off command, which judges the design and is not part of this repository), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every generated file and can be deleted.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `tests/` | Unit testbenches (`tests/unit/`) and generated bench cases (`tests/cases/`) |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Stack derivation, synthesis, scan, floorplan, power grid, placement, scan stitching, clock tree, routing, repairs after routing, stream-out and view stages |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, integration notes, verification guide, design review |
| `runs/` | Run table and records |
