# Intra trial unit

`intra_trial` runs the transform trials of intra mode decision for one VVC encoder core. For each luma coding unit of 4x4 to 32x32 samples it transforms the residual (DCT-2 and DST-7 at 4 to 32 points, and LFNST), quantizes it with the four-state dependent-quantization trellis, inverse-transforms the levels, adds the prediction and measures the cost, and keeps the cheapest trial. It returns ISP sub-partitions to the intra predictor as they are reconstructed, and sends the winner's levels to the entropy coder and its reconstruction to the predictor. It is one flat block on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz, with 32 multiply-accumulate lanes and 11 SRAMs.

![Floorplan as built](doc/images/floorplan.png)

The picture is drawn from run 19's final database, the layout of main, by `make doc-pictures`. Standard cells are coloured by unit, and each SRAM is outlined with its pin edge dark. The lane array fills the middle of the block around the LFNST table (`u_lfnst`) and runs east between the two columns of transpose buffers. The quantizer lies in the west above the level stores (`u_lvl0`, `u_lvl1`), and the reconstruction and the sequencer lie in the north-west beside the reconstruction banks (`u_rec_*`) and the `res_` and `prd_` pins. The wide interfaces enter on the west edge, and clocks, resets, the register port and scan on the south edge. Logic cells that synthesis left unnamed take the unit of their nearest named registers in the netlist. The routed layout is in `runs/19_route.png`.

## State of main

Main repairs five faults of release 1.0. Each repair has a test that fails on release 1.0 and passes on main.

| Fault in release 1.0 | Repair | Test |
|---|---|---|
| Dequantization was not H.266 clause 8.7.3 (no block size, no rectangular row, sign applied after rounding), so `rec_` was not what a decoder rebuilds from `lvl_` | The command's `qp` is the standard's QpY, and the dequantizer and the quantizer's step follow clause 8.7.3 | bench: every winner is decoded from `lvl_` and compared with `rec_` (`test=lfnst,decode` and every other run) |
| 4x4 and 8x8 LFNST winners carried up to 16 levels where H.266 keeps 8 | The forward LFNST keeps 8 outputs there, and the quantizer gives the other positions level 0 | bench `test=lfnst,decode` |
| An eighth `TABLE_DATA` part answered SLVERR although its word was written, when `rst_n` followed 3 to 5 cycles after it | The acknowledge is kept over `rst_n`, so the response tells whether the word was written | unit test of `axil_regs`, bench `test=resets,table_reset` |
| `STATUS.busy` read 0 while a unit was open | `busy` includes the open unit | unit test of `trial_seq`, bench `test=axi,busy` |
| Both sign-off modes held `scan_en` constant, so its paths to the SE pins were never timed | The shift mode times `scan_en` where it changes, and the flow delays it at its pin for hold | sign-off, shift mode |

Main's layout (run 19, `runs/19_frozen_outline.rst`) is signed off on the frozen outline. `make signoff` on a clean clone of commit a6356a6, with an empty build folder and an empty HOME, rebuilt every stage from the RTL to the GDS and the views and passed every project check with its bad input. Its sign-off command failed only on the row of `signoff/pending` for the die area, because the goal itself now passed (58,989 um2, at most 58,990), and it left the record open, because the record held the figures from before `scan_en` was timed. With both rows removed, `signoff run signoff/intra_trial.toml --record` on the same build renewed `runs/signoff.csv` and printed `SIGNOFF PASS intra_trial: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. `make signoff` was then run again on commit c874329, which holds the renewed record, in the same clone. It reused every flow stage by its input key and printed `SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `signoff: all steps passed`, and `signoff run signoff/intra_trial.toml --release` on that build printed `SIGNOFF PASS` too.

Commit e80f729 adds a step to the bench's `test=axi` run that sends reads back to back, with `rready` late, and expects one response for each read, in order. It fails on a port that takes a second read while it still holds the first. `make signoff` on a clean clone of e80f729 (run 20, `runs/20_back_to_back_reads.rst`) rebuilt the same layout with run 19's figures and printed `SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `signoff: all steps passed`, and the release run of the sign-off command on that build printed `SIGNOFF PASS`. Main is signed off at the requirements' targets.

## Release 1.0

Release 1.0 is commit c90488e. `make signoff` on a clean clone of it, with an empty build folder and an empty HOME, rebuilt every stage from the RTL to the GDS and the hand-off views, ran the full sign-off command and every project check with its bad input, and printed `SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `signoff: all steps passed`. `signoff run signoff/intra_trial.toml --release` on the same build printed `SIGNOFF PASS` too. Release 1.0 was signed off at the requirements' targets, with the five faults above. Run record 16 (`runs/16_release.rst`) holds both runs and their status lines.

