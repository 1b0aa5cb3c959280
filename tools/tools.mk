# Tool calls of the flow: gatesyn (synthesis), laypnr (floorplan to placement
# and timing), eqcheck (equivalence), and poppy (simulation) in tools/sim.mk.
# Stage scripts live in flow/.

THREADS      ?= 6
PYTHON       ?= python3
export THREADS BUILD
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

GATESYN := gatesyn
LAYPNR  := laypnr -exit
EQCHECK := eqcheck

include tools/sim.mk

LEVELS := flu_pipe flu_engine flu_top
STAGES := synth floorplan scan gpl stitch place report check equivalence abstract checks-bad capture-timing capture-bad global-route-full \
          cts cts-repair groute route balance eco fill final gds

# a size of the package, such as PIPE_CHAINS
package_value = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/flu_pkg.sv)

ifdef LEVEL

include flow/$(LEVEL)/config.mk
export LEVEL_DIR := $(BUILD)/$(LEVEL)
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/abstract/$(block).lef)
LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
        $(BLOCK_VIEWS)

# Each stage logs with its run time, so the stage table can be read off the logs.
define timed
	@mkdir -p $(LEVEL_DIR)/logs
	@start=$$(date +%s); \
	$(1) > $(LEVEL_DIR)/logs/$(2).log 2>&1; status=$$?; \
	echo "$(LEVEL) $(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LEVEL_DIR)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LEVEL_DIR)/logs/$(2).log; exit $$status; fi
endef

# the source list itself, rewritten only when it changes
$(LEVEL_DIR)/synth/files.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(VERILOG_FILES)" | cmp -s - $@ || echo "$(VERILOG_FILES)" > $@
FORCE:

# Synthesis reads a copy of the sources, which the equivalence reference
# reads again, so both see the same text.
SOURCES := $(addprefix $(LEVEL_DIR)/synth/src/,$(VERILOG_FILES))

$(LEVEL_DIR)/synth/synth.v: $(VERILOG_FILES) $(LEVEL_DIR)/synth/files.txt $(SDC_FILE) tools/synth.tcl flow/$(LEVEL)/config.mk
	rm -rf $(LEVEL_DIR)/synth/src
	mkdir -p $(LEVEL_DIR)/synth/src
	cp --parents $(VERILOG_FILES) $(LEVEL_DIR)/synth/src
	$(call timed,$(GATESYN) tools/synth.tcl $(DESIGN_NAME) $(LEVEL_DIR)/synth $(SDC_FILE) $(THREADS) $(SOURCES),synth)

# a partition's views for the top from its routed database: LEF and a
# timing view at each corner
$(LEVEL_DIR)/abstract/$(LEVEL).lef: $(LEVEL_DIR)/final/final.def flow/abstract.tcl $(SDC_FILE)
	$(call timed,CORNER=FF $(LAYPNR) flow/abstract.tcl,abstract_FF)
	$(call timed,CORNER=TT $(LAYPNR) flow/abstract.tcl,abstract_TT)
	$(call timed,CORNER=SS $(LAYPNR) flow/abstract.tcl,abstract_SS)

define block_view
$(BUILD)/$(1)/abstract/$(1).lef: FORCE
	$$(MAKE) --no-print-directory LEVEL=$(1) BLOCKS= KEEP_MODULES= abstract
$(BUILD)/$(1)/final/final.gds: FORCE
	$$(MAKE) --no-print-directory LEVEL=$(1) BLOCKS= KEEP_MODULES= gds
endef
$(foreach block,$(BLOCKS),$(eval $(call block_view,$(block))))

$(LEVEL_DIR)/2_floorplan.odb: $(LEVEL_DIR)/synth/synth.v $(BLOCK_VIEWS) flow/floorplan.py flow/floorplan.tcl \
                              $(PDN_SCRIPT) flow/setup.tcl flow/rc.tcl flow/$(LEVEL)/config.mk
	@mkdir -p $(LEVEL_DIR)/floorplan
	$(PYTHON) flow/floorplan.py --level $(LEVEL) --netlist $< --lef $(LEFS) \
	  --out $(LEVEL_DIR)/floorplan/plan.tcl --summary $(LEVEL_DIR)/floorplan/area.json
	$(call timed,$(LAYPNR) flow/floorplan.tcl,floorplan)

$(LEVEL_DIR)/3_scan.odb: $(LEVEL_DIR)/2_floorplan.odb flow/scan_swap.tcl
	$(call timed,$(LAYPNR) flow/scan_swap.tcl,scan)

$(LEVEL_DIR)/4_gpl.odb: $(LEVEL_DIR)/3_scan.odb flow/global_place.tcl tools/hooks/power_price.tcl
	$(call timed,$(LAYPNR) flow/global_place.tcl,gpl)

