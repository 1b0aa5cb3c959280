# Scan shift through every chain of every level, the four-state run of the
# top after reset, and the MBIST runs on the routed netlists. Simulator calls
# are in tools/sim.mk.
ifndef LEVEL

SCAN_DIR       := $(BUILD)/scan_shift
FOUR_STATE_DIR := $(BUILD)/four_state
SCAN_LEVELS    := flu_pipe flu_engine flu_top
SIM_CELLS      := $(SCAN_DIR)/cells.v
SIM_LIMIT_S    ?= 1200
MACRO_MODELS   := tb/flu_fault_pkg.sv macros/fakeram_256x128.v macros/fakeregfile_128x64.v
PIPE_NETLIST   := $(BUILD)/flu_pipe/final/final.v
ENGINE_NETLIST := $(BUILD)/flu_engine/final/final.v

# The top's routed netlist once it exists, else the placed one. Both the
# placed database and its chain list are copied first, because the top's
# flow may rewrite them while the netlist is written.
TOP_FINAL        := $(BUILD)/flu_top/final/final.v
TOP_PLACED       := $(SCAN_DIR)/netlists/flu_top_placed.v
SCAN_TOP_NETLIST ?= $(if $(wildcard $(TOP_FINAL)),$(TOP_FINAL),$(TOP_PLACED))
SCAN_TOP_CHAINS  ?= $(if $(wildcard $(TOP_FINAL)),$(BUILD)/flu_top/scan/chains.txt,$(TOP_PLACED:.v=_chains.txt))
SCAN_BLOCKS      := --block flu_pipe=$(PIPE_NETLIST),$(BUILD)/flu_pipe/scan/chains.txt \
                    --block flu_engine=$(ENGINE_NETLIST),$(BUILD)/flu_engine/scan/chains.txt

$(SIM_CELLS): flow/sim_cells.py
	$(PYTHON) flow/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

$(TOP_PLACED): $(BUILD)/flu_top/6_placed.odb flow/sim_netlist.tcl
	@mkdir -p $(@D)
	cp $(BUILD)/flu_top/6_placed.odb $(@D)/flu_top_placed.odb
	cp $(BUILD)/flu_top/scan/chains.txt $(@:.v=_chains.txt)
	NETLIST_DB=$(@D)/flu_top_placed.odb NETLIST_OUT=$@ $(SIM_NETLIST) > $(@D)/flu_top_placed.log 2>&1 \
	  || { tail -20 $(@D)/flu_top_placed.log; rm -f $@; exit 1; }

# One shift run: level, folder, netlist, chain list, partitions and a fault
# file. The trace and the simulation both run, so a bad input shows which of
# them saw it, and the report gives the verdict.
scan_run = \
	rm -rf $(2) && mkdir -p $(2); \
	$(PYTHON) flow/scan_shift.py prepare --level $(1) --netlist $(3) --chains $(4) $(5) $(if $(6),--fault $(6)) \
	  --out $(2) > $(2)/trace.log 2>&1; echo $$? > $(2)/trace.status; \
	timeout $(SIM_LIMIT_S) $(SIM) $(SIM_GATES) $(SIM_INCLUDE)$(2) -f $(2)/files.f $(SIM_CELLS) $(MACRO_MODELS) \
	  tb/scan/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status; \
	$(PYTHON) flow/scan_shift.py report --level $(1) --out $(2)

scan-shift-flu_pipe: $(SIM_CELLS) $(PIPE_NETLIST)
	@$(call scan_run,flu_pipe,$(SCAN_DIR)/flu_pipe,$(PIPE_NETLIST),$(BUILD)/flu_pipe/scan/chains.txt)

scan-shift-flu_engine: $(SIM_CELLS) $(ENGINE_NETLIST)
	@$(call scan_run,flu_engine,$(SCAN_DIR)/flu_engine,$(ENGINE_NETLIST),$(BUILD)/flu_engine/scan/chains.txt)

scan-shift-flu_top: $(SIM_CELLS) $(SCAN_TOP_NETLIST) $(PIPE_NETLIST) $(ENGINE_NETLIST)
	@$(call scan_run,flu_top,$(SCAN_DIR)/flu_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_BLOCKS))

scan-shift:
	@rm -f $(SCAN_LEVELS:%=$(SCAN_DIR)/%/result.txt)
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || status=1; \
	done; \
	$(PYTHON) flow/scan_shift.py total $(SCAN_LEVELS:%=$(SCAN_DIR)/%/result.txt) && test $$status -eq 0

