# Bad inputs of the AXI4-Lite, MBIST reset, write-queue and starvation
# benches. Each case is a patch in tests/cases/NAME that weakens one rule of
# the RTL, with the bench run that must then fail. The benches first run on the unchanged RTL,
# where they must pass. Simulator calls are in tools/sim.mk.
ifndef LEVEL

GAPS_DIR   := $(BUILD)/bench_gaps
GAPS_RTL    = rtl/flu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/pipe/*.sv) $(wildcard rtl/engine/*.sv) \
              $(wildcard rtl/top/*.sv)
GAPS_TB    := tb/flu_fault_pkg.sv macros/fakeram_256x128.v macros/fakeregfile_128x64.v tb/flu_ref_pkg.sv

# case folder, bench and plusargs (commas between plusargs)
GAPS_CASES := axi_cmd_target_bad:flu_axi_tb:+test=channels \
              axi_data_first_bad:flu_axi_tb:+test=channels \
              axi_read_hold_bad:flu_axi_tb:+test=channels \
              axi_tie_bad:flu_axi_tb:+test=channels \
              mbist_gate_bad:flu_mbist_reset_tb:+test=core \
              queue_bad:flu_pipe_queue_tb:+test=queue \
              starve_bad:flu_pipe_starve_tb:+test=starve

# every run of the four benches in the sign-off, on the unchanged RTL
GAPS_RUNS  := flu_axi_tb:+test=channels \
              flu_axi_tb:+test=channels,+seed=2 \
              flu_mbist_reset_tb:+test=core \
              flu_mbist_reset_tb:+test=axi \
              flu_pipe_queue_tb:+test=queue \
              flu_pipe_starve_tb:+test=starve \
              flu_pipe_starve_tb:+test=starve,+seed=2

# One run: folder, sources folder, bench and plusargs. The status file holds
# the exit status and the run time in seconds.
gaps_run = \
	rm -rf $(1) && mkdir -p $(1); \
	start=$$(date +%s); \
	timeout $(SIM_LIMIT_S) $(SIM) $(SIM_TIMESCALE) $(addprefix $(2)/,$(GAPS_RTL)) $(SIM_CELLS) $(GAPS_TB) \
	  tb/$(3).sv $(SIM_TOP) $(3) $(4) > $(1)/sim.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(1)/sim.status

# The verdict of a run: pass, fail (a BENCH FAIL line and no BENCH PASS) or
# broken (no exit 0, or no BENCH line at all, a time-out included).
gaps_verdict = \
	read status seconds < $(1)/sim.status; \
	if [ $$status -ne 0 ]; then verdict=broken; detail="exit $$status after $$seconds s"; \
	elif grep -q '^BENCH FAIL' $(1)/sim.log && ! grep -q '^BENCH PASS' $(1)/sim.log; then \
	  verdict=fail; detail="$$(grep -m1 '^BENCH FAIL' $(1)/sim.log), $$seconds s"; \
	elif grep -q '^BENCH PASS$$' $(1)/sim.log && ! grep -q '^BENCH FAIL' $(1)/sim.log; then \
	  verdict=pass; detail="BENCH PASS in $$seconds s"; \
	else verdict=broken; detail="no verdict line after $$seconds s"; fi

# The cells' models come from mk/sim.mk, which make reads after this file,
# so they are made from the recipe.
bench-gaps-bad:
	@$(MAKE) --no-print-directory $(SIM_CELLS)
	@rm -rf $(GAPS_DIR) && mkdir -p $(GAPS_DIR)
	@good=0; runs=0; caught=0; count=0; \
	for run in $(GAPS_RUNS); do \
	  top=$${run%%:*}; args=$$(echo "$${run#*:}" | tr ',' ' '); folder=$(GAPS_DIR)/$$top$$(echo "$$args" | tr -c 'a-z0-9\n' '_'); \
	  runs=$$((runs + 1)); \
	  $(call gaps_run,$$folder,$(CURDIR),$$top,$$args); \
	  $(call gaps_verdict,$$folder); \
	  echo "$$verdict unchanged RTL, $$top $$args: $$detail"; \
	  if [ $$verdict = pass ]; then good=$$((good + 1)); fi; \
	done; \
	for entry in $(GAPS_CASES); do \
	  name=$${entry%%:*}; run=$${entry#*:}; top=$${run%%:*}; args=$$(echo "$${run#*:}" | tr ',' ' '); \
	  count=$$((count + 1)); folder=$(GAPS_DIR)/$$name; \
	  patches=$$(ls tests/cases/$$name/*.patch 2>/dev/null); \
	  if [ $$(echo "$$patches" | wc -w) -ne 1 ]; then \
	    echo "broken $$name: $$(echo "$$patches" | wc -w) patches in tests/cases/$$name"; continue; \
	  fi; \
	  rm -rf $$folder && mkdir -p $$folder/copy && cp -r rtl $$folder/copy/; \
	  if ! patch --fuzz=0 -s -t -N -d $$folder/copy -p1 < $$patches || diff -rq rtl $$folder/copy/rtl > /dev/null; then \
	    echo "broken $$name: $$patches does not apply to rtl/"; continue; \
	  fi; \
	  $(call gaps_run,$$folder/run,$$folder/copy,$$top,$$args); \
	  $(call gaps_verdict,$$folder/run); \
	  if [ $$verdict = fail ]; then \
	    caught=$$((caught + 1)); echo "fail as it must, $$name, $$top $$args: $$detail"; \
	  else \
	    echo "$$verdict $$name, $$top $$args: $$detail"; \
	  fi; \
	done; \
	if [ $$good -eq $$runs ] && [ $$count -gt 0 ] && [ $$caught -eq $$count ]; then \
	  echo "PASS bench gaps bad inputs: $$caught of $$count failed as they must, $$good of $$runs runs passed on the unchanged RTL"; \
	else \
	  echo "FAIL bench gaps bad inputs: $$caught of $$count failed as they must, $$good of $$runs runs passed on the unchanged RTL"; \
	  exit 1; \
	fi

.PHONY: bench-gaps-bad

endif