$(LEVEL_DIR)/5_stitch.odb: $(LEVEL_DIR)/4_gpl.odb flow/scan_stitch.tcl
	$(call timed,$(LAYPNR) flow/scan_stitch.tcl,stitch)

$(LEVEL_DIR)/6_placed.odb: $(LEVEL_DIR)/5_stitch.odb flow/repair.tcl flow/spare_cells.tcl tools/hooks/power_price.tcl
	$(call timed,$(LAYPNR) flow/repair.tcl,place)

# Stages after placement, each from the one before. Global routing stops
# the flow where an edge is short of tracks. The derated capacity may be
# exceeded where real tracks are free (GRT-9010), which the run records note.
AFTER_PLACE := flow/setup_corners.tcl flow/report_corners.tcl

$(LEVEL_DIR)/7_cts.odb: $(LEVEL_DIR)/6_placed.odb flow/clock_tree.tcl flow/clock_trunk.tcl tools/hooks/power_price.tcl $(AFTER_PLACE) $(SDC_FILE)
	$(call timed,$(LAYPNR) flow/clock_tree.tcl,cts)

$(LEVEL_DIR)/8_repair.odb: $(LEVEL_DIR)/7_cts.odb flow/clock_repair.tcl $(AFTER_PLACE) $(SDC_FILE)
	$(call timed,$(LAYPNR) flow/clock_repair.tcl,cts_repair)

$(LEVEL_DIR)/9_groute.odb: $(LEVEL_DIR)/8_repair.odb flow/global_route.tcl flow/balance_branches.tcl flow/hold_trim.tcl \
                         tools/hooks/repair_design_margins.tcl $(AFTER_PLACE)
	$(call timed,$(LAYPNR) flow/global_route.tcl,groute)
	@grep 'GRT-9038' $(LEVEL_DIR)/logs/groute.log | tail -1 | grep -q ' 0 edges short of tracks' || \
	  { rm -f $@; echo "global routing left edges short of tracks"; exit 1; }

$(LEVEL_DIR)/10_route.odb: $(LEVEL_DIR)/9_groute.odb flow/detail_route.tcl
	$(call timed,$(LAYPNR) flow/detail_route.tcl,route)

$(LEVEL_DIR)/10_balance.odb: $(LEVEL_DIR)/10_route.odb flow/clock_balance.tcl flow/balance_branches.tcl
	$(call timed,$(LAYPNR) flow/clock_balance.tcl,balance)

$(LEVEL_DIR)/10_eco.odb: $(LEVEL_DIR)/10_balance.odb flow/eco.tcl flow/hold_trim.tcl
	$(call timed,$(LAYPNR) flow/eco.tcl,eco)

$(LEVEL_DIR)/11_fill.odb: $(LEVEL_DIR)/10_eco.odb flow/fill.tcl
	$(call timed,$(LAYPNR) flow/fill.tcl,fill)

$(LEVEL_DIR)/final/final.def: $(LEVEL_DIR)/11_fill.odb flow/final.tcl
	$(call timed,$(LAYPNR) flow/final.tcl,final)

BLOCK_LAYOUTS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final/final.gds)

$(LEVEL_DIR)/final/final.gds: $(LEVEL_DIR)/final/final.def flow/gds.sh $(BLOCK_LAYOUTS)
	$(call timed,BLOCK_LEFS="$(BLOCK_VIEWS)" BLOCK_LAYOUTS="$(BLOCK_LAYOUTS)" flow/gds.sh $(DESIGN_NAME) $< $@,gds)

# A constraint that matches nothing is only a warning of the timer, so its
# messages stop the flow here.
UNMATCHED := STA-0366|STA-0363|STA-0471|STA-0364|STA-0365|STA-0367

$(LEVEL_DIR)/reports/timing_func.rpt: $(LEVEL_DIR)/6_placed.odb flow/report_timing.tcl flow/checks.tcl $(SDC_FILE)
	@mkdir -p $(LEVEL_DIR)/reports
	$(call timed,FLU_MODE=func $(LAYPNR) flow/checks.tcl,checks_func)
	$(call timed,FLU_MODE=mbist $(LAYPNR) flow/checks.tcl,checks_mbist)
	$(call timed,FLU_MODE=shift $(LAYPNR) flow/checks.tcl,checks_shift)
	@! grep -E '$(UNMATCHED)' $(LEVEL_DIR)/logs/checks_*.log
	$(call timed,FLU_MODE=mbist $(LAYPNR) flow/report_timing.tcl,report_mbist)
	$(call timed,FLU_MODE=func $(LAYPNR) flow/report_timing.tcl,report_func)

