# Intra trial unit

`intra_trial` runs the transform trials of intra mode decision for one VVC encoder core. For each luma coding unit of 4x4 to 32x32 samples it transforms the residual (DCT-2 and DST-7 at 4 to 32 points, and LFNST), quantizes it with the four-state dependent-quantization trellis, inverse-transforms the levels, adds the prediction and measures the cost, and keeps the cheapest trial. It returns ISP sub-partitions to the intra predictor as they are reconstructed, and sends the winner's levels to the entropy coder and its reconstruction to the predictor. It is one flat block on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz, with 32 multiply-accumulate lanes and 11 SRAMs.

![Routed layout](doc/images/route.png)

The picture shows the routed design on M2 to M7 (M7 dark, M6 purple, M5 red): the four 64x256 transpose buffers in two columns on the east side, the LFNST table west of the inner column, and the lane array between them, where M7 carries most of the long routes. The level stores sit in the south-west and the reconstruction banks in the north-west, next to the west-edge pins.

## Targets and results

The figures come from `make signoff` on a clean clone of commit b867e13 (run record `runs/13_clean_rebuild.rst`). It rebuilt every stage from the RTL to GDS and the hand-off views, ran the full sign-off command and the project's own checks, and printed `SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `signoff: all steps passed` (`runs/13_signoff_status.txt`). The design is signed off at the requirements' targets. Its databases are byte-for-byte those of run 12 (`runs/12_clock_leaves_and_slew.rst`), which first signed off with stages reused from an earlier run, and its GDS differs only in date fields. Commits after b867e13 change CI's step order, add the formal proof of mutant 106 and change documents, and touch no stage of the flow.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +13.20 ps, both modes, every corner (routed, sign-off slack passes) | runs/13, b867e13 |
| Hold | >= 0 | +3.01 ps, both modes, every corner (routed, sign-off slack passes) | runs/13, b867e13 |
| Placement gate | WNS no worse than -50 ps | +10.76 ps | runs/13, b867e13 |
| Clock-pin slew at TT | at most 60 ps | 45.9 ps worst of 16,690 pins (sign-off clocks passes) | runs/13, b867e13 |
| Port register skew | at most 50 ps (`clk`), 100 ps (`aclk`) | 27.2 ps and 28.9 ps at SS | runs/13, b867e13 |
| Data slew | at most 320 ps | 303.4 ps worst at SS, no pin over at any corner (sign-off electrical passes) | runs/13, b867e13 |
| 16x16 DST-7 trial | at most 16,384 lane-cycles | 506 x 32 = 16,192 | bench `test=workload`, runs/13, b867e13 |
| 32x32 unit | one trial in 4,096 cycles | 3,894 | bench `test=unit32`, runs/13, b867e13 |
| Reconstruction latency | at most 4 cycles | 3 cycles (`make latency`) | `make signoff`, runs/13, b867e13 |
| Trellis add-compare-select | one cycle | 763.4 ps alone at SS against 850 ps (`make own-trellis` passes); the routed trellis paths are not reported apart | `make signoff`, runs/13, b867e13 |
| Cells | about 50,000 | 134,066 standard cells after synthesis, 127,051 without buffers and ties | runs/13, b867e13 |
| Outline (frozen) | 52% start, aspect at most 1.3 | die 273.780 x 215.460 um (58,988.6 um2), core 269.460 x 211.140 um, 51.8% at the floorplan, aspect 1.271 | runs/10, f2a9ac7 |
| SLVT share | at most 28% | 6.9% (9,934 of 144,233 cells; 27 RVT) of the routed standard cells | `make signoff`, runs/13, b867e13 |
| Grid track share M6, M7 | at most 25% each | 21.6%, 24.5% (routed, `make own-grid`) | `make signoff`, runs/13, b867e13 |
| Static IR drop | at most 2.5% per rail | 2.13% VDD, 2.23% VSS at 81.42 mW (routed, sign-off ir passes) | runs/13, b867e13 |
| Routing, DRC, LVS | clean | routing: 0 violations, opens or shorts; drc (on the 124 of 616 windows that the tool draws) and lvs pass | runs/13, b867e13 |
| No M8, M9, V7, V8 shapes | none | none in the routed GDS (`make own-layers`) | `make signoff`, runs/13, b867e13 |
| Scan chains | 8 chains, shift simulation | 8 chains, 16,690 flops, all shift (`make scan-shift`) | `make signoff`, runs/13, b867e13 |
| Reset in four states | control outputs known | 13 of 13 known (`make reset-four-state`) | `make signoff`, runs/13, b867e13 |
| Bench, mutants, coverage | pass, 85% and 70%, 90% | 12/12, 30/30 and 19/20, 99.7% of lines and 99.1% of branches | runs/13, b867e13 |