# Each bad case of tests/cases/scan_bad is a fault on the pipe's list or
# netlist, and each must fail.
SCAN_FAULTS = $(wildcard tests/cases/scan_bad/*.txt)

scan-shift-bad: $(SIM_CELLS) $(PIPE_NETLIST)
	@count=0; failed=0; seen=""; \
	for fault in $(SCAN_FAULTS); do \
	  name=$$(basename $$fault .txt); count=$$((count + 1)); \
	  echo "bad input $$name"; \
	  if ( $(call scan_run,flu_pipe,$(SCAN_DIR)/bad_$$name,$(PIPE_NETLIST),$(BUILD)/flu_pipe/scan/chains.txt,,$$fault) ); then \
	    echo "$$name: the scan shift passed a bad input"; \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  seen="$$seen, $$name $$(cut -d' ' -f5- $(SCAN_DIR)/bad_$$name/result.txt 2>/dev/null)"; \
	done; \
	if [ $$count -gt 0 ] && [ $$failed -eq $$count ]; then \
	  echo "PASS scan shift bad inputs: $$failed of $$count failed as they must$$seen"; \
	else \
	  echo "FAIL scan shift bad inputs: $$failed of $$count failed$$seen"; exit 1; \
	fi

# One four-state run: view, folder, sources and options
four_state_run = \
	rm -rf $(2) && mkdir -p $(2); \
	timeout $(SIM_LIMIT_S) $(SIM) $(4) $(SIM_TIMESCALE) $(3) $(MACRO_MODELS) tb/four_state/four_state_tb.sv \
	  $(SIM_TOP) four_state_tb +view=$(1) > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status

RTL_FILES   = rtl/flu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/pipe/*.sv) $(wildcard rtl/engine/*.sv) \
              $(wildcard rtl/top/*.sv)
GATE_FILES  = rtl/flu_pkg.sv $(SIM_CELLS) $(SCAN_TOP_NETLIST) $(PIPE_NETLIST) $(ENGINE_NETLIST)

# The RTL instantiates the kit's clock gate, whose model comes with the
# cells' models.
four-state: $(SIM_CELLS) $(SCAN_TOP_NETLIST) $(PIPE_NETLIST) $(ENGINE_NETLIST)
	@$(call four_state_run,rtl,$(FOUR_STATE_DIR)/rtl,$(RTL_FILES) $(SIM_CELLS))
	@$(call four_state_run,netlist,$(FOUR_STATE_DIR)/netlist,$(GATE_FILES),$(SIM_GATES))
	@$(PYTHON) flow/four_state.py rtl=$(FOUR_STATE_DIR)/rtl netlist=$(FOUR_STATE_DIR)/netlist

# The RTL copy of the bad case has one control register without its reset.
FOUR_STATE_FAULTS = $(wildcard tests/cases/four_state_bad/*.patch)

four-state-bad: $(SIM_CELLS)
	@rm -rf $(FOUR_STATE_DIR)/bad_rtl && mkdir -p $(FOUR_STATE_DIR)/bad_rtl
	@cp -r rtl $(FOUR_STATE_DIR)/bad_rtl/
	@test -n "$(FOUR_STATE_FAULTS)" || { echo "FAIL four-state bad input: no patch"; exit 1; }
	@for fault in $(FOUR_STATE_FAULTS); do patch -s -d $(FOUR_STATE_DIR)/bad_rtl -p1 < $$fault || exit 1; done
	@$(call four_state_run,rtl_bad,$(FOUR_STATE_DIR)/bad,$(addprefix $(FOUR_STATE_DIR)/bad_rtl/,$(RTL_FILES)) $(SIM_CELLS))
	@$(PYTHON) flow/four_state.py --bad rtl_bad=$(FOUR_STATE_DIR)/bad

# The top's bench on the routed netlists of every level, in its MBIST run
# and its fault-injection run. The bench ends with exit 0 after its own
# failures too, so a run passes only with exit 0 and the BENCH PASS line.
MBIST_DIR    := $(BUILD)/mbist_netlist
MBIST_TESTS  := mbist mbist_fault
BENCH_FILES  := tb/flu_ref_pkg.sv tb/flu_tb.sv
ROUTED_FILES  = rtl/flu_pkg.sv $(SIM_CELLS) $(TOP_FINAL) $(PIPE_NETLIST) $(ENGINE_NETLIST)

# One bench run: test, folder and netlists. The status file holds the exit
# status and the run time in seconds.
mbist_run = \
	rm -rf $(2) && mkdir -p $(2); \
	start=$$(date +%s); \
	timeout $(SIM_LIMIT_S) $(SIM) $(SIM_GATES) $(3) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_TOP) flu_tb +test=$(1) \
	  > $(2)/sim.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(2)/sim.status

# verdict of one run
mbist_verdict = \
	read status seconds < $(2)/sim.status; \
	if [ $$status -eq 124 ]; then \
	  echo "fail $(1): timed out after $$seconds s"; false; \
	elif [ $$status -ne 0 ]; then \
	  echo "fail $(1): exit $$status after $$seconds s"; tail -5 $(2)/sim.log; false; \
	elif grep -q '^BENCH FAIL' $(2)/sim.log || ! grep -q '^BENCH PASS$$' $(2)/sim.log; then \
	  echo "fail $(1): $$(grep -m1 '^BENCH FAIL' $(2)/sim.log || echo 'no BENCH PASS line'), $$seconds s"; false; \
	else \
	  echo "pass $(1): BENCH PASS in $$seconds s"; \
	fi

mbist-netlist: $(SIM_CELLS) $(TOP_FINAL) $(PIPE_NETLIST) $(ENGINE_NETLIST)
	@passed=0; \
	for test in $(MBIST_TESTS); do \
	  $(call mbist_run,$$test,$(MBIST_DIR)/$$test,$(ROUTED_FILES)); \
	  if ( $(call mbist_verdict,$$test,$(MBIST_DIR)/$$test) ); then passed=$$((passed + 1)); fi; \
	done; \
	grep -hs '^MBIST' $(MBIST_DIR)/mbist_fault/sim.log; \
	figure=$$(grep -m1 '^FIGURE mbist_cycles' $(MBIST_DIR)/mbist/sim.log); \
	echo "$${figure:-no FIGURE mbist_cycles in the MBIST run}"; \
	if [ $$passed -eq $(words $(MBIST_TESTS)) ] && [ -n "$$figure" ]; then \
	  echo "PASS mbist netlist: $$passed of $(words $(MBIST_TESTS)) runs on the routed netlists"; \
	else \
	  echo "FAIL mbist netlist: $$passed of $(words $(MBIST_TESTS)) runs passed on the routed netlists"; exit 1; \
	fi

# The bad input is a copy of the pipe netlist in which the fail flop of each
# weight collar loads 0, so the stuck weight bit of the fault-injection run
# goes unseen and the bench must report it.
MBIST_BAD_PIPE := $(MBIST_DIR)/bad_netlist/flu_pipe.v

mbist-netlist-bad: $(SIM_CELLS) $(TOP_FINAL) $(PIPE_NETLIST) $(ENGINE_NETLIST)
	@rm -rf $(dir $(MBIST_BAD_PIPE)) && mkdir -p $(dir $(MBIST_BAD_PIPE))
	@sed '/u_weight[0-9]*\.bist_fail[$$]/,/;/ s/\.D([^)]*)/.D(0)/' $(PIPE_NETLIST) > $(MBIST_BAD_PIPE)
	@broken=$$(diff $(PIPE_NETLIST) $(MBIST_BAD_PIPE) | grep -c '^>'); \
	echo "bad input: $$broken weight collar fail flops load 0"; \
	test $$broken -gt 0 || { echo "FAIL mbist netlist bad input: no weight collar fail flop in $(PIPE_NETLIST)"; exit 1; }
	@$(call mbist_run,mbist_fault,$(MBIST_DIR)/bad,$(subst $(PIPE_NETLIST),$(MBIST_BAD_PIPE),$(ROUTED_FILES)))
	@if ( $(call mbist_verdict,mbist_fault,$(MBIST_DIR)/bad) ); then \
	  echo "FAIL mbist netlist bad input: the fault-injection run passed"; exit 1; \
	elif grep -q '^BENCH FAIL.*MBIST passed with' $(MBIST_DIR)/bad/sim.log; then \
	  echo "PASS mbist netlist bad input: the stuck weight bit went unseen and the bench failed"; \
	else \
	  echo "FAIL mbist netlist bad input: the run failed, but not on the unseen stuck bit"; exit 1; \
	fi

.PHONY: mbist-netlist mbist-netlist-bad

.PHONY: scan-shift scan-shift-bad $(SCAN_LEVELS:%=scan-shift-%) four-state four-state-bad

endif
