# Targets across the levels that the sign-off command does not measure: the
# SLVT share and the split of the IR-drop limit between partition and top

LEVELS_DIR   := $(BUILD)/levels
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

.PHONY: slvt-share ir-split
