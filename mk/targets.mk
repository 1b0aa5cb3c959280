# Targets of release 1.2 that the project's own checks judge, set before its
# first layout run. The sign-off's own figures have their goals in the
# configurations (the top's power_mw at most 275 mW).

# idle power of the standard cells, all levels, against release 1.1's by the
# same script on the same idle run
IDLE_POWER_MAX_RATIO   := 0.5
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
