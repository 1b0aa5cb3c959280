# Continuous integration: the sign-off checks that need only the sources, on
# every level, and the flow's CI part (pipe through placement, checks,
# equivalence, early sign-off of every level). The top's checks, with its
# mutants the longest step, run beside the others: the pipe's and the
# engine's checks and then the flow. Each step is counted, and the last line
# says how many passed and failed.

CI_LEVELS := flu_top flu_pipe flu_engine
CI_ONLY   ?= lock,design,bench,coverage
CI_TOP_EXTRA ?= ,mutants
CI_LOG    := $(BUILD)/ci
# cores of the sign-off runs: the top's beside the rest, within 15 in all
CI_CORES_TOP ?= 8
CI_CORES     ?= 6

# $(call ci_level,LEVEL,CORES): one level's sign-off checks, its verdict in
# $(CI_LOG)/LEVEL.result
ci_level = only="$(CI_ONLY)$(if $(filter flu_top,$1),$(CI_TOP_EXTRA))"; \
	  if signoff run signoff/$1.toml -j $2 --only $$only --out $(BUILD)/ci_$1 > $(CI_LOG)/$1.log 2>&1 \
	     && tail -1 $(CI_LOG)/$1.log | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'; then \
	    echo "pass signoff $1 --only $$only" > $(CI_LOG)/$1.result; \
	  else \
	    echo "fail signoff $1 --only $$only" > $(CI_LOG)/$1.result; \
	  fi

ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/results.txt $(CI_LOG)/*.result
	@( $(call ci_level,flu_top,$(CI_CORES_TOP)) ) & top=$$!; \
	$(call ci_level,flu_pipe,$(CI_CORES)); \
	$(call ci_level,flu_engine,$(CI_CORES)); \
	if $(MAKE) --no-print-directory ci-flow > $(CI_LOG)/flow.log 2>&1; then \
	  echo "pass flow through placement, checks, equivalence, early sign-off" > $(CI_LOG)/flow.result; \
	else \
	  echo "fail flow through placement, checks, equivalence, early sign-off" > $(CI_LOG)/flow.result; \
	fi; \
	wait $$top
	@for step in $(CI_LEVELS) flow; do \
	  if [ -f $(CI_LOG)/$$step.result ]; then cat $(CI_LOG)/$$step.result; \
	  else echo "fail $$step: no verdict"; fi | tee -a $(CI_LOG)/results.txt; \
	done
	@for level in $(CI_LEVELS); do \
	  if grep -q "^fail signoff $$level " $(CI_LOG)/results.txt; then \
	    echo "--- $$level"; \
	    grep -E '^(FAIL|ERROR)' -A3 $(CI_LOG)/$$level.log | head -40 | grep . || tail -5 $(CI_LOG)/$$level.log; \
	  fi; \
	done
	@if grep -q '^fail flow' $(CI_LOG)/results.txt; then echo "--- flow"; tail -40 $(CI_LOG)/flow.log; fi
	@passed=$$(grep -c '^pass' $(CI_LOG)/results.txt); failed=$$(grep -c '^fail' $(CI_LOG)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
.PHONY: ci