# Equivalence of the placed, stitched netlist with the RTL. eqcheck refuses
# paths through the build link and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
export EQUIV_DIR := $(realpath $(BUILD))/$(LEVEL)/equivalence
EQ_LIBS := $(foreach vt,L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
           $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

$(EQUIV_DIR)/report.json: $(LEVEL_DIR)/6_placed.odb flow/write_netlist.tcl tools/eqcheck_job.yaml
	rm -rf $(EQUIV_DIR)
	$(call timed,$(LAYPNR) flow/write_netlist.tcl,netlist)
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(SOURCES)
	cp -r $(LEVEL_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$$(echo $(EQ_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	  tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	$(call timed,cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml,equivalence)

# A full global route of the final placement, read beside the overflow of
# the flow's last incremental route; the routed database stays as it is.
global-route-full: $(LEVEL_DIR)/10_eco.odb flow/global_route_full.tcl
	$(call timed,$(LAYPNR) flow/global_route_full.tcl,groute_full)
	@echo "$(LEVEL) incremental: $$(grep -E 'GRT-9010|GRT-9038' $(LEVEL_DIR)/logs/groute.log | tail -1)"
	@echo "$(LEVEL) full: $$(grep -E 'GRT-9010|GRT-9038' $(LEVEL_DIR)/logs/groute_full.log | tail -1)"

# scan capture analysis, setup and hold at SS and FF
capture-timing: $(LEVEL_DIR)/final/final.def flow/capture_timing.tcl $(SDC_FILE)
	@mkdir -p $(LEVEL_DIR)/reports
	$(call timed,CORNER=SS $(LAYPNR) flow/capture_timing.tcl,capture_SS)
	$(call timed,CORNER=FF $(LAYPNR) flow/capture_timing.tcl,capture_FF)

# each fault of tests/cases/checks_bad must stop the checks stage
CHECK_FAULTS := $(wildcard tests/cases/checks_bad/*.tcl)
checks-bad: $(LEVEL_DIR)/6_placed.odb
	@for fault in $(CHECK_FAULTS); do \
	  name=$$(basename $$fault .tcl); \
	  CHECKS_FAULT=$$fault FLU_MODE=func $(LAYPNR) flow/checks.tcl > $(LEVEL_DIR)/logs/bad_checks_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -qE '$(UNMATCHED)' $(LEVEL_DIR)/logs/bad_checks_$$name.log; then \
	    echo "$$name: the checks passed a bad input"; exit 1; \
	  fi; \
	  echo "$$name: failed as it must: $$(grep -E 'Error|$(UNMATCHED)' $(LEVEL_DIR)/logs/bad_checks_$$name.log | head -1)"; \
	done

# the late AXI clock of tests/cases/capture_bad must fail the analysis
capture-bad: $(LEVEL_DIR)/final/final.def
	@if CAPTURE_FAULT=tests/cases/capture_bad/late_axi_clock.tcl CORNER=FF $(LAYPNR) flow/capture_timing.tcl \
	    > $(LEVEL_DIR)/logs/capture_bad.log 2>&1; then \
	  echo "the capture analysis passed a late AXI clock"; exit 1; \
	fi
	@grep "capture at" $(LEVEL_DIR)/logs/capture_bad.log
	@echo "the capture analysis failed on the late AXI clock, as it must"

synth: $(LEVEL_DIR)/synth/synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
scan: $(LEVEL_DIR)/3_scan.odb
gpl: $(LEVEL_DIR)/4_gpl.odb
stitch: $(LEVEL_DIR)/5_stitch.odb
place: $(LEVEL_DIR)/6_placed.odb
report: $(LEVEL_DIR)/reports/timing_func.rpt
equivalence: $(EQUIV_DIR)/report.json
abstract: $(LEVEL_DIR)/abstract/$(LEVEL).lef
cts: $(LEVEL_DIR)/7_cts.odb
cts-repair: $(LEVEL_DIR)/8_repair.odb
groute: $(LEVEL_DIR)/9_groute.odb
route: $(LEVEL_DIR)/10_route.odb
balance: $(LEVEL_DIR)/10_balance.odb
eco: $(LEVEL_DIR)/10_eco.odb
fill: $(LEVEL_DIR)/11_fill.odb
final: $(LEVEL_DIR)/final/final.def
gds: $(LEVEL_DIR)/final/final.gds
.PHONY: synth floorplan scan gpl stitch place report equivalence capture-timing capture-bad abstract checks-bad global-route-full \
        cts cts-repair groute route balance eco fill final gds

else

# The capture analysis covers the AXI domain, which only the top has.
capture-timing:
	$(MAKE) --no-print-directory LEVEL=flu_top capture-timing
.PHONY: capture-timing

# every level through synthesis, and through placement with its reports;
# the top's placement builds the partitions' views first
synth: $(LEVELS:%=%-synth)
place: $(LEVELS:%=%-report)
.PHONY: synth place

# flu_pipe-place and the like run one stage of one level
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage))):
	$(MAKE) --no-print-directory LEVEL=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage)))

endif
