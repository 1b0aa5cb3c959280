# Checks of the flow's results that need no tool of their own

BAD_FLOORPLAN := tests/cases/floorplan_bad

ifdef LEVEL

check: $(BUILD)/$(LEVEL)/6_placed.def
	$(PYTHON) flow/check_floorplan.py --level $(LEVEL) --def $< --chains $(BUILD)/$(LEVEL)/scan/chains.txt \
	  --lef $(LEFS) --limits signoff/$(LEVEL).limits.toml

check-bad:
	-$(PYTHON) flow/check_floorplan.py --level $(LEVEL) --def $(BAD_FLOORPLAN)/bad.def \
	  --chains $(BAD_FLOORPLAN)/chains.txt --lef $(LEFS) --limits signoff/$(LEVEL).limits.toml \
	  > $(BUILD)/check_floorplan_bad.txt 2>&1
.PHONY: check check-bad

else

# The check must fail on the hand-written bad pipe, once for each of its
# faults, and not crash on it.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory LEVEL=flu_pipe check-bad
	@cat $(BUILD)/check_floorplan_bad.txt
	@! grep -q Traceback $(BUILD)/check_floorplan_bad.txt
	@test $$(grep -c '^FAIL' $(BUILD)/check_floorplan_bad.txt) -ge 8
	@echo "the floorplan check failed on each fault of the bad input"
.PHONY: check-floorplan-bad

endif
