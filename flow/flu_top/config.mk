# Top level, with the partitions as hardened blocks
export DESIGN_NAME      = flu_top
export VERILOG_FILES    = rtl/flu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/pipe/*.sv) \
                          $(wildcard rtl/engine/*.sv) $(wildcard rtl/top/*.sv)
export SDC_FILE         = constraints/flu_top.sdc
export SCAN_CHAINS     := $(call package_value,TOP_CHAINS)
# the chains of the pipes and the engine come first
export SCAN_CHAIN_BASE := $(shell echo $$(( $(call package_value,PIPES) * $(call package_value,PIPE_CHAINS) + $(call package_value,ENGINE_CHAINS) )))
export BLOCKS           = flu_pipe flu_engine
export KEEP_MODULES     = flu_clock_mux flu_skid_station flu_result_station

export CORE_UTILIZATION = 52
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS       = M5 M3
# The partitions' pins lie on their north and south edges, so the rows run
# nearly up to their sides. The rails stop two sites short, since ending at
# the edge they reached 1 nm into the partitions' obstructions (15,340 shorts).
export MACRO_PIN_HALO   = 0.108
export PDN_SCRIPT       = flow/pdn_top.tcl
export PLACE_DENSITY    = 0.60
