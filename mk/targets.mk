# Targets of releases 1.2 and 1.3 that the project's own checks judge. The
# sign-off's own figures have their goals in the configurations (the top's
# power_mw at most 275 mW, release 1.2's goal).

# idle power of the standard cells, all levels, against release 1.1's by the
# same script on the same idle run
IDLE_POWER_MAX_RATIO   := 0.5
# and, from release 1.3, no more than release 1.2's
IDLE_POWER_MAX_MW      := 15.18
# cells that the top's routed ECO stage adds or resizes
TOP_ECO_CELLS_MAX      := 200
# the flow's global-route WNS at SS against the sign-off's setup slack at SS
GROUTE_WNS_GAP_MAX_PS  := 15

ifndef LEVEL

TARGETS_BAD := tests/cases/targets_bad

# the top's routed ECO size and its global-route slack against the sign-off's
flow-targets:
	$(PYTHON) flow/check_targets.py --eco-log $(BUILD)/flu_top/logs/eco.log \
	  --groute $(BUILD)/flu_top/reports/9_groute.txt --signoff $(BUILD)/signoff/flu_top/report.json \
	  --max-eco-cells $(TOP_ECO_CELLS_MAX) --max-gap-ps $(GROUTE_WNS_GAP_MAX_PS)

flow-targets-bad:
	@mkdir -p $(BUILD)/targets_bad
	@! $(PYTHON) flow/check_targets.py --eco-log $(TARGETS_BAD)/eco.log --groute $(TARGETS_BAD)/9_groute.txt \
	  --signoff $(TARGETS_BAD)/report.json --max-eco-cells $(TOP_ECO_CELLS_MAX) \
	  --max-gap-ps $(GROUTE_WNS_GAP_MAX_PS) > $(BUILD)/targets_bad/targets.log 2>&1
	@cat $(BUILD)/targets_bad/targets.log
	@grep -q '^FAIL routed ECO: 2299 cells' $(BUILD)/targets_bad/targets.log
	@grep -q '^FAIL global-route WNS at SS -41.4 ps' $(BUILD)/targets_bad/targets.log
	@echo "the flow targets failed on their bad inputs as they must"

.PHONY: flow-targets flow-targets-bad

endif

# Release 1.3, set before its first layout run: each level against release
# 1.1 by the same measures (the top against 1.1's ECO top), setup of the top
# against release 1.2, the spread of branch arrivals within one clock, and
# the workload's power against release 1.2's.
TREE_MAX_HOLD    := flu_pipe=2633,flu_engine=593,flu_top=4802
TREE_MAX_AREA    := flu_pipe=3992.733,flu_engine=3775.054,flu_top=1925.187
TREE_MIN_SETUP   := flu_pipe=98.458,flu_engine=159.155,flu_top=22.434
TREE_MAX_SPREAD  := 30
TREE_MAX_POWER   := 254.7
TREE_CELL_LEFS    = $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TREE_BAD         := tests/cases/tree_bad

ifndef LEVEL

tree_check = $(PYTHON) flow/check_tree_targets.py --hold $(1) --build $(2) --signoff $(3) --lef $(TREE_CELL_LEFS) \
  --max-hold $(TREE_MAX_HOLD) --max-area $(TREE_MAX_AREA) --min-setup $(TREE_MIN_SETUP) --max-spread-ps $(TREE_MAX_SPREAD) \
  --power-level flu_top --max-power-mw $(TREE_MAX_POWER)

# hold buffers, area, setup and branch spread of every level
tree-targets: hold-classes
	$(call tree_check,$(HOLD_DIR)/figures.tsv,$(BUILD),$(BUILD)/signoff)

# The bad input holds each level's figures with one miss of each kind.
tree-targets-bad:
	@mkdir -p $(BUILD)/targets_bad
	@! $(call tree_check,$(TREE_BAD)/figures.tsv,$(TREE_BAD),$(TREE_BAD)/signoff) > $(BUILD)/targets_bad/tree.log 2>&1
	@cat $(BUILD)/targets_bad/tree.log
	@for miss in "flu_pipe hold buffers" "flu_engine cell area" "flu_top setup" "flu_pipe spread" "flu_top workload power"; do \
	  grep -q "^FAIL $$miss" $(BUILD)/targets_bad/tree.log || { echo "the tree targets missed: $$miss"; exit 1; }; \
	done
	@echo "the tree targets failed on their bad input as they must"

.PHONY: tree-targets tree-targets-bad

endif
