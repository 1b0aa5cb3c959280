# Power of the routed levels on the activity of the idle run and of the
# workload, standard cells apart from macros, with the clock gating figures.
# POWER_BUILD and POWER_TOP select another build's results, for example an
# earlier release's, and POWER_RTL its packages.
ifndef LEVEL

POWER_DIR     ?= $(BUILD)/power
POWER_BUILD   ?= $(BUILD)
POWER_TOP     ?= flu_top
POWER_RTL     ?= rtl
POWER_THREADS ?= 4
POWER_CELLS   := $(POWER_DIR)/cells.v
POWER_MACROS  := macros/fakeram_256x128.v macros/fakeregfile_128x64.v

# Views of each level: the final netlist and the typical parasitics of its
# sign-off run.
POWER_VIEWS = --top-v $(POWER_BUILD)/$(POWER_TOP)/final/final.v \
              --pipe-v $(POWER_BUILD)/flu_pipe/final/final.v \
              --engine-v $(POWER_BUILD)/flu_engine/final/final.v \
              --top-spef $(POWER_BUILD)/signoff/$(POWER_TOP)/parasitics/TT.spef \
              --pipe-spef $(POWER_BUILD)/signoff/flu_pipe/parasitics/TT.spef \
              --engine-spef $(POWER_BUILD)/signoff/flu_engine/parasitics/TT.spef

POWER_RUN = $(PYTHON) flow/power_activity.py $(POWER_FLAGS) --threads $(POWER_THREADS) \
            --simulator '$(POWER_SIM)' --activity='$(POWER_ACTIVITY)' --cells $(POWER_CELLS) \
            --macros tb/flu_fault_pkg.sv $(POWER_MACROS) \
            --sources $(POWER_RTL)/flu_pkg.sv $(POWER_RTL)/top/flu_reg_pkg.sv

IDLE_BENCH     := --bench-top flu_idle_tb --bench tb/flu_idle_tb.sv \
                  --from-ns idle_start_ns --to-ns idle_end_ns
WORKLOAD_BENCH := --bench-top flu_tb --bench tb/flu_ref_pkg.sv tb/flu_tb.sv --plusargs +test=workload \
                  --from-ns 0 --to-ns end

$(POWER_CELLS): flow/sim_cells.py
	$(PYTHON) flow/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

power-idle: $(POWER_CELLS)
	$(POWER_RUN) --run idle --out $(POWER_DIR)/idle $(IDLE_BENCH) $(POWER_VIEWS)

power-workload: $(POWER_CELLS)
	$(POWER_RUN) --run workload --out $(POWER_DIR)/workload $(WORKLOAD_BENCH) $(POWER_VIEWS)

power:
	@status=0; \
	$(MAKE) --no-print-directory power-idle || status=1; \
	$(MAKE) --no-print-directory power-workload || status=1; \
	cat $(POWER_DIR)/idle/result.txt $(POWER_DIR)/workload/result.txt 2>/dev/null; \
	exit $$status

# The idle bench on the RTL in the simulator
IDLE_RTL_DIR := $(BUILD)/idle_rtl
IDLE_RTL_FILES = rtl/flu_pkg.sv rtl/top/flu_reg_pkg.sv $(filter-out rtl/flu_pkg.sv rtl/top/flu_reg_pkg.sv,$(RTL_FILES)) \
                 $(POWER_CELLS) tb/flu_fault_pkg.sv $(POWER_MACROS) tb/flu_idle_tb.sv

