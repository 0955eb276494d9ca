# Intra trial unit

`intra_trial` runs the transform trials of intra mode decision for one VVC encoder core. For each luma coding unit of 4x4 to 32x32 samples it transforms the residual (DCT-2 and DST-7 at 4 to 32 points, and LFNST), quantizes it with the four-state dependent-quantization trellis, inverse-transforms the levels, adds the prediction and measures the cost, and keeps the cheapest trial. It returns ISP sub-partitions to the intra predictor as they are reconstructed, and sends the winner's levels to the entropy coder and its reconstruction to the predictor. It is one flat block on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz, with 32 multiply-accumulate lanes and 11 SRAMs.

![Routed layout](doc/images/route.png)

The picture shows the routed design on M2 to M7 (M7 dark, M6 purple, M5 red): the four 64x256 transpose buffers in two columns on the east side, the LFNST table west of the inner column, and the lane array between them, where M7 carries most of the long routes. The level stores sit in the south-west and the reconstruction banks in the north-west, next to the west-edge pins.

## Targets and results

The routed figures come from the flow of commit 1a06931 on the RTL of commit e42874e (run record `runs/11_ring_grid_and_port_budgets.rst`), checked by the sign-off command in four `--only` runs. Nothing is signed off yet: clocks, electrical, rtl and ir stay open, each in `signoff/pending`. Two later changes have not been through the flow: the RTL change of commit 3bcd5dd for the rtl check and the M5 strap offset of commit ab92128 for the VSS drop, so `make` now builds a design that differs from the one these figures describe.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +6.38 ps, both modes, every corner (routed, sign-off passes) | runs/11, 1a06931 |
| Hold | >= 0 | +3.05 ps, both modes, every corner (routed, sign-off passes) | runs/11, 1a06931 |
| Placement gate | WNS no worse than -50 ps | +1.88 ps | runs/11, 1a06931 |
| Clock-pin slew at TT | at most 60 ps | one pin at 198.4 ps (`u_seq/hold_valid_reg`), every other passes | runs/11, 1a06931 |
| Data slew | at most 320 ps | 5 pins over at SS, worst 352.3 ps; none at TT or FF | runs/11, 1a06931 |
| 16x16 DST-7 trial | at most 16,384 lane-cycles | 506 x 32 = 16,192 | bench `test=workload`, e42874e |
| 32x32 unit | one trial in 4,096 cycles | 3,894 | bench `test=unit32`, e42874e |
| Reconstruction latency | at most 4 cycles | 3 cycles (`make latency`) | runs/10, e42874e |
| Trellis add-compare-select | one cycle | 763.4 ps alone at SS against 850 ps (`make own-trellis` passes); the routed trellis paths are not reported apart | runs/10, e42874e |
| Cells | about 50,000 | 134,098 standard cells after synthesis, 127,049 without buffers and ties | runs/10, f2a9ac7 |
| Outline (frozen) | 52% start, aspect at most 1.3 | die 273.780 x 215.460 um (58,988.6 um2), core 269.460 x 211.140 um, 51.8% at the floorplan, aspect 1.271 | runs/10, f2a9ac7 |
| SLVT share | at most 28% | 6.9% of the routed standard cells (0.5% RVT) | runs/11, 1a06931 |
| Grid track share M6, M7 | at most 25% each | 21.6%, 24.5% (routed, `make own-grid`) | runs/11, 1a06931 |
| Static IR drop | at most 2.5% per rail | 2.11% VDD, 2.75% VSS at 81.5 mW (routed, sign-off) | runs/11, 1a06931 |
| Routing, DRC, LVS | clean | routing, drc and lvs pass (drc on the 124 of 616 windows that the tool draws) | runs/11, 1a06931 |
| No M8, M9, V7, V8 shapes | none | none in the routed GDS (`make own-layers`) | runs/11, 1a06931 |
| Scan chains | 8 chains, shift simulation | 8 chains, 16,696 flops, all shift (`make scan-shift`) | runs/11, 1a06931 |
| Reset in four states | control outputs known | 13 of 13 known (`make reset-four-state`) | runs/11, 1a06931 |
| Bench, mutants, coverage | pass, 85% and 70%, 90% | 12/12, 30/30 and 19/20, 99.7% of lines and 99.1% of branches | runs/10, 35efeb9 |

