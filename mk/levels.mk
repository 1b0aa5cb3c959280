# Targets across the levels that the sign-off command does not measure: the
# SLVT share and the split of the IR-drop limit between partition and top

LEVELS_DIR   := $(BUILD)/levels
LEVELS_BAD   := tests/cases/levels_bad
CHECK_LEVELS  = $(PYTHON) flow/check_levels.py
KIT_LEFS      = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)

# The top has no final layout until it is routed: TOP_LAYOUT=placed reads
# its placed DEF instead.
TOP_LAYOUT ?= final
TOP_DEF     = $(if $(filter placed,$(TOP_LAYOUT)),$(BUILD)/flu_top/6_placed.def,$(BUILD)/flu_top/final/final.def)

slvt-share:
	@mkdir -p $(LEVELS_DIR)
	@$(CHECK_LEVELS) slvt --top flu_top --lef $(KIT_LEFS) \
	  --def flu_pipe=$(BUILD)/flu_pipe/final/final.def \
	  --def flu_engine=$(BUILD)/flu_engine/final/final.def \
	  --def flu_top=$(TOP_DEF) > $(LEVELS_DIR)/slvt_share.txt; \
	  status=$$?; cat $(LEVELS_DIR)/slvt_share.txt; exit $$status

# whole sign-off runs of each level
SIGNOFF_REPORTS ?= $(BUILD)/signoff

ir-split:
	@mkdir -p $(LEVELS_DIR)
	@$(CHECK_LEVELS) ir --top flu_top \
	  --report flu_pipe=$(SIGNOFF_REPORTS)/flu_pipe/report.json \
	  --report flu_engine=$(SIGNOFF_REPORTS)/flu_engine/report.json \
	  --report flu_top=$(SIGNOFF_REPORTS)/flu_top/report.json > $(LEVELS_DIR)/ir_split.txt; \
	  status=$$?; cat $(LEVELS_DIR)/ir_split.txt; exit $$status

# Each check must fail on its bad input, exit non-zero, name the fault in a
# FAIL line and end on its own FAIL line rather than a crash.
expect_failure = ! grep -q Traceback $(1) && grep -q '$(2)' $(1) && tail -1 $(1) | grep -q '$(3) FAIL:' \
                 || { echo "$(1): the check did not fail as it must"; exit 1; }

levels-bad:
	@mkdir -p $(LEVELS_DIR)
	@! $(CHECK_LEVELS) slvt --top flu_top --lef $(KIT_LEFS) --def flu_top=$(LEVELS_BAD)/slvt_top.def \
	  > $(LEVELS_DIR)/slvt_bad.txt 2>&1
	@cat $(LEVELS_DIR)/slvt_bad.txt
	@$(call expect_failure,$(LEVELS_DIR)/slvt_bad.txt,^FAIL flu_top: cell NOR2x1_ASAP7_75t_XL not recognised,SLVT SHARE)
	@$(call expect_failure,$(LEVELS_DIR)/slvt_bad.txt,^FAIL flu_top: SLVT share .* over 28%,SLVT SHARE)
	@$(call expect_failure,$(LEVELS_DIR)/slvt_bad.txt,^FAIL design: SLVT share .* over 28%,SLVT SHARE)
	@echo
	@! $(CHECK_LEVELS) ir --top flu_top --report flu_pipe=$(LEVELS_BAD)/partition_over_share.json \
	  --report flu_top=$(LEVELS_BAD)/top.json > $(LEVELS_DIR)/ir_over_share.txt 2>&1
	@cat $(LEVELS_DIR)/ir_over_share.txt
	@$(call expect_failure,$(LEVELS_DIR)/ir_over_share.txt,^FAIL flu_pipe: drop 1.24% over its share of 1.0%,IR SPLIT)
	@echo
	@! $(CHECK_LEVELS) ir --top flu_top --report flu_top=$(LEVELS_BAD)/top_no_figure.json \
	  > $(LEVELS_DIR)/ir_no_figure.txt 2>&1
	@cat $(LEVELS_DIR)/ir_no_figure.txt
	@$(call expect_failure,$(LEVELS_DIR)/ir_no_figure.txt,^FAIL flu_top: figure ir_drop_pct missing,IR SPLIT)
	@echo
	@echo "both level checks failed on each bad input as they must"

.PHONY: slvt-share ir-split levels-bad
