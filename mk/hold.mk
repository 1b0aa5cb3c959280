# Hold buffers by the class of path they sit on, and the clock arrival of
# each branch, on the routed and extracted sign-off views of every level,
# one corner and mode a session. HOLD_VIEWS is a build folder whose
# signoff/LEVEL holds the views (and LEVEL/abstract the partitions' views),
# such as another release's build.

HOLD_VIEWS   ?= $(BUILD)
HOLD_LEVELS  ?= flu_pipe flu_engine flu_top
HOLD_DIR     ?= $(BUILD)/hold
HOLD_CORNERS := FF SS
HOLD_RUNS    := $(foreach corner,$(HOLD_CORNERS),$(corner)_func $(corner)_shift)
HOLD_THREADS := 4
HOLD_TIMER    = openroad -no_init -no_splash -threads $(HOLD_THREADS) -exit flow/hold_classes.tcl
HOLD_FILES    = $(foreach level,$(HOLD_LEVELS),$(addprefix $(HOLD_DIR)/$(level)/,$(addsuffix .txt,$(HOLD_RUNS))))
HOLD_BAD     := tests/cases/hold_bad

ifndef LEVEL

# two sessions at once, each on four threads
hold-classes:
	@rm -f $(HOLD_FILES)
	@$(MAKE) --no-print-directory -j 2 $(HOLD_FILES)
	@$(PYTHON) flow/hold_classes.py --views $(HOLD_VIEWS) --dir $(HOLD_DIR) --levels $(HOLD_LEVELS) \
	  --corners $(HOLD_CORNERS) --summary $(HOLD_DIR)/hold_classes.rst --figures $(HOLD_DIR)/figures.tsv

$(HOLD_DIR)/%.txt:
	@mkdir -p $(@D)
	@run=$(notdir $*); LEVEL=$(patsubst %/,%,$(dir $*)) CORNER=$${run%_*} FLU_MODE=$${run#*_} \
	  HOLD_VIEWS=$(HOLD_VIEWS) HOLD_FILE=$@ $(HOLD_TIMER) > $(HOLD_DIR)/$*.log 2>&1 \
	  || { grep -i error $(HOLD_DIR)/$*.log; echo "HOLD CLASSES FAIL: run $* stopped"; exit 1; }
	@tail -n 1 $(HOLD_DIR)/$*.log

# The summary must fail on the hand-written bad pipe, once for each of its
# faults, and not crash on it.
hold-classes-bad:
	@mkdir -p $(HOLD_DIR)
	@! $(PYTHON) flow/hold_classes.py --views $(HOLD_BAD) --dir $(HOLD_BAD)/timing --levels flu_pipe \
	  --summary $(HOLD_DIR)/hold_bad.rst > $(HOLD_DIR)/hold_bad.txt 2>&1
	@cat $(HOLD_DIR)/hold_bad.txt
	@! grep -q Traceback $(HOLD_DIR)/hold_bad.txt
	@for fault in "missing corner" "unparsed line" "hold2 .* is unclassified" "hold5"; do \
	  grep -q "$$fault" $(HOLD_DIR)/hold_bad.txt || { echo "the hold class check missed: $$fault"; exit 1; }; \
	done
	@echo "the hold class check failed on each fault of the bad input, as it must"
.PHONY: hold-classes hold-classes-bad

endif
