# Intra trial unit

PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: help test ci cases unit-cells model-test unit signoff-function signoff-early signoff signoff-run signoff-scripts

help:
	@echo "make test               CI: function sign-off, flow through placement, early sign-off, floorplan check"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make model-test         reference model self-test"
	@echo "make unit               unit testbenches"
	@echo "make flow-place         flow through placement (see flow/Makefile.flow)"
	@echo "make signoff            flow to GDS, the full sign-off run and the project's own checks (hours)"
	@echo "make proof-mutant106    formal proof that trellis control mutant 106 changes no output the traceback reads"
	@echo "make unit-cells         cells by unit, from a synthesis that keeps the units apart"

test: ci

ci:
	@bash scripts/ci.sh

cases:
	$(PYTHON) model/gen_cases.py

# cells by unit, from a synthesis that keeps the units apart
unit-cells: flow-kit
	@mkdir -p build/unit_cells
	@echo "unit-cells: synthesis with the hierarchy kept, log in build/unit_cells/yosys.log"
	@UNIT_CELLS_BUILD=build/unit_cells yosys -c scripts/unit_cells.tcl > build/unit_cells/yosys.log 2>&1
	@$(PYTHON) scripts/unit_cells.py build/unit_cells/unit_cells_stat.json --flat-stat build/flow/reports/synth_stat.txt > build/unit_cells/unit_cells.txt; \
	  status=$$?; cat build/unit_cells/unit_cells.txt; exit $$status

model-test:
	$(PYTHON) model/intra_trial_model.py --selftest

unit:
	@for script in tests/unit/run_*.sh; do echo "unit: $$script"; bash $$script || exit 1; done

signoff-function:
	signoff run signoff/intra_trial.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

signoff-early: flow-place
	signoff run signoff/intra_trial.toml --early build/flow/5_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Full sign-off: rebuild to GDS, run the command in every mode and corner, then the own checks.
# Every step runs even after an earlier one fails, and the target fails if any did.
signoff: flow-gds flow-views
	@status=0; \
	$(MAKE) -s signoff-run || status=1; \
	$(MAKE) -s -k signoff-scripts || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: all steps passed"; else echo "signoff: some steps FAILED"; fi; \
	exit $$status

signoff-run:
	signoff run signoff/intra_trial.toml -j $(SIGNOFF_JOBS) --out build/signoff/full

OWN_CHECKS := own-floorplan own-grid own-grid-bad own-slvt own-slvt-bad own-layers own-layers-bad own-trellis \
  own-trellis-routed own-trellis-routed-bad own-clock-tree own-clock-tree-bad \
  own-lef own-lef-bad own-timing-views own-timing-views-bad \
  scan-shift scan-shift-bad reset-four-state reset-four-state-bad latency latency-bad macro-libs-bad
.PHONY: $(OWN_CHECKS)

signoff-scripts: $(OWN_CHECKS)

own-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/9_final.odb

own-grid:
	openroad -python -exit scripts/grid_share.py $(FLOW_BUILD)/9_final.odb

own-grid-bad:
	openroad -python -exit scripts/grid_share.py --self-test $(FLOW_BUILD)/9_final.odb

own-slvt:
	$(PYTHON) scripts/slvt_share.py $(FLOW_BUILD)/9_final.v

own-slvt-bad:
	$(PYTHON) scripts/slvt_share.py --self-test

own-layers:
	$(PYTHON) scripts/check_gds_layers.py $(FLOW_BUILD)/9_final.gds

own-layers-bad:
	$(PYTHON) scripts/check_gds_layers.py --self-test

own-trellis:
	bash tests/unit/trellis_loop_synth.sh

include flow/Makefile.flow
include flow/picture.mk
include scripts/checks.mk
include scripts/clock_tree.mk
include scripts/trellis_routed.mk
include scripts/views.mk
include scripts/timing_views.mk
include tests/formal/formal.mk

scan-shift scan-shift-bad: NETLIST = $(FLOW_BUILD)/5_1_scan.v
scan-shift scan-shift-bad: CHAINS = $(FLOW_BUILD)/5_1_scan_chains.json
reset-four-state reset-four-state-bad: NETLIST = $(FLOW_BUILD)/1_synth.v
