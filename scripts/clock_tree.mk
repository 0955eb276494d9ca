# Clock insertion delay and skew at every sink

CLOCK_TREE_BUILD ?= build/checks/clock_tree
CLOCK_TREE_JOBS ?= 3

.PHONY: own-clock-tree own-clock-tree-bad

# measure every sink of clk and aclk at SS, TT and FF
own-clock-tree:
	@$(PYTHON) scripts/clock_tree.py --out $(CLOCK_TREE_BUILD) --jobs $(CLOCK_TREE_JOBS)

# cut one SRAM and one register clock pin in copies and expect the check to name each
own-clock-tree-bad:
	@$(PYTHON) scripts/clock_tree.py --self-test --out $(CLOCK_TREE_BUILD)_bad --jobs 2
