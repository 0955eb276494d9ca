# Timing model and hand-off SDC checks

PYTHON ?= python3
VIEWS_TIMING_CHECK := $(PYTHON) scripts/check_timing_views.py --views build/flow/views \
  --signoff build/signoff/full --macros build/kit/macro_libs

.PHONY: own-timing-views own-timing-views-bad

# time each model against the block, and the hand-off SDC against sign-off
own-timing-views:
	@$(VIEWS_TIMING_CHECK) --out build/checks/views_timing

# expect a model with the port driver, a max-only model, a two-corner fast model and a short budget to be rejected
own-timing-views-bad:
	@$(VIEWS_TIMING_CHECK) --out build/checks/views_timing_bad --self-test \
	  --database build/flow/9_final.odb --flow-sdc constraints/func.sdc
