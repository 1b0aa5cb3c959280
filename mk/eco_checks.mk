# The project's own checks on the top after the link-drain ECO. They are the
# checks of the 1.0.1 top, run with the ECO's netlist, chains, layout and
# sign-off run in place of the frozen top's, each in a folder of its own.
ECO_TOP        := $(BUILD)/flu_top_eco
ECO_CHECKS     := $(ECO_TOP)/checks
ECO_NETLIST    := $(ECO_TOP)/final/final.v
ECO_CHAINS     := $(ECO_TOP)/scan/chains.txt
ECO_RTL        := $(addprefix $(ECO_SRC)/,rtl/flu_pkg.sv) $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv) \
                  $(wildcard $(ECO_SRC)/rtl/pipe/*.sv) $(wildcard $(ECO_SRC)/rtl/engine/*.sv) $(wildcard $(ECO_SRC)/rtl/top/*.sv))

# sign-off runs of the partitions beside the ECO top's, as flat timing and the
# IR split read them
ECO_VIEWS_DIR  := $(ECO_TOP)/views
ECO_SIGNOFF    ?= $(BUILD)/signoff

ifndef LEVEL

eco-views:
	@mkdir -p $(ECO_VIEWS_DIR)
	@ln -sfn $(ECO_SIGNOFF)/flu_pipe $(ECO_VIEWS_DIR)/flu_pipe
	@ln -sfn $(ECO_SIGNOFF)/flu_engine $(ECO_VIEWS_DIR)/flu_engine
	@ln -sfn $(ECO_SIGNOFF)/flu_top_eco $(ECO_VIEWS_DIR)/flu_top

eco-scan-shift: $(ECO_SRC)/applied.txt
	@$(MAKE) --no-print-directory scan-shift-flu_top SCAN_DIR=$(ECO_CHECKS)/scan_shift \
	  SCAN_TOP_NETLIST=$(ECO_NETLIST) SCAN_TOP_CHAINS=$(ECO_CHAINS)

eco-four-state: $(ECO_SRC)/applied.txt
	@$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(ECO_CHECKS)/four_state \
	  SCAN_DIR=$(ECO_CHECKS)/scan_shift SCAN_TOP_NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL)"

# the patched bench, whose MBIST and fault-injection runs are those of 1.0.1
eco-mbist-netlist: $(ECO_SRC)/applied.txt
	@$(MAKE) --no-print-directory mbist-netlist MBIST_DIR=$(ECO_CHECKS)/mbist_netlist \
	  SCAN_DIR=$(ECO_CHECKS)/scan_shift TOP_FINAL=$(ECO_NETLIST) \
	  BENCH_FILES="$(ECO_SRC)/tb/flu_ref_pkg.sv $(ECO_SRC)/tb/flu_tb.sv"

eco-slvt-share:
	@$(MAKE) --no-print-directory slvt-share LEVELS_DIR=$(ECO_CHECKS)/levels TOP_DEF=$(ECO_TOP)/final/final.def

eco-ir-split: eco-views
	@$(MAKE) --no-print-directory ir-split LEVELS_DIR=$(ECO_CHECKS)/levels SIGNOFF_REPORTS=$(ECO_VIEWS_DIR)

eco-flat-timing: eco-views
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_CHECKS)/flat FLAT_SIGNOFF=$(ECO_VIEWS_DIR)

eco-check:
	@$(MAKE) --no-print-directory LEVEL=flu_top eco-check-floorplan

# views of the ECO top with the partitions of 1.0.1, from the ECO's sign-off
# run and its own checks
handoff-eco: eco-views
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff_eco HANDOFF_WORK=$(BUILD)/handoff_eco_work \
	  HANDOFF_TOP=$(ECO_TOP) HANDOFF_TOP_VIEWS=eco-abstract HANDOFF_SIGNOFF=$(ECO_VIEWS_DIR) HANDOFF_RTL=$(ECO_SRC)/rtl \
	  FLAT_DIR=$(ECO_CHECKS)/flat

# Pictures of the top before and after the ECO for its run record: the whole
# routed top, and the north strip over the engine with cells alone, the
# ECO's added cells marked in red on the after picture
ECO_PICTURE_AREA  := 150 170 470 244.08
ECO_PICTURE_VIEWS := $(BUILD)/flu_pipe/abstract/flu_pipe.lef $(BUILD)/flu_engine/abstract/flu_engine.lef
ECO_PICTURE_LEFS   = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
eco_area_picture = QT_QPA_PLATFORM=offscreen LAYOUT=$(1) BLOCK_VIEWS="$(ECO_PICTURE_VIEWS)" PICTURE=$(2) \
  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=2400 PICTURE_WIRES=0 openroad -no_init -exit flow/area_picture.tcl

eco-pictures: runs/flu_top_eco_routed.png runs/eco_north_before.png runs/eco_north_after.png

runs/flu_top_eco_routed.png: $(ECO_TOP)/final/final.def flow/picture.tcl
	@mkdir -p $(ECO_TOP)/logs
	QT_QPA_PLATFORM=offscreen LAYOUT=$< BLOCK_VIEWS="$(ECO_PICTURE_VIEWS)" PICTURE=$(ECO_TOP)/routed_large.png \
	  PICTURE_WIDTH=2400 openroad -no_init -exit flow/picture.tcl > $(ECO_TOP)/logs/picture_routed.log 2>&1
	convert $(ECO_TOP)/routed_large.png -resize 480x $@

runs/eco_north_before.png: $(BUILD)/flu_top/final/final.def flow/area_picture.tcl
	@mkdir -p $(ECO_TOP)/logs
	$(call eco_area_picture,$<,$(ECO_TOP)/north_before_large.png) > $(ECO_TOP)/logs/picture_north_before.log 2>&1
	convert $(ECO_TOP)/north_before_large.png -resize 960x $@

runs/eco_north_after.png: $(BUILD)/flu_top/final/final.def $(ECO_TOP)/final/final.def flow/area_picture.tcl flow/eco_picture.py
	@mkdir -p $(ECO_TOP)/logs
	$(call eco_area_picture,$(ECO_TOP)/final/final.def,$(ECO_TOP)/north_after_large.png) > $(ECO_TOP)/logs/picture_north_after.log 2>&1
	$(PYTHON) flow/eco_picture.py --before $(BUILD)/flu_top/final/final.def --after $(ECO_TOP)/final/final.def \
	  --lef $(ECO_PICTURE_LEFS) --picture $(ECO_TOP)/north_after_large.png --area "$(ECO_PICTURE_AREA)" --width 2400 \
	  --resize 960x --out $@ --list $(ECO_TOP)/added_cells.txt

.PHONY: eco-views eco-scan-shift eco-four-state eco-mbist-netlist eco-slvt-share eco-ir-split eco-flat-timing \
        eco-check handoff-eco eco-pictures

else

# the floorplan and scan rules on the ECO's final layout and chains
eco-check-floorplan:
	$(PYTHON) flow/check_floorplan.py --level flu_top --def $(ECO_TOP)/final/final.def --chains $(ECO_CHAINS) \
	  --lef $(LEFS) --limits signoff/flu_top.limits.toml
.PHONY: eco-check-floorplan

endif