## Targets and results

Every figure below is main's and comes from run 19 (`make signoff` on commit a6356a6), unless the last column names another run. Later commits change only documents, pictures, `signoff/pending`, the record of figures, the script that cuts run status lines and the bench, none of which a flow stage reads. Run 20 (`make signoff` on commit e80f729, with the bench's new step) gave the same figures. Run record 19 compares these figures with release 1.0's and run 18's.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +5.69 ps, both modes, every corner (routed, sign-off slack) | sign-off |
| Hold | >= 0 | +2.97 ps, both modes, every corner (routed, sign-off slack), with `scan_en` timed where it changes in shift mode | sign-off |
| Placement gate | WNS no worse than -50 ps | -3.74 ps | flow, placement stage |
| Clock-pin slew at TT | at most 60 ps | 51.9 ps worst of 16,713 pins | sign-off clocks |
| Port register skew | at most 50 ps (`clk`), 100 ps (`aclk`) | 38.9 ps and 13.0 ps at SS | sign-off clocks |
| Clock insertion over every sink | reported for integration | `clk` registers 489.8 ps mean late at SS, 121.0 ps skew; `aclk` registers 481.7 ps, 8.1 ps earlier than `clk` | own clock-tree check |
| Data slew | at most 320 ps | 301.1 ps worst at FF, no pin over at any corner | sign-off electrical |
| 16x16 DST-7 trial | at most 16,384 lane-cycles | 506 x 32 = 16,192 | bench `test=workload` |
| 32x32 unit | one trial in 4,096 cycles | 3,894 | bench `test=unit32,small_units` |
| Reconstruction latency | at most 4 cycles | 3 cycles | `make latency` |
| Trellis add-compare-select | one cycle | routed loop 688.5 ps of logic, setup slack +184.02 ps at SS, no exception | own trellis check |
| Cells | about 50,000 | 134,707 standard cells after synthesis, 127,643 without buffers and ties; the 32 lanes alone take about 43,500 (open) | sign-off size; by unit run 14 |
| Outline (frozen) | 52% start, aspect at most 1.3, die area at most 58,990 um2 | die 273.780 x 215.460 um (58,989 um2), core 269.460 x 211.140 um, 51.9% at the floorplan, aspect 1.271 | sign-off goals, `make own-floorplan` |
| SLVT share | at most 28% | 6.7% (9,765 of 145,827 routed standard cells) | `make own-slvt` |
| Grid track share M6, M7 | at most 25% each | 21.6%, 24.5% (routed) | `make own-grid` |
| Static IR drop | at most 2.5% per rail | 2.14% VDD, 2.22% VSS at 80.35 mW | sign-off ir |
| Routing, DRC, LVS | clean | 0 routing violations, opens or shorts; lvs passes; drc passes on its 124 windows | sign-off |
| No M8, M9, V7, V8 shapes | none | none in the routed GDS | `make own-layers` |
| Scan chains | 8 chains, shift simulation | 8 chains, 16,713 flops, all shift | `make scan-shift` |
| Reset in four states | control outputs known | 13 of 13 known | `make reset-four-state` |
| Bench, mutants, coverage | pass, 85% and 70%, 90% | 12/12, 29/30 and 19/20, 99.7% of lines and 99.0% of branches | sign-off |
| Hand-off views | GDS, abstract with the frozen pin order, netlist, constraints by mode, timing model, stack script | all written; the abstract matches the database, the hand-off SDC gives sign-off's slack to 0.0 ps on every endpoint in both modes at every corner, and the models agree with the block within 0.5 ps | `make own-lef`, `make own-timing-views` |

The remaining control mutant survivor (106) is taken as equivalent. `make proof-mutant106` proves every output of the trellis equal except window slots written in a reset cycle, which the traceback never reads before a group rewrites them (`signoff/pending`, and Verification of the intra trial unit, section Surviving mutant).

## RTL freeze

The RTL was frozen at commit e42874e. Later RTL changes need a reason from a report, a review or a failing test. Commit 3bcd5dd is the one change since: the sign-off rtl check could not pair `u_recon.xf_ready` (runs/11), and the change adds a synthesis attribute without changing the function. Runs 12, 13 and 16 took it through the flow, and the rtl check passes on it. Commits 83e9d26 and 6608e24 change the RTL after release 1.0, for the failing tests listed under State of main. The outline that the 52% starting utilization gave is die 273.780 x 215.460 um (die_area_um2 58,988.6) and core 269.460 x 211.140 um, as recorded in runs/10. The floorplan script takes this core from the flow settings.

## Status