The bench and mutant figures come from sign-off `--only lock,design,bench` and `--only coverage,mutants` runs on the bench of commit 35efeb9 (runs/10). The remaining control survivor (106) changes no port behaviour and is taken as equivalent (`signoff/pending`).

## RTL freeze

The RTL was frozen at commit e42874e. Later RTL changes need a reason from a report, a review or a failing test. Commit 3bcd5dd is one: the sign-off rtl check could not pair `u_recon.xf_ready` (runs/11), and the change adds a synthesis attribute without changing the function. The outline that the 52% starting utilization gave is die 273.780 x 215.460 um (die_area_um2 58,988.6) and core 269.460 x 211.140 um, as recorded in runs/10.

## Status

Closed: the specification and review table, the reference model, the full RTL with all eleven SRAMs, the top-level bench, constraints for both modes, the reduced-stack derivation with its check, and the flow from RTL to GDS: synthesis, scan swap, floorplan, grid, placement (which meets its gate), scan stitching by location and clock branch, clock tree with the SRAMs on the register tree and `aclk` balanced to `clk`, global and detailed route, threshold-swap repair of setup, hold and slew after routing, and stream-out. On the routed design of run 11 the sign-off command passed slack (setup and hold in both modes at SS, TT and FF), sdc, constrained, exceptions, corners, parasitics, size, structure, equiv, crossings, gatesim, placement, macros, grid, power, routing, drc and lvs; antenna was not applicable. Sign-off reads the SRAM views without their placeholder power, because its own SRAM figures are the specification's. All the project's own checks passed on that design, each also failing on its bad input: floorplan, grid share, SLVT share, layers, trellis loop, scan shift, four-state reset, reconstruction latency and the SRAM view copier. CI runs `make test`, with coverage.

Open, each listed in `signoff/pending` with its figure:

* Static IR drop on VSS is 2.75% against 2.5%, at a clock buffer cluster beside the LFNST SRAM, whose rail stubs had too few stacks. VDD passes at 2.11%. The M5 strap offset of commit ab92128 read 2.22% and 2.06% on a regridded copy of the layout, and has not been routed.
* 5 data pins are over the 320 ps slew limit at SS, by up to 32 ps, one of them the input of the `clk` tree root 220 um from the `clk` pin. Their drivers are already SLVT. Sizing and buffering after routing needs an incremental detailed route, which stopped on a pin without access (DRT-1231) in the one trial.
* One register, `u_seq/hold_valid_reg`, has a 198.4 ps clock edge at TT and 65.3 ps of port skew, because it lies 63.3 um from its leaf driver beyond the clock pins of two SRAMs.
* The sign-off's rtl check leaves `u_recon.xf_ready` unmatched. Its cone reads an unnamed copy of the recoded `tail_state` register. Commit 3bcd5dd keeps `tail_state` out of FSM recoding, which removes the copy in synthesis. The bench, coverage and mutant checks pass on it, and it has not been through the flow yet.
* The route stage adds a via on V9 so that the router runs on the reduced stack.
* The design has about 127,000 cells without buffers, 2.5 times the plan's 50,000.
* `make signoff` ran as one target on the inputs of run 11, but with every flow stage reused from earlier runs, so a rebuild from a clean checkout through that target has not been run. Its sign-off run failed clocks and record (no `runs/signoff.csv` yet, written afterwards with `--record`), and every own check passed.
* CI takes about an hour against the 20-minute aim, most of it in global placement.

The flow is flat, so the flat timing across a hierarchy does not apply.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-test, the sign-off tool's lock, design, bench, coverage and mutant checks, the flow through placement and scan stitching with its own checks, the early sign-off on the placed database, the floorplan and scan check with its planted faults, the stack check's failing case, the scan shift simulation and the four-state reset simulation. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs |
| `make flow-place` | Flow from RTL to the placed database, `build/flow/5_place.odb` |
| `make flow-gds` | Flow to the routed database, the threshold-swap repair and GDS, `build/flow/9_final.odb` and `9_final.gds` |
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
| `flow/` | Stack derivation, synthesis, scan, floorplan, power grid, placement, scan stitching, clock tree, routing, repair after routing, stream-out and view stages |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, integration notes, verification guide, design review |
| `runs/` | Run table and records |
