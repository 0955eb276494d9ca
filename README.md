# Intra trial unit

`intra_trial` runs the transform trials of intra mode decision for one VVC encoder core. For each luma coding unit of 4x4 to 32x32 samples it transforms the residual (DCT-2 and DST-7 at 4 to 32 points, and LFNST), quantizes it with the four-state dependent-quantization trellis, inverse-transforms the levels, adds the prediction and measures the cost, and keeps the cheapest trial. It returns ISP sub-partitions to the intra predictor as they are reconstructed, and sends the winner's levels to the entropy coder and its reconstruction to the predictor. It is one flat block on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz, with 32 multiply-accumulate lanes and 11 SRAMs.

![Routed layout](doc/images/route.png)

The picture shows the routed design on M2 to M7 (M7 dark, M6 purple, M5 red): the four 64x256 transpose buffers in two columns on the east side, the LFNST table west of the inner column, and the lane array between them, where M7 carries most of the long routes. The level stores sit in the south-west and the reconstruction banks in the north-west, next to the west-edge pins.

## Targets and results

The routed figures still come from the flow of commit ba9414d on the RTL of commit 485a62b (run record `runs/08_first_full_pass.rst`), checked by the sign-off command in four `--only` runs. The current flow (commits up to edb4868) resizes the grid, cuts the rows before it, moves far clock sinks, repairs differently after global route and swaps threshold flavours after detailed route (`runs/09_grid_and_repair.rst`). It has taken the RTL of commit e42874e through global route. Its detailed route did not finish in the run of record, so none of its changes has been measured on a routed layout. Nothing is signed off.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | -87.1 ps, 314 endpoints, TNS -13.2 ns (routed, sign-off) | runs/08, ba9414d |
| Hold at FF | >= 0 | -3.8 ps on 3 endpoints (routed, sign-off) | runs/08, ba9414d |
| Placement gate | WNS no worse than -50 ps | +16.1 ps | runs/09, e959706 |
| Current flow and RTL at global route | | -62.8 ps, TNS -1.45 ns, hold -7.9 ps | runs/09, edb4868 |
| 16x16 DST-7 trial | at most 16,384 lane-cycles | 506 x 32 = 16,192 | bench `test=workload`, e42874e |
| 32x32 unit | one trial in 4,096 cycles | 3,894 | bench `test=unit32`, e42874e |
| Reconstruction latency | at most 4 cycles | 3 cycles (`make latency`) | runs/08, e42874e |
| Trellis add-compare-select | one cycle | 763 ps alone at SS against 850 ps; the routed trellis paths are not yet reported apart | runs/01, 2f46c33 |
| Cells | about 50,000 | 132,789 cells in the synthesized netlist, buffers, ties and SRAMs included | runs/09, e42874e |
| Outline | 52% start, aspect at most 1.3 | die 270.9 x 213.3 um (57,775 um2), aspect 1.275 | runs/08, ba9414d |
| SLVT share | at most 28% | 10.7% at synthesis | runs/07, 5c043c5 |
| Grid track share M6, M7 | at most 25% each | 11.7%, 24.3% (grid stage of the current flow) | runs/09, e959706 |
| Static IR drop | at most 2.5% per rail | 4.37% VDD, 4.43% VSS at 111.6 mW, with the SRAMs counted twice (routed, sign-off); about 2.2% by calculation for the resized grid | runs/08, ba9414d; runs/09 |
| Routing, DRC, LVS | clean | router 0 violations, DRC and LVS pass, 22 rail-to-SRAM shorts; the rails now stop at the macro halos (not yet routed) | runs/08, ba9414d; runs/09 |
| No M8, M9, V7, V8 shapes | none | none in the routed GDS (`make flow-layers`) | runs/08, ba9414d |
| Scan chains | 8 chains, shift simulation | 8 chains, all shift (`make scan-shift`) | runs/08, b240c0c |
| Reset in four states | control outputs known | 13 of 13 known (`make reset-four-state`) | runs/08, b240c0c |
| Bench, mutants, coverage | pass, 85% and 70%, 90% | 12/12, 30/30 and 18/20, 99.6% and 99.1% | runs/07, 485a62b |

## Status

Closed: the specification and review table, the reference model, the full RTL with all eleven SRAMs, the top-level bench, constraints for both modes, the reduced-stack derivation with its check, and the flow from RTL to GDS: synthesis, scan swap, floorplan, grid, placement (which meets its gate), scan stitching by location and clock branch, clock tree with the SRAMs on the register tree and `aclk` balanced to `clk`, global and detailed route, threshold-swap repair after routing and stream-out. On the routed design of run 08 the sign-off command passed sdc, constrained, exceptions, corners, parasitics, size, equiv, crossings, gatesim, placement, macros, grid, antenna, power, drc and lvs. The structure check now passes with the constant outputs and unread inputs listed with their reasons (run on a globally routed database of the current RTL). Sign-off reads the SRAM views without their placeholder power, because its own SRAM figures are the specification's. The own checks for scan shift, four-state reset, reconstruction latency and the SRAM view copier run, each with a bad input that they catch. CI runs `make test`, with coverage.

Open, each listed in `signoff/pending` with its figure:

* Routed setup misses by 87 ps and hold by 4 ps (run 08). The current flow reaches -62.8 ps at global route. The worst classes are clock skew between gated and free branches of the lane array (a launch clock 109 ps after its capture clock) and the inverse-buffer write data. These need work in the clock tree or the RTL, not more repair.
* Static IR drop measured 4.4%. The grid has been resized and the SRAMs are no longer counted twice, which by calculation gives about 2.2%. This has not been measured on a routed layout.
* The rail-to-SRAM shorts, the 54 slew violations and the 3 slow clock pins have fixes in the flow that have not yet been measured on a routed layout.
* The sign-off's rtl check pairs registers wrongly, because synthesis names and merges registers differently from the RTL. A synthesis-script change and RTL edits at five sites cleared most of it in trial runs, and about 15 sites remain.
* A repair after routing that adds or moves cells needs a working incremental detailed route. On this database the router reroutes every net, so the stage only swaps threshold flavours.
* The route stage adds a via on V9 so that the router runs on the reduced stack.
* The design has about 124,000 cells without buffers, 2.5 times the plan's 50,000. Two control mutants survive.
* RTL freeze is not declared yet. It waits for the routed timing and IR of the latest RTL and for the rtl check's fixes.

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
