# Cell leakage of each level's final netlist at TT and SS, as built and with
# every cell read as its RVT twin (flow/leakage.tcl, in OpenSTA), the twelve
# readings side by side
ifndef LEVEL

LEAKAGE_DIR := $(BUILD)/leakage
LEAKAGE_RUNS := $(foreach level,flu_pipe flu_engine flu_top,$(foreach corner,TT SS,$(foreach view,built rvt,$(level)_$(corner)_$(view))))

leakage:
	@rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	@for level in flu_pipe flu_engine flu_top; do \
	  test -f $(BUILD)/$$level/final/final.v || { echo "FAIL leakage: no final netlist of $$level"; exit 1; }; \
	  sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(BUILD)/$$level/final/final.v > $(LEAKAGE_DIR)/$${level}_rvt.v; \
	done
	@for run in $(LEAKAGE_RUNS); do \
	  set -- $$(echo $$run | sed 's/_\(TT\|SS\)_/ \1 /'); \
	  netlist=$(BUILD)/$$1/final/final.v; \
	  if [ $$3 = rvt ]; then netlist=$(LEAKAGE_DIR)/$${1}_rvt.v; fi; \
	  CORNER=$$2 NETLIST=$$netlist DESIGN_NAME=$$1 sta -no_init -exit flow/leakage.tcl > $(LEAKAGE_DIR)/$$run.log 2>&1 & \
	done; wait
	@for run in $(LEAKAGE_RUNS); do \
	  line=$$(grep '^LEAKAGE .* total mW' $(LEAKAGE_DIR)/$$run.log) \
	    || { echo "FAIL leakage: no total in $(LEAKAGE_DIR)/$$run.log"; tail -3 $(LEAKAGE_DIR)/$$run.log; exit 1; }; \
	  echo "$$run $$(echo $$line | awk '{print $$NF}') mW" | tee -a $(LEAKAGE_DIR)/leakage.txt; \
	done

.PHONY: leakage

endif