Closed: the specification and review table, the reference model, the full RTL with all eleven SRAMs, the top-level bench, constraints for both modes, the reduced-stack derivation with its check, and the flow from RTL to GDS: synthesis, scan swap, floorplan, grid, placement (which meets its gate), scan stitching by location and clock branch, clock tree with the SRAMs on the register tree, a buffer at the `clk` pin and `aclk` balanced to `clk`, global and detailed route, threshold-swap repair of setup, hold and slew after routing, a repeater stage for slew after routing, stream-out and the hand-off views with their checks. Release 1.0 passed `make signoff` and the release run of the sign-off command from a clean clone (run 16), and main passed both on the frozen outline (run 19). The integration notes (Integration notes, in `doc/`) give what a chip team needs to place, time, power and stream the block.

Open, each listed in `signoff/pending` or below.

* The design has 134,707 cells after synthesis, 2.7 times the estimate of about 50,000. `LANES` elaborates only at 32, and the 32 lanes alone take about 43,500 cells (`signoff/pending`, and Plan of the intra trial unit, section Size).
* Control mutant 106 survives. It is proved equal at the trellis outputs except for window slots written in reset cycles, and it is taken as equivalent on an argument from the RTL that those slots are rewritten before any read (`signoff/pending`).
* Mutant 12 of the full set survives on main. It changes the dequantizer's clip only for scaled values that the quantizer never produces with a carry into the clipped bits, and it is taken as equivalent on that argument (`signoff/pending`, and Verification of the intra trial unit, section Surviving mutants).
* Sign-off's drc draws windows of the die. On release 1.0's layout twelve draws covered 431 of the 616 windows, and 95 of the windows never drawn lie over SRAMs, which have no layout in the kit (runs/14). On main's layout one draw of 124 windows ran.
* Hold slack is +2.97 ps at FF. A chip that times the block flat, or adds hold pessimism inside the block's clock tree, can read a few picoseconds less, so the block's hold margin may have to grow before such a chip closes (Integration notes, section Open items).
* The timing models are nominal, so the chip's on-chip variation on their input checks is not modelled. The integration notes ask for a margin there.
* The slew repair stage after routing reroutes when swaps cannot meet its slew bound, and the router then stops on DRT-1231 at a scan flop's SE pin without an access point. It takes the pin's cell into the next try. Run 18 needed three tries, and runs 19 and 20 two each, at the same pin (runs/18, runs/19, runs/20). In run 19 the pin's net was not among the nets routed again, so the cause inside the router is not known.
* The bench sends each write's address and data and takes its response before the next write. A port that raises `awready` or `wready` while it still holds a write's address or data therefore passes every bench run, as two such faults showed in a copy of the project (runs/20). No test for them was added.
* The route stage adds a via on V9 so that the router runs on the reduced stack. It reaches none of the views (`make own-lef`).
* CI takes 32 to 34 minutes against the 20-minute aim on an idle machine (runs/14). Since the bench grew, a rehearsal of commit bf200b9 run alone passed 11 of 11 steps in 38.2 minutes, and one of commit e80f729 in 31.2 minutes beside run 20's flow stages. The first timing-driven step of global placement runs for about 15 minutes on one thread, in the resizer's buffer pass. Changing when that step runs would change the placement and every later stage, so it waits for a run that closes the design again.

The flow is flat, so the flat timing across a hierarchy does not apply.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-test, the sign-off tool's lock, design, bench, coverage and mutant checks, the flow through placement and scan stitching with its own checks, the early sign-off on the placed database, the floorplan and scan check with its planted faults, the stack check's failing case, the scan shift simulation and the four-state reset simulation. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs |
| `make flow-place` | Flow from RTL to the placed database, `build/flow/5_place.odb` |
| `make flow-gds` | Flow to the routed database, the threshold-swap and repeater repairs after routing, and GDS, `build/flow/9_final.odb` and `9_final.gds` |
| `make flow-views` | Hand-off views in `build/flow/views`, one session for each mode and corner: abstract LEF, Liberty and stand-alone SDC of both modes at SS, TT and FF, netlist, SPEF, GDS, stack script |
| `make signoff` | Flow to GDS, the views, the full sign-off run and the project's own checks with their bad inputs (189 minutes in run 16) |
| `make flow-ir` | IR estimate at placement |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make unit` | Unit testbenches of each unit |
| `make signoff-function` | Sign-off function checks (lock, design, bench, mutants) |
| `make signoff-early` | Early sign-off of the constraints and taps on the placed database |
| `make unit-cells` | Cells by unit, from a synthesis that keeps the units apart |
| `make doc-pictures` | Floorplan picture from the final database, into `doc/images` and `runs/` |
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