idle-bench: $(POWER_CELLS)
	@rm -rf $(IDLE_RTL_DIR) && mkdir -p $(IDLE_RTL_DIR)
	@timeout $(SIM_LIMIT_S) $(SIM) $(SIM_TIMESCALE) $(IDLE_RTL_FILES) $(SIM_TOP) flu_idle_tb \
	  > $(IDLE_RTL_DIR)/sim.log 2>&1; echo $$? > $(IDLE_RTL_DIR)/sim.status
	@grep '^FIGURE' $(IDLE_RTL_DIR)/sim.log || true
	@if [ "$$(cat $(IDLE_RTL_DIR)/sim.status)" = 0 ] && [ "$$(grep '^BENCH' $(IDLE_RTL_DIR)/sim.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "PASS idle bench on the RTL"; \
	else \
	  tail -5 $(IDLE_RTL_DIR)/sim.log; echo "FAIL idle bench on the RTL"; exit 1; \
	fi

# Each bad input of tests/cases/power_bad is a sed script for one level's
# netlist, and the power run on the idle bench must fail on it.
POWER_FAULTS = $(wildcard tests/cases/power_bad/*.sed)

power-bad: $(POWER_CELLS)
	@test -n "$(POWER_FAULTS)" || { echo "FAIL power bad inputs: none in tests/cases/power_bad"; exit 1; }
	@count=0; failed=0; \
	for fault in $(POWER_FAULTS); do \
	  name=$$(basename $$fault .sed); count=$$((count + 1)); \
	  level=$$(sed -n 's/^# level: //p' $$fault); \
	  bad=$(POWER_DIR)/bad_$$name; mkdir -p $$bad; \
	  sed -f $$fault $(POWER_BUILD)/$$level/final/final.v > $$bad/$$level.v; \
	  if cmp -s $(POWER_BUILD)/$$level/final/final.v $$bad/$$level.v; then \
	    echo "$$name: the sed script changed nothing in $$level"; continue; \
	  fi; \
	  views="$(POWER_VIEWS)"; \
	  views=$$(echo "$$views" | sed "s|$(POWER_BUILD)/$$level/final/final.v|$$bad/$$level.v|"); \
	  if $(POWER_RUN) --run bad_$$name --out $$bad/run $(IDLE_BENCH) $$views > $$bad/run.log 2>&1; then \
	    echo "$$name: the power run passed a bad input"; \
	  else \
	    failed=$$((failed + 1)); tail -1 $$bad/run.log; \
	  fi; \
	done; \
	if [ $$failed -eq $$count ]; then \
	  echo "PASS power bad inputs: $$failed of $$count failed as they must"; \
	else \
	  echo "FAIL power bad inputs: $$failed of $$count failed"; exit 1; \
	fi

# Idle power of the standard cells against release 1.1's, by this script on
# the 1.1 layouts and RTL (runs/power record of release 1.2): at most
# IDLE_POWER_MAX_RATIO of it
IDLE_POWER_BASELINE_MW := 54.88

idle-power-target:
	@line=$$(grep -E '^PASS power idle: standard cells [0-9.]+ mW' $(POWER_DIR)/idle/result.txt) \
	  || { echo "FAIL idle power: no passing idle run in $(POWER_DIR)/idle/result.txt"; exit 1; }; \
	measured=$$(echo "$$line" | awk '{print $$(NF-1)}'); \
	awk -v m=$$measured -v b=$(IDLE_POWER_BASELINE_MW) -v r=$(IDLE_POWER_MAX_RATIO) -v x=$(IDLE_POWER_MAX_MW) 'BEGIN { \
	  verdict = (m <= b * r && m <= x) ? "PASS" : "FAIL"; \
	  printf "%s idle power of the standard cells: %.2f mW, %.1f%% of release 1.1'"'"'s %.2f mW (at most %.0f%%, and at most %.2f mW)\n", \
	    verdict, m, 100 * m / b, b, 100 * r, x; exit verdict != "PASS" }'

# Release 1.1's own idle result must fail the target.
idle-power-target-bad:
	@mkdir -p $(BUILD)/idle_power_bad/idle
	@cp tests/cases/power_bad/idle_result_1_1.txt $(BUILD)/idle_power_bad/idle/result.txt
	@! $(MAKE) --no-print-directory idle-power-target POWER_DIR=$(BUILD)/idle_power_bad > $(BUILD)/idle_power_bad/target.log 2>&1
	@cat $(BUILD)/idle_power_bad/target.log | grep '^FAIL idle power'

.PHONY: power power-idle power-workload power-bad idle-bench idle-power-target idle-power-target-bad

endif
