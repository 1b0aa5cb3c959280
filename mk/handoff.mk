# Hand-off views for chip integration, from the layouts and the last whole
# sign-off runs of make signoff
ifndef LEVEL

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_TOP      ?= $(BUILD)/flu_top
HANDOFF_TOP_VIEWS ?= flu_top-abstract
HANDOFF_SOURCES  := $(HANDOFF_WORK)/sources.tsv
HANDOFF_SIGNOFF  ?= $(BUILD)/signoff
HANDOFF_MODES    := func mbist shift
HANDOFF_CORNERS  := SS TT FF
HANDOFF_JOBS     ?= 4
HANDOFF_BAD      := tests/cases/handoff_bad
HANDOFF_RTL      ?= rtl
PARTITIONS       := flu_pipe flu_engine
HANDOFF_LEVELS   := $(PARTITIONS) flu_top
MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

FLAT_REPORTS     = $(wildcard $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.txt)
CAPTURE_REPORTS  = $(wildcard $(HANDOFF_TOP)/reports/capture_SS.rpt $(HANDOFF_TOP)/reports/capture_FF.rpt)

# Each mode's constraints resolved by the timer on the sign-off run's
# database, one session a corner, since the reference register of the port
# budgets is chosen at each corner. The top also has the capture mode of its
# scan capture analysis.
level_modes = $(HANDOFF_MODES) $(if $(filter flu_top,$(1)),capture)
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call level_modes,$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF_WORK)/sdc/$(level).$(mode).$(corner).sdc)))

define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc: constraints/$(1).sdc flow/write_sdc.tcl \
    $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(3).spef \
    $(if $(filter flu_top,$(1)),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block)_$(3).lib))
	@mkdir -p $$(@D)
	@LEVEL=$(1) FLU_MODE=$(2) CORNER=$(3) SDC_VIEWS=$(HANDOFF_SIGNOFF) SDC_OUT=$$@.part \
	  openroad -threads 1 -no_init -no_splash -exit flow/write_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { grep -i error $$(@:.sdc=.log) | head -5; echo "HANDOFF FAIL: no $(2) SDC of $(1) at $(3)"; exit 1; }
	@grep -q '^create_clock' $$@.part || { echo "HANDOFF FAIL: the $(2) SDC of $(1) at $(3) has no clock"; exit 1; }
	@mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call level_modes,$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

handoff-sdc: $(HANDOFF_SDCS)
	@echo "$(words $(HANDOFF_SDCS)) SDC files in $(HANDOFF_WORK)/sdc"

# What goes into the hand-off, as path:source:stage
HANDOFF_COPIES = \
  flu_top/flu_top.gds:$(HANDOFF_TOP)/final/final.gds:layout \
  $(foreach level,$(PARTITIONS), \
    $(level)/$(level).gds:$(BUILD)/$(level)/final/final.gds:layout) \
  $(foreach level,$(HANDOFF_LEVELS), \
    $(level)/$(level).lef:$(call level_dir,$(level))/abstract/$(level).lef:abstract \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib:$(call level_dir,$(level))/abstract/$(level)_$(corner).lib:abstract)) \
  $(foreach level,$(HANDOFF_LEVELS), \
    $(level)/$(level).v:$(HANDOFF_SIGNOFF)/$(level)/layout/final.v:signoff \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).spef:$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef:signoff) \
    $(level)/scan_chains.txt:$(call level_dir,$(level))/scan/chains.txt:scan \
    $(level)/spare_cells.txt:$(call level_dir,$(level))/spares/spare_cells.txt:place) \
  $(foreach file,$(FLAT_REPORTS),flat_timing/$(notdir $(file)):$(file):flat-timing) \
  $(foreach file,$(CAPTURE_REPORTS),flu_top/$(notdir $(file)):$(file):capture-timing)

HANDOFF_MADE = \
  $(foreach sdc,$(HANDOFF_SDCS),$(call sdc_name,$(notdir $(sdc))):$(sdc):flow/write_sdc.tcl) \
  $(foreach level,$(PARTITIONS),$(foreach type,txt csv,$(level)/$(level)_budgets.$(type):$(HANDOFF_WORK)/$(level)_budgets.$(type):flow/budgets.py)) \
  $(foreach type,txt csv,collar_map.$(type):$(HANDOFF_WORK)/collar_map.$(type):flow/collar_map.py)

level_dir = $(if $(filter flu_top,$(1)),$(HANDOFF_TOP),$(BUILD)/$(1))

# flu_pipe.func.SS.sdc goes to flu_pipe/sdc/flu_pipe_func_SS.sdc
sdc_name = $(firstword $(subst ., ,$(1)))/sdc/$(subst .,_,$(basename $(1))).sdc

