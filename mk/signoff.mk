# Sign-off of the whole design: every level to GDS, the sign-off command on
# each, partitions first, then the project's own checks. Every step runs even
# after a failure, and the last line counts them.
ifndef LEVEL

SIGNOFF_CORES ?= 6
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/signoff_logs
OWN_CHECKS    := scan-shift mbist-netlist four-state slvt-share ir-split flat-timing capture-timing \
                 flu_pipe-check flu_engine-check flu_top-check flow-targets flow-targets-bad \
                 power idle-power-target idle-power-target-bad power-bad bench-gaps-bad \
                 tree-targets tree-targets-bad hold-classes-bad
SIGNOFF_CONFIGS  = $(LEVELS)

# The top's bench with the activity of its workload, on the RTL
bench:
	signoff run signoff/flu_top.toml --only bench -j $(SIGNOFF_CORES) --out $(BUILD)/bench_only

# The top's supply feed points lie under its bumps, on the M9 straps of its
# final layout.
signoff/flu_top.power.toml: $(BUILD)/flu_top/final/final.def flow/power_sources.py
	$(PYTHON) flow/power_sources.py --def $< --out $@

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/results.txt
	@if $(MAKE) --no-print-directory flu_top-gds > $(SIGNOFF_LOGS)/layout.log 2>&1; then \
	  echo "pass layout of every level to GDS" | tee -a $(SIGNOFF_LOGS)/results.txt; \
	else \
	  echo "fail layout of every level to GDS" | tee -a $(SIGNOFF_LOGS)/results.txt; tail -20 $(SIGNOFF_LOGS)/layout.log; \
	fi
	@$(MAKE) --no-print-directory signoff/flu_top.power.toml
	@for level in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	  verdict=$$(tail -1 $(SIGNOFF_LOGS)/$$level.log); \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) echo "pass signoff $$level: $$verdict" | tee -a $(SIGNOFF_LOGS)/results.txt ;; \
	    *) echo "fail signoff $$level: $$verdict" | tee -a $(SIGNOFF_LOGS)/results.txt; \
	       grep -E '^(FAIL|OPEN|ERROR)' $(SIGNOFF_LOGS)/$$level.log ;; \
	  esac; \
	done
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "pass $$check" | tee -a $(SIGNOFF_LOGS)/results.txt; \
	  else \
	    echo "fail $$check" | tee -a $(SIGNOFF_LOGS)/results.txt; tail -5 $(SIGNOFF_LOGS)/$$check.log; \
	  fi; \
	done
	@passed=$$(grep -c '^pass' $(SIGNOFF_LOGS)/results.txt); failed=$$(grep -c '^fail' $(SIGNOFF_LOGS)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: bench signoff

endif
