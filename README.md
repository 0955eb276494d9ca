# Intra trial unit

`intra_trial` runs the transform trials of intra mode decision for one VVC encoder core. For each luma coding unit of 4x4 to 32x32 samples it transforms the residual (DCT-2 and DST-7 at 4 to 32 points, and LFNST), quantizes it with the four-state dependent-quantization trellis, inverse-transforms the levels, adds the prediction and measures the cost, and keeps the cheapest trial. It returns ISP sub-partitions to the intra predictor as they are reconstructed, and sends the winner's levels to the entropy coder and its reconstruction to the predictor. It is one flat block on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz, with 32 multiply-accumulate lanes and 11 SRAMs.

![Routed layout](doc/images/route.png)

The picture shows the routed design on M2 to M7 (M7 dark, M6 purple, M5 red): the four 64x256 transpose buffers in two columns on the east side, the LFNST table west of the inner column, and the lane array between them, where M7 carries most of the long routes. The level stores sit in the south-west and the reconstruction banks in the north-west, next to the west-edge pins.

## Targets and results

The routed figures come from the flow of commit e959706 on the RTL of commit e42874e (run record `runs/09_grid_and_repair.rst`), checked by the sign-off command in four `--only` runs. Two flow changes came after that run and are not yet in a routed result: the repair after routing now extracts in a session of its own, which keeps the router's patches (its layout passed lvs), and global route now repairs hold with a 5 ps margin and resizes afterwards (-62.8 ps at global route, against -234.3 ps in the run of record). Nothing is signed off.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | -0.22 ps on 1 of 34,373 endpoints (routed, sign-off) | runs/09, e959706 |
| Hold at FF | >= 0 | -8.35 ps on 18 endpoints, TNS -37.6 ps (routed, sign-off) | runs/09, e959706 |
| Placement gate | WNS no worse than -50 ps | +16.1 ps | runs/09, e959706 |
| Current flow at global route | | -62.8 ps, TNS -1.45 ns, hold -7.9 ps | runs/09, edb4868 |
| 16x16 DST-7 trial | at most 16,384 lane-cycles | 506 x 32 = 16,192 | bench `test=workload`, e42874e |
| 32x32 unit | one trial in 4,096 cycles | 3,894 | bench `test=unit32`, e42874e |
| Reconstruction latency | at most 4 cycles | 3 cycles (`make latency`) | runs/08, e42874e |
| Trellis add-compare-select | one cycle | 763 ps alone at SS against 850 ps; the routed trellis paths are not yet reported apart | runs/01, 2f46c33 |
| Cells | about 50,000 | 132,789 cells in the synthesized netlist, buffers, ties and SRAMs included | runs/09, e42874e |
| Outline | 52% start, aspect at most 1.3 | die 272.9 x 213.3 um (58,201 um2), core 268.5 x 209.0 um, 52.2% at the floorplan, aspect 1.279 | runs/09, e959706 |
| SLVT share | at most 28% | 7.6% of the routed standard cells | runs/09, e959706 |
| Grid track share M6, M7 | at most 25% each | 11.4%, 24.3% (routed, `make own-grid`) | runs/09, e959706 |
| Static IR drop | at most 2.5% per rail | 2.82% VDD, 3.15% VSS at 80.6 mW (routed, sign-off) | runs/09, e959706 |
| Routing, DRC, LVS | clean | router 0 violations, no shorts or opens; 40,693 rule markers, DRC and LVS fail, all from patches dropped by the repair stage (fixed since, lvs passes) | runs/09, e959706 |
| No M8, M9, V7, V8 shapes | none | none in the routed GDS (`make own-layers`) | runs/09, e959706 |
| Scan chains | 8 chains, shift simulation | 8 chains, all shift (`make scan-shift`) | runs/08, b240c0c |
| Reset in four states | control outputs known | 13 of 13 known (`make reset-four-state`) | runs/08, b240c0c |
| Bench, mutants, coverage | pass, 85% and 70%, 90% | 12/12, 30/30 and 18/20, 99.6% and 99.1% | runs/07, 485a62b |

## Status

Closed: the specification and review table, the reference model, the full RTL with all eleven SRAMs, the top-level bench, constraints for both modes, the reduced-stack derivation with its check, and the flow from RTL to GDS: synthesis, scan swap, floorplan, grid, placement (which meets its gate), scan stitching by location and clock branch, clock tree with the SRAMs on the register tree and `aclk` balanced to `clk`, global and detailed route, threshold-swap repair after routing and stream-out. On the routed design of run 09 the sign-off command passed sdc, constrained, exceptions, corners, parasitics, size, structure (with the constant outputs and unread inputs listed with their reasons), equiv, crossings, gatesim, placement, macros, grid and power. Sign-off reads the SRAM views without their placeholder power, because its own SRAM figures are the specification's. The own checks for scan shift, four-state reset, reconstruction latency and the SRAM view copier run, each with a bad input that they catch. CI runs `make test`, with coverage.

Open, each listed in `signoff/pending` with its figure:

* Routed setup misses by 0.22 ps on one endpoint, after 953 threshold swaps, and hold by 8.35 ps on 18 endpoints at FF. Nothing after global route can add hold buffers yet.
* Static IR drop is 2.82% on VDD and 3.15% on VSS against 2.5%, down from 4.4% with the grid resized and the SRAMs counted once.
* Routing, DRC and LVS failed on patches that the repair stage dropped. The stage is fixed and its layout passed lvs, but routing and drc have not been run on it.
* 161 slew violations, 145 of them on one tie net that feeds constant registers (the flow does not yet run `repair_tie_fanout`), one unbuffered scan input, and 9 clock pins over 60 ps at TT.
* The sign-off's rtl check pairs registers wrongly, because synthesis names and merges registers differently from the RTL. A synthesis-script change and RTL edits at five sites cleared most of it in trial runs, and about 15 sites remain.
* A repair after routing that adds or moves cells needs a working incremental detailed route. On this database the router reroutes every net, so the stage only swaps threshold flavours.
* The route stage adds a via on V9 so that the router runs on the reduced stack.
* The design has about 124,000 cells without buffers, 2.5 times the plan's 50,000. Two control mutants survive.
* RTL freeze is not declared yet. It waits for the rtl check's fixes, which change the RTL.

The flow is flat, so the flat timing across a hierarchy does not apply.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-test, the sign-off tool's lock, design, bench, coverage and mutant checks, the flow through placement and scan stitching with its own checks, the early sign-off on the placed database, the floorplan and scan check with its planted faults, the stack check's failing case, the scan shift simulation and the four-state reset simulation. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs |
| `make flow-place` | Flow from RTL to the placed database, `build/flow/5_place.odb` |
| `make flow-gds` | Flow to the routed database, the threshold-swap repair and GDS, `build/flow/9_final.odb` and `9_final.gds` |
| `make flow-views` | Hand-off views: abstract LEF, Liberty at each corner, netlist, SPEF, SDC (written, not yet run) |
| `make signoff` | Flow to GDS, the full sign-off run and the project's own checks (hours; its parts have run, the target as a whole not yet) |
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
| `flow/` | Stack derivation, synthesis, scan, floorplan, power grid, placement, scan stitching, clock tree, routing, repair after routing, stream-out and view stages |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, integration notes, verification guide, design review |
| `runs/` | Run table and records |