The remaining control mutant survivor (106) is taken as equivalent. `make proof-mutant106` proves every output of the trellis equal except window slots written in a reset cycle, which the traceback never reads before a group rewrites them (`signoff/pending`, `doc/verification.rst`).

## RTL freeze

The RTL was frozen at commit e42874e. Later RTL changes need a reason from a report, a review or a failing test. Commit 3bcd5dd is the one change since: the sign-off rtl check could not pair `u_recon.xf_ready` (runs/11), and the change adds a synthesis attribute without changing the function. Runs 12 and 13 took it through the flow, and the rtl check passes on it. The outline that the 52% starting utilization gave is die 273.780 x 215.460 um (die_area_um2 58,988.6) and core 269.460 x 211.140 um, as recorded in runs/10.

## Status

Closed: the specification and review table, the reference model, the full RTL with all eleven SRAMs, the top-level bench, constraints for both modes, the reduced-stack derivation with its check, and the flow from RTL to GDS: synthesis, scan swap, floorplan, grid, placement (which meets its gate), scan stitching by location and clock branch, clock tree with the SRAMs on the register tree (each at most 20 um from its leaf driver, or on a leaf of its own), a buffer at the `clk` pin and `aclk` balanced to `clk`, global and detailed route, threshold-swap repair of setup, hold and slew after routing, a repeater stage for slew after routing, and stream-out. `make signoff` on a clean clone of commit b867e13 rebuilt the design and passed every step (run 13): the full sign-off command (`SIGNOFF PASS`, 29 checks passed; frozen, antenna, rebuilt, levels and faults do not apply) and every one of the project's own checks, namely floorplan, grid share, SLVT share, layers, trellis loop, scan shift, four-state reset and reconstruction latency. In the same run the grid share, SLVT share, layers, scan shift, four-state reset and latency checks and the SRAM view copier failed on their bad inputs, as they should (`runs/13_signoff_status.txt`). The floorplan check's planted faults run in CI. Sign-off reads the SRAM views without their placeholder power, because its own SRAM figures are the specification's. CI runs `make test`, with coverage.

Open, each listed in `signoff/pending` or below:

* The design has about 127,000 cells without buffers, 2.5 times the plan's 50,000 (`signoff/pending`).
* Control mutant 106 survives. It is proved equal at the trellis outputs except for window slots written in reset cycles, and it is taken as equivalent on an argument from the RTL that those slots are rewritten before any read (`signoff/pending`).
* The slew repair stage after routing found nothing to repair in runs 12 and 13, so its routing part has not run in a flow that signed off. On run C's database it put in 11 repeaters, and its retry loop, run end to end outside make, got past a DRT-1231 stop on its second try, routed clean and wrote a database in which the project's own extraction found no data pin over 320 ps (runs/12 and runs/13).
* The route stage adds a via on V9 so that the router runs on the reduced stack.
* CI takes 38 to 45 minutes against the 20-minute aim (runs/13). Timing- and routability-driven global placement of the 134,066 cells takes 28 minutes of it on about one core, and CI keeps the flow's own placement recipe so that its checks judge the database that routing starts from.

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
| `make proof-mutant106` | Formal proof that trellis control mutant 106 changes no output that the traceback reads (about 6 minutes; `-bad` and `-every-slot` give the expected counterexamples) |

The project needs the tools installed on the build machine: `signoff` (the sign-off command, which judges the design and is not part of this repository), Yosys with `read_slang`, SymbiYosys with Z3 (for the mutant proof), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every generated file and can be deleted.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `tests/` | Unit testbenches (`tests/unit/`), generated bench cases (`tests/cases/`), files of the latency, reset and scan checks, and the formal proof of mutant 106 (`tests/formal/`) |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Stack derivation, synthesis, scan, floorplan, power grid, placement, scan stitching, clock tree, routing, repairs after routing, stream-out and view stages |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, integration notes, verification guide, design review |
| `runs/` | Run table and records |
