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

.PHONY: eco-views eco-scan-shift eco-four-state eco-mbist-netlist eco-slvt-share eco-ir-split eco-flat-timing \
        eco-check handoff-eco

else

# the floorplan and scan rules on the ECO's final layout and chains
eco-check-floorplan:
	$(PYTHON) flow/check_floorplan.py --level flu_top --def $(ECO_TOP)/final/final.def --chains $(ECO_CHAINS) \
	  --lef $(LEFS) --limits signoff/flu_top.limits.toml
.PHONY: eco-check-floorplan

endif
