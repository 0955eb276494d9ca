# Intra trial unit

`intra_trial` runs the transform trials of intra mode decision for one VVC encoder core. For each luma coding unit of 4x4 to 32x32 samples it transforms the residual (DCT-2 and DST-7 at 4 to 32 points, and LFNST), quantizes it with the four-state dependent-quantization trellis, inverse-transforms the levels, adds the prediction and measures the cost, and keeps the cheapest trial. It returns ISP sub-partitions to the intra predictor as they are reconstructed, and sends the winner's levels to the entropy coder and its reconstruction to the predictor. It is one flat block on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz, with 32 multiply-accumulate lanes and 11 SRAMs.

![Placed layout](doc/images/place.png)

The picture shows the placed design: the four 64x256 transpose buffers in two columns on the east side, the LFNST table west of the inner column, the level stores in the south-west and the reconstruction banks in the north-west, next to the west-edge pins.

## Targets and results

The figures in this file come from commit 602a216 and the earlier commits named in each row, and from the runs named in the last column, whose records are in `runs/`. The flow ends at placement, so timing is from placement parasitics with ideal clocks, and nothing is signed off yet.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, WNS >= 0 | WNS -225.8 ps, TNS -69.2 ns after placement | runs/05 (exp3), 602a216 |
| Placement gate | WNS no worse than -50 ps | -225.8 ps, missed | runs/05 (exp3), 602a216 |
| 16x16 DST-7 trial | at most 16,384 lane-cycles | 503 cycles x 32 lanes = 16,096 | bench `test=workload`, runs/03, 7f44da0 |
| 32x32 unit | one trial in 4,096 cycles | 3,889 cycles a unit | bench `test=unit32`, runs/03, 7f44da0 |
| Trellis add-compare-select | one cycle | 763 ps alone at SS, against 850 ps | runs/01, 2f46c33 |
| Cells | about 50,000, ceiling 100,000 | 106,643 (buffers and ties apart) | runs/02, 5c99bc7 |
| Starting utilization, aspect | 52%, at most 1.3 | 51.9%, 1.277 (die 265.7 x 209.0 um) | runs/04, a7f84e1 |
| SLVT share | at most 28% | 6.9% | runs/05 (exp3), 602a216 |
| Grid track share M6, M7 | at most 25% each | 11.3%, 22.1% at placement | runs/05 (exp3), 602a216 |
| Static IR drop | at most 2.5% per rail | 12.8% estimate at TT, default activity | runs/05 (exp3), 602a216 |
| Bench | every run passes | 12 of 12 | runs/03, 7f44da0 |
| Mutants | 85% and 70% | 29/30 and 19/20 | runs/03, 7f44da0 |
| Coverage | 90% lines and branches | 99.6%, 99.1% | runs/03, 7f44da0 |
| Hold at FF, routing, DRC, LVS, no M8/M9/V7/V8 shapes | met | not run | |

## Status

Closed: the specification and review table, the reference model, the full RTL with all eleven SRAMs, the top-level bench with its twelve runs (all passing, with mutants and coverage over their bars), constraints for both modes, the reduced-stack derivation with its check, and the flow through placement on a floorplan designed from the data flow. CI runs `make test`.

Open, each listed in `signoff/pending` with its figure:

* Placed timing misses 1.0 GHz by 226 ps. The worst paths are the lanes' multiplier stage and the butterfly sum after the lanes, which need another pipeline register.
* The design has about 107,000 cells, over the 100,000 ceiling and twice the plan's 50,000. The lane array is 58% of the cell area.
* The IR estimate at placement is 12.8% against 2.5%. The grid has not been sized on the workload's power.
* Scan chains are not stitched, and there is no clock tree, routing, GDS or full sign-off run yet. The shift simulation, the four-state reset simulation and the 4-cycle latency script are not written.
* One mutant survives that only costs a cycle on 4-wide blocks.

The flow is flat, so the flat timing across a hierarchy does not apply.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-test, the sign-off tool's lock, design, bench and mutant checks, the flow through placement with its own checks, the early sign-off on the placed database, the floorplan and scan check, and the stack check's failing case. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs |
| `make flow-place` | Flow from RTL to the placed database, `build/flow/5_place.odb` |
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
| `flow/` | Stack derivation, synthesis, scan, floorplan, power grid and placement stages |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, integration notes, verification guide, design review |
| `runs/` | Run table and records |
