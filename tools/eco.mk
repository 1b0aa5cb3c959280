# Release 1.1 link-drain ECO on the routed 1.0.1 top. The 1.0.1 databases are
# order-only prerequisites without rules here, so the ECO never rebuilds them.
ifndef LEVEL

ECO_DIR    := $(BUILD)/flu_top_eco
FROZEN_DIR := $(BUILD)/flu_top
ECO_FILES   = build/eco/src/rtl/flu_pkg.sv $(wildcard build/eco/src/rtl/common/*.sv) $(wildcard build/eco/src/rtl/pipe/*.sv) \
              $(wildcard build/eco/src/rtl/engine/*.sv) $(wildcard build/eco/src/rtl/top/*.sv)
ECO_BLOCKS := flu_pipe flu_engine
ECO_VIEWS  := $(foreach block,$(ECO_BLOCKS),$(BUILD)/$(block)/abstract/$(block).lef)
ECO_GDS    := $(foreach block,$(ECO_BLOCKS),$(BUILD)/$(block)/final/final.gds)
ECO_LIBS    = $(foreach vt,L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                $(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))))

# the top's stage settings, with the ECO's folder
ECO_ENV = DESIGN_NAME=flu_top LEVEL_DIR=$(ECO_DIR) FROZEN_DIR=$(FROZEN_DIR) BLOCKS="$(ECO_BLOCKS)" \
          SDC_FILE=constraints/flu_top.sdc MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7

define eco_timed
	@mkdir -p $(ECO_DIR)/logs
	@start=$$(date +%s); \
	$(1) > $(ECO_DIR)/logs/$(2).log 2>&1; status=$$?; \
	echo "flu_top_eco $(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_DIR)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_DIR)/logs/$(2).log; exit $$status; fi
endef

# The top's own synthesis rule and settings, on the patched sources
$(ECO_DIR)/synth/synth.v: $(ECO_SRC)/applied.txt tools/synth.tcl constraints/flu_top.sdc flow/flu_top/config.mk
	$(MAKE) --no-print-directory LEVEL=flu_top LEVEL_DIR=$(ECO_DIR) VERILOG_FILES="$(ECO_FILES)" synth

# the functional patch: edits of the routed netlist from the two syntheses
$(ECO_DIR)/patch/edits.txt: $(ECO_DIR)/synth/synth.v flow/eco_patch.py \
                            | $(FROZEN_DIR)/synth/synth.v $(FROZEN_DIR)/final/final.v $(ECO_VIEWS)
	$(call eco_timed,$(PYTHON) flow/eco_patch.py --before $(FROZEN_DIR)/synth/synth.v --after $< \
	  --layout $(FROZEN_DIR)/final/final.v --liberty $(ECO_LIBS) --lef $(ECO_VIEWS) \
	  --edits $@ --summary $(ECO_DIR)/patch/summary.json,patch)

$(ECO_DIR)/2_groute.odb: $(ECO_DIR)/patch/edits.txt flow/eco_place.tcl flow/setup_corners.tcl flow/report_corners.tcl \
                         | $(FROZEN_DIR)/final/final.odb $(FROZEN_DIR)/scan/chains.txt
	$(call eco_timed,$(ECO_ENV) $(LAYPNR) flow/eco_place.tcl,place)

$(ECO_DIR)/3_route.odb: $(ECO_DIR)/2_groute.odb flow/eco_route.tcl
	$(call eco_timed,$(ECO_ENV) $(LAYPNR) flow/eco_route.tcl,route)

$(ECO_DIR)/10_eco.odb: $(ECO_DIR)/3_route.odb flow/eco_repair.tcl
	$(call eco_timed,$(ECO_ENV) $(LAYPNR) flow/eco_repair.tcl,repair)

# fill and final views as in the top's flow
$(ECO_DIR)/11_fill.odb: $(ECO_DIR)/10_eco.odb flow/fill.tcl
	$(call eco_timed,$(ECO_ENV) $(LAYPNR) flow/fill.tcl,fill)

$(ECO_DIR)/final/final.def: $(ECO_DIR)/11_fill.odb flow/final.tcl
	$(call eco_timed,$(ECO_ENV) $(LAYPNR) flow/final.tcl,final)

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.def flow/gds.sh | $(ECO_GDS)
	$(call eco_timed,BLOCK_LEFS="$(ECO_VIEWS)" BLOCK_LAYOUTS="$(ECO_GDS)" flow/gds.sh flu_top $< $@,gds)

# Scan capture analysis and the hand-off views of the ECO top, with the
# top's scripts called directly. A sub-make with LEVEL_DIR on its command
# line would hand that folder to the partitions' view rules too.
eco-capture-timing: $(ECO_DIR)/final/final.def
	@mkdir -p $(ECO_DIR)/reports
	$(call eco_timed,$(ECO_ENV) CORNER=SS $(LAYPNR) flow/capture_timing.tcl,capture_SS)
	$(call eco_timed,$(ECO_ENV) CORNER=FF $(LAYPNR) flow/capture_timing.tcl,capture_FF)

eco-abstract: $(ECO_DIR)/final/final.def
	$(call eco_timed,$(ECO_ENV) CORNER=FF $(LAYPNR) flow/abstract.tcl,abstract_FF)
	$(call eco_timed,$(ECO_ENV) CORNER=TT $(LAYPNR) flow/abstract.tcl,abstract_TT)
	$(call eco_timed,$(ECO_ENV) CORNER=SS $(LAYPNR) flow/abstract.tcl,abstract_SS)

eco-synth: $(ECO_DIR)/synth/synth.v
eco-patch: $(ECO_DIR)/patch/edits.txt
eco-place: $(ECO_DIR)/2_groute.odb
eco-route: $(ECO_DIR)/3_route.odb
eco-repair: $(ECO_DIR)/10_eco.odb
eco: $(ECO_DIR)/final/final.gds

.PHONY: eco-synth eco-patch eco-place eco-route eco-repair eco eco-capture-timing eco-abstract

endif
