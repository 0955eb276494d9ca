# Routed trellis loop timing

TRELLIS_ROUTED_BUILD ?= build/checks/trellis_routed

.PHONY: own-trellis-routed own-trellis-routed-bad

# time the add-compare-select loop on the final database and SPEF at SS
own-trellis-routed:
	@mkdir -p $(TRELLIS_ROUTED_BUILD)
	TRELLIS_OUT=$(TRELLIS_ROUTED_BUILD) openroad -exit -no_init -threads $(THREADS) scripts/trellis_routed.tcl

# give the check a multicycle loop, a false path into state 0 and a short clk period, and expect it to refuse each
own-trellis-routed-bad:
	bash scripts/trellis_routed_bad.sh $(TRELLIS_ROUTED_BUILD)
