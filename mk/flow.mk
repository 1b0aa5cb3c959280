# Checks of the flow's results that need no tool of their own

BAD_FLOORPLAN := tests/cases/floorplan_bad
export FLAT_DIR := $(BUILD)/flat
FLAT_THREADS := 4

ifdef LEVEL

check: $(BUILD)/$(LEVEL)/6_placed.odb
	$(PYTHON) flow/check_floorplan.py --level $(LEVEL) --def $(BUILD)/$(LEVEL)/6_placed.def --chains $(BUILD)/$(LEVEL)/scan/chains.txt \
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
	@test $$(grep -c '^FAIL' $(BUILD)/check_floorplan_bad.txt) -ge 15
	@echo "the floorplan check failed on each fault of the bad input"
.PHONY: check-floorplan-bad

endif

# CI part of the flow: the pipe through global placement with its checks, the
# floorplan check and its bad case, equivalence of the placed netlist, and the
# early sign-off of every level on its placed layout or synthesized netlist.
ifndef LEVEL

ci-flow:
	$(MAKE) --no-print-directory flu_pipe-report flu_pipe-check flu_pipe-checks-bad check-floorplan-bad flu_pipe-equivalence
	$(MAKE) --no-print-directory flu_engine-synth flu_top-synth
	$(MAKE) --no-print-directory early

early:
	signoff run signoff/flu_pipe.toml --early $(BUILD)/flu_pipe/6_placed.def --out $(BUILD)/early_pipe
	signoff run signoff/flu_engine.toml --early $(firstword $(wildcard $(BUILD)/flu_engine/6_placed.def) \
	  $(BUILD)/flu_engine/synth/synth.v) --out $(BUILD)/early_engine
	signoff run signoff/flu_top.toml --early $(BUILD)/flu_top/synth/synth.v --out $(BUILD)/early_top
.PHONY: ci-flow early

endif

# Layout pictures of the placed top and pipe. The viewer draws no cell
# smaller than a pixel, so the picture is drawn large and then scaled down.
ifndef LEVEL

PICTURE_VIEWS := $(BUILD)/flu_pipe/abstract/flu_pipe.lef $(BUILD)/flu_engine/abstract/flu_engine.lef

pictures: runs/flu_top_placed.png runs/flu_pipe_placed.png runs/flu_top_routed.png

runs/%_placed.png: $(BUILD)/%/6_placed.def flow/picture.tcl
	@mkdir -p $(BUILD)/$*/logs
	QT_QPA_PLATFORM=offscreen LAYOUT=$< BLOCK_VIEWS="$(if $(filter flu_top,$*),$(PICTURE_VIEWS))" \
	  PICTURE=$(BUILD)/$*/placed_large.png PICTURE_WIDTH=2400 \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	convert $(BUILD)/$*/placed_large.png -resize 480x $@

runs/%_routed.png: $(BUILD)/%/final/final.def flow/picture.tcl
	@mkdir -p $(BUILD)/$*/logs
	QT_QPA_PLATFORM=offscreen LAYOUT=$< BLOCK_VIEWS="$(if $(filter flu_top,$*),$(PICTURE_VIEWS))" \
	  PICTURE=$(BUILD)/$*/routed_large.png PICTURE_WIDTH=2400 \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1
	convert $(BUILD)/$*/routed_large.png -resize 480x $@
.PHONY: pictures

endif

# Flat timing across the levels: each level's netlist and extracted wires
# from its last whole sign-off run, one corner and mode a session
ifndef LEVEL

FLAT_RUNS     := SS_func SS_mbist FF_func FF_mbist
FLAT_SIGNOFF  ?= $(BUILD)/signoff
FLAT_STA       = sta -threads $(FLAT_THREADS) -no_init -no_splash -exit flow/flat_timing.tcl
CLOCK_SPREAD  := 30

# Every run must give ten slacks and six clock means, every slack must be
# met, and each partition's registers must be clocked within 30 ps of the
# top's on average, the skew that the port budgets allow.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_*.txt
	@for run in $(FLAT_RUNS); do \
	  CORNER=$${run%_*} FLU_MODE=$${run#*_} FLAT_VIEWS=$(FLAT_SIGNOFF) $(FLAT_STA) > $(FLAT_DIR)/flat_$$run.log 2>&1 \
	    || { grep -i error $(FLAT_DIR)/flat_$$run.log; echo "FLAT TIMING FAIL: run $$run stopped"; exit 1; }; \
	done
	@cat $(addprefix $(FLAT_DIR)/flat_,$(addsuffix .txt,$(FLAT_RUNS)))
	@test $$(cat $(FLAT_DIR)/flat_*.txt | grep -c ' \(setup\|hold\) ') -eq 40 || { echo "FLAT TIMING FAIL: a section is missing"; exit 1; }
	@test $$(cat $(FLAT_DIR)/flat_*.txt | grep -c ' clock ') -eq 24 || { echo "FLAT TIMING FAIL: a clock mean is missing"; exit 1; }
	@cat $(FLAT_DIR)/flat_*.txt | awk '$$4 ~ /^(setup|hold)$$/ && $$5 < 0 { bad++ } \
	  $$4 == "clock" && $$3 == "top" { top[$$1 $$2] = $$5 } $$4 == "clock" && $$3 != "top" { mean[$$1 $$2 " " $$3] = $$5; run[$$1 $$2 " " $$3] = $$1 $$2 } \
	  END { for (key in mean) { gap = mean[key] - top[run[key]]; if (gap > $(CLOCK_SPREAD) || gap < -$(CLOCK_SPREAD)) { print "clock of " key " is " gap " ps from the top'"'"'s"; far++ } } \
	    if (bad || far) { print "FLAT TIMING FAIL: " bad + 0 " negative slacks, " far + 0 " partitions clocked apart"; exit 1 } else print "FLAT TIMING PASS" }'

# The run must stop when a partition's views are missing: the folder holds
# the top's alone.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/no_partitions
	@ln -sfn $(FLAT_SIGNOFF)/flu_top $(FLAT_DIR)/no_partitions/flu_top
	@! CORNER=SS FLU_MODE=func FLAT_VIEWS=$(FLAT_DIR)/no_partitions $(FLAT_STA) > $(FLAT_DIR)/flat_bad.log 2>&1
	@grep -i error $(FLAT_DIR)/flat_bad.log | head -3
	@echo "the flat timing run stopped without the partitions' views"
.PHONY: flat-timing flat-timing-bad

endif
