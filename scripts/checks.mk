# Own gate-level and latency checks

PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECK_JOBS ?= 4
CHAINS ?= build/flow/5_1_scan_chains.json

scan-shift scan-shift-bad: NETLIST ?= build/flow/5_1_scan.v
reset-four-state reset-four-state-bad: NETLIST ?= build/flow/1_synth.v

.PHONY: checks checks-bad scan-shift scan-shift-bad reset-four-state reset-four-state-bad latency latency-bad

checks: scan-shift reset-four-state latency

checks-bad: scan-shift-bad reset-four-state-bad latency-bad

# shift every chain of the stitched netlist
scan-shift:
	@$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --jobs $(CHECK_JOBS) \
	  --out $(CHECKS_BUILD)/scan

# break chain 0 in a copy and expect the shift to catch it
scan-shift-bad:
	@$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --jobs $(CHECK_JOBS) \
	  --out $(CHECKS_BUILD)/scan_bad --break-chain 0

# release both resets from X and look at the control outputs
reset-four-state:
	@$(PYTHON) scripts/reset_four_state.py --netlist $(NETLIST) --out $(CHECKS_BUILD)/reset

# cut the reset of the rec_valid flop in a copy and expect the check to catch it
reset-four-state-bad:
	@$(PYTHON) scripts/reset_four_state.py --netlist $(NETLIST) --out $(CHECKS_BUILD)/reset_bad \
	  --cut-reset rec_valid_unit_reg

# time every ISP beat from the lanes to rec_
latency:
	@$(PYTHON) scripts/check_latency.py --jobs $(CHECK_JOBS) --out $(CHECKS_BUILD)/latency

# add two registers to a copy of recon and expect the check to catch it
latency-bad:
	@$(PYTHON) scripts/check_latency.py --jobs $(CHECK_JOBS) --out $(CHECKS_BUILD)/latency_bad --extra-stages 2

# feed the SRAM view copier a view that has no power left and expect it to refuse
.PHONY: macro-libs-bad
macro-libs-bad:
	@if $(PYTHON) scripts/macro_libs.py --out $(CHECKS_BUILD)/macro_libs_bad build/kit/macro_libs/fakeram7_128x64.lib; then \
	  echo "macro-libs-bad: FAIL, a view without power groups was accepted"; exit 1; \
	else echo "macro-libs-bad: PASS, the copier refused a view without power groups"; fi