handoff:
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@test -n "$(FLAT_REPORTS)" || { echo "HANDOFF FAIL: no flat timing reports in $(FLAT_DIR)"; exit 1; }
	@# the top's own LEF and timing views, one corner a session, from its final layout
	@$(MAKE) --no-print-directory $(HANDOFF_TOP_VIEWS) > $(HANDOFF_WORK)/top_views.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/top_views.log; echo "HANDOFF FAIL: no views of flu_top"; exit 1; }
	@missing=0; \
	for entry in $(HANDOFF_COPIES); do \
	  source=$$(echo $$entry | cut -d: -f2); \
	  [ -f $$source ] || { echo "missing $$source"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0 || { echo "HANDOFF FAIL: $$missing inputs missing"; exit 1; }
	@$(if $(CAPTURE_REPORTS),,echo "no capture analysis reports in $(HANDOFF_TOP)/reports, so none are handed off")
	@$(PYTHON) flow/manifest.py --inputs-only --root $(ROOT) --build $(BUILD) \
	  --signoff $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_SIGNOFF)/$(level))

	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc

	@for level in $(PARTITIONS); do \
	  $(PYTHON) flow/budgets.py --level $$level --sdc constraints/$$level.sdc --config signoff/$$level.toml \
	    --lef $(BUILD)/$$level/abstract/$$level.lef \
	    --latency $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(BUILD)/$$level/abstract/insertion_$(corner).txt) \
	    --text $(HANDOFF_WORK)/$${level}_budgets.txt --csv $(HANDOFF_WORK)/$${level}_budgets.csv || exit 1; \
	done
	@$(PYTHON) flow/collar_map.py --rtl $(HANDOFF_RTL) --top $(HANDOFF_TOP)/final/final.def \
	  --partition $(foreach level,$(PARTITIONS),$(level)=$(BUILD)/$(level)/final/final.def) \
	  --lef $(MACRO_LEFS) --text $(HANDOFF_WORK)/collar_map.txt --csv $(HANDOFF_WORK)/collar_map.csv

	@rm -f $(HANDOFF_SOURCES)
	@for entry in $(HANDOFF_COPIES) $(HANDOFF_MADE); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  install -D -m 644 $$2 $(HANDOFF)/$$1 || exit 1; \
	  printf '%s\t%s\t%s\n' $$1 $$2 $$3 >> $(HANDOFF_SOURCES); \
	done
	@$(PYTHON) flow/manifest.py --handoff $(HANDOFF) --sources $(HANDOFF_SOURCES) --root $(ROOT) --build $(BUILD) \
	  --signoff $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_SIGNOFF)/$(level)) --out $(HANDOFF)/manifest.txt
	@echo "hand-off views in $(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files, $$(du -sh $(HANDOFF) | cut -f1)"

# Each generator must stop on its bad inputs, with the fault named.
handoff-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@for case in unknown_command bus_slice; do \
	  ! $(PYTHON) flow/budgets.py --level flu_pipe --sdc $(HANDOFF_BAD)/$$case.sdc --config signoff/flu_pipe.toml \
	    --lef $(HANDOFF_BAD)/flu_pipe.lef \
	    --latency $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_BAD)/latency.txt) \
	    --text $(HANDOFF_WORK)/bad/$$case.txt --csv $(HANDOFF_WORK)/bad/$$case.csv \
	    > $(HANDOFF_WORK)/bad/$$case.log 2>&1 || { echo "the budgets passed $$case.sdc"; exit 1; }; \
	  cat $(HANDOFF_WORK)/bad/$$case.log; \
	done
	@$(call expect_failure,$(HANDOFF_WORK)/bad/unknown_command.log,unknown_command.sdc line 13: cannot read set_input_transition,BUDGETS)
	@$(call expect_failure,$(HANDOFF_WORK)/bad/bus_slice.log,cannot read the port group pattern hdr_data\[7:0\],BUDGETS)
	@for case in pipe_missing pipe_doubled; do \
	  ! $(PYTHON) flow/collar_map.py --rtl rtl --top $(HANDOFF_BAD)/top.def \
	    --partition flu_pipe=$(HANDOFF_BAD)/$$case.def flu_engine=$(HANDOFF_BAD)/engine.def --lef $(MACRO_LEFS) \
	    --text $(HANDOFF_WORK)/bad/$$case.txt --csv $(HANDOFF_WORK)/bad/$$case.csv \
	    > $(HANDOFF_WORK)/bad/$$case.log 2>&1 || { echo "the collar map passed $$case.def"; exit 1; }; \
	  cat $(HANDOFF_WORK)/bad/$$case.log; \
	done
	@$(call expect_failure,$(HANDOFF_WORK)/bad/pipe_missing.log,^FAIL flu_pipe: no macro for collar u_pointer,COLLAR MAP)
	@$(call expect_failure,$(HANDOFF_WORK)/bad/pipe_doubled.log,^FAIL flu_pipe: collar u_reach2 has 2 macros,COLLAR MAP)
	@! $(PYTHON) flow/manifest.py --handoff $(HANDOFF_BAD)/manifest_handoff --sources $(HANDOFF_BAD)/manifest_sources.tsv \
	  --root $(ROOT) --build $(HANDOFF_BAD) --signoff flu_pipe=$(HANDOFF_BAD)/signoff/flu_pipe \
	  --out $(HANDOFF_WORK)/bad/manifest.txt > $(HANDOFF_WORK)/bad/manifest.log 2>&1
	@cat $(HANDOFF_WORK)/bad/manifest.log
	@$(call expect_failure,$(HANDOFF_WORK)/bad/manifest.log,^FAIL flu_pipe/flu_pipe.lef is listed but missing,MANIFEST)
	@$(call expect_failure,$(HANDOFF_WORK)/bad/manifest.log,^FAIL constraints/flu_pipe.sdc changed after the flu_pipe sign-off run,MANIFEST)
	@echo "the budgets, the collar map and the manifest failed on each bad input as they must"

.PHONY: handoff handoff-views handoff-sdc handoff-bad

endif
