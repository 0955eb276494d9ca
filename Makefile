# Intra trial unit

PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: help test ci cases model-test unit signoff-function signoff-early

help:
	@echo "make test               CI: function sign-off, flow through placement, early sign-off, floorplan check"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make model-test         reference model self-test"
	@echo "make unit               unit testbenches"
	@echo "make flow-place         flow through placement (see flow/Makefile.flow)"

test: ci

ci:
	@bash scripts/ci.sh

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/intra_trial_model.py --selftest

unit:
	@for script in tests/unit/run_*.sh; do echo "unit: $$script"; bash $$script || exit 1; done

signoff-function:
	signoff run signoff/intra_trial.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

signoff-early: flow-place
	signoff run signoff/intra_trial.toml --early build/flow/5_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

include flow/Makefile.flow
