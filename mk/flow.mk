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
	$(MAKE) --no-print-directory flu_pipe-report flu_pipe-check flu_pipe-checks-bad check-floorplan-bad flu_pipe-equivalence flow-targets-bad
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

pictures: runs/flu_top_placed.png runs/flu_pipe_placed.png runs/flu_top_routed.png runs/flu_pipe_routed.png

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

# The routed clock trees of every level, clock wires alone over the cells
clock-pictures: runs/flu_pipe_clock.png runs/flu_engine_clock.png runs/flu_top_clock.png

runs/%_clock.png: $(BUILD)/%/final/final.def flow/clock_picture.tcl
	@mkdir -p $(BUILD)/$*/logs
	QT_QPA_PLATFORM=offscreen LAYOUT=$< BLOCK_VIEWS="$(if $(filter flu_top,$*),$(PICTURE_VIEWS))" \
	  PICTURE=$(BUILD)/$*/clock_large.png PICTURE_WIDTH=2400 \
	  openroad -no_init -exit flow/clock_picture.tcl > $(BUILD)/$*/logs/picture_clock.log 2>&1
	convert $(BUILD)/$*/clock_large.png -resize 600x -colors 64 $@
.PHONY: pictures clock-pictures

endif

# Flat timing across the levels: each level's netlist and extracted wires
# from its last whole sign-off run, one corner and mode a session
ifndef LEVEL

FLAT_RUNS     := SS_func SS_mbist SS_shift FF_func FF_mbist FF_shift
FLAT_SIGNOFF  ?= $(BUILD)/signoff
FLAT_STA       = sta -threads $(FLAT_THREADS) -no_init -no_splash -exit flow/flat_timing.tcl
FLAT_SECTIONS := 10
FLAT_LEVELS   := 6
CLOCK_SPREAD  := 30
FLAT_BAD_CASE := tests/cases/flat_bad/late_engine_clock.tcl

# Every run must give ten slacks (five sections, setup and hold) and six
# clock means (the top and each partition), every slack must be met, and
# each partition's registers must be clocked within 30 ps of the top's on
# average, the skew that the port budgets allow. The clock rule applies in
# shift as well, because the hold side of the budgets (20 ps outside, 0 ps
# after an output) does not grow with the 5 ns period, the partitions keep
# those budgets in shift, and every register is clocked by the same trees as
# in func.
FLAT_JUDGE = awk -v sections=$(FLAT_SECTIONS) -v levels=$(FLAT_LEVELS) -v spread=$(CLOCK_SPREAD) ' \
  $$4 ~ /^(setup|hold)$$/ { slacks[FILENAME]++; if ($$5 < 0) { print FILENAME ": " $$3 " " $$4 " slack " $$5 " ps"; bad++ } } \
  $$4 == "clock" { means[FILENAME]++; mean[FILENAME, $$3] = $$5 } \
  END { if (ARGC < 2) { print "FLAT TIMING FAIL: no summary to judge"; exit 1 } \
    for (i = 1; i < ARGC; i++) { file = ARGV[i]; \
      if (slacks[file] != sections || means[file] != levels) { \
        print file ": " slacks[file] + 0 " of " sections " slacks, " means[file] + 0 " of " levels " clock means"; missing++ } } \
    for (key in mean) { split(key, part, SUBSEP); if (part[2] == "top") continue; \
      gap = mean[key] - mean[part[1], "top"]; \
      if (gap > spread || gap < -spread) { print part[1] ": " part[2] " is clocked " gap " ps from the top"; far++ } } \
    if (bad || far || missing) { print "FLAT TIMING FAIL: " bad + 0 " negative slacks, " far + 0 " partition clock means too far from the top, " missing + 0 " runs incomplete"; exit 1 } \
    print "FLAT TIMING PASS" }'

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_*.txt $(FLAT_DIR)/flat_*.rpt
	@unset FLAT_FAULT; for run in $(FLAT_RUNS); do \
	  CORNER=$${run%_*} FLU_MODE=$${run#*_} FLAT_VIEWS=$(FLAT_SIGNOFF) $(FLAT_STA) > $(FLAT_DIR)/flat_$$run.log 2>&1 \
	    || { grep -i error $(FLAT_DIR)/flat_$$run.log; echo "FLAT TIMING FAIL: run $$run stopped"; exit 1; }; \
	done
	@cat $(addprefix $(FLAT_DIR)/flat_,$(addsuffix .txt,$(FLAT_RUNS)))
	@$(FLAT_JUDGE) $(addprefix $(FLAT_DIR)/flat_,$(addsuffix .txt,$(FLAT_RUNS)))

# Two bad inputs. Without the partitions' views the run must stop. With the
# engine clocked late at FF, where the design meets the clock rule, the run
# completes and the judgement must fail and name the engine.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/no_partitions $(FLAT_DIR)/late_engine
	@ln -sfn $(FLAT_SIGNOFF)/flu_top $(FLAT_DIR)/no_partitions/flu_top
	@! CORNER=SS FLU_MODE=func FLAT_VIEWS=$(FLAT_DIR)/no_partitions $(FLAT_STA) > $(FLAT_DIR)/flat_bad.log 2>&1
	@grep -i error $(FLAT_DIR)/flat_bad.log | head -3
	@echo "the flat timing run stopped without the partitions' views"
	@rm -f $(FLAT_DIR)/late_engine/flat_*
	@CORNER=FF FLU_MODE=func FLAT_VIEWS=$(FLAT_SIGNOFF) FLAT_DIR=$(FLAT_DIR)/late_engine FLAT_FAULT=$(FLAT_BAD_CASE) \
	  $(FLAT_STA) > $(FLAT_DIR)/late_engine/flat_FF_func.log 2>&1 \
	  || { grep -i error $(FLAT_DIR)/late_engine/flat_FF_func.log; echo "the run with the late engine clock stopped"; exit 1; }
	@! $(FLAT_JUDGE) $(FLAT_DIR)/late_engine/flat_FF_func.txt > $(FLAT_DIR)/late_engine/judgement.txt
	@cat $(FLAT_DIR)/late_engine/judgement.txt
	@grep -q "u_engine is clocked" $(FLAT_DIR)/late_engine/judgement.txt
	@echo "flat timing failed on the late engine clock, as it must"
.PHONY: flat-timing flat-timing-bad

endif
