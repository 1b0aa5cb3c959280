# Continuous integration: the sign-off checks that need only the sources, on
# every level, then the flow's CI part (pipe through placement, checks, equivalence, early sign-off of every
# level). Each step is counted, and the last line says how many passed and
# failed.

CI_LEVELS := flu_top flu_pipe flu_engine
CI_ONLY   ?= lock,design,bench,coverage
CI_TOP_EXTRA ?= ,mutants
CI_LOG    := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/results.txt
	@for level in $(CI_LEVELS); do \
	  only="$(CI_ONLY)"; \
	  if [ "$$level" = flu_top ]; then only="$(CI_ONLY)$(CI_TOP_EXTRA)"; fi; \
	  if signoff run signoff/$$level.toml --only $$only --out $(BUILD)/ci_$$level > $(CI_LOG)/$$level.log 2>&1 \
	     && tail -1 $(CI_LOG)/$$level.log | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'; then \
	    echo "pass signoff $$level --only $$only" | tee -a $(CI_LOG)/results.txt; \
	  else \
	    echo "fail signoff $$level --only $$only" | tee -a $(CI_LOG)/results.txt; \
	    grep -E '^(FAIL|ERROR)' -A3 $(CI_LOG)/$$level.log | head -40; \
	  fi; \
	done
	@if $(MAKE) --no-print-directory ci-flow > $(CI_LOG)/flow.log 2>&1; then \
	  echo "pass flow through placement, checks, equivalence, early sign-off" | tee -a $(CI_LOG)/results.txt; \
	else \
	  echo "fail flow through placement, checks, equivalence, early sign-off" | tee -a $(CI_LOG)/results.txt; \
	  tail -40 $(CI_LOG)/flow.log; \
	fi
	@passed=$$(grep -c '^pass' $(CI_LOG)/results.txt); failed=$$(grep -c '^fail' $(CI_LOG)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
.PHONY: ci
