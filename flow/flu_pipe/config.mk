# Lookup pipe partition
export DESIGN_NAME      = flu_pipe
export VERILOG_FILES    = rtl/flu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/pipe/*.sv)
export SDC_FILE         = constraints/flu_pipe.sdc
export SCAN_CHAINS     := $(call package_value,PIPE_CHAINS)
export SCAN_CHAIN_BASE  = 0

# Floorplan: one row of partitions, all as tall as the top's row. At the
# measured core areas (pipe 20,750 um2, engine 18,000 um2 at 52%) the top
# is 91 + 101,000 / H um wide and 29 + H um tall, so H = 204.66 um (758
# rows) gives the specification's 2.5:1.
export CORE_UTILIZATION = 52
export CORE_HEIGHT      = 204.66
export MACRO_PIN_HALO   = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS       = M5 M3
export PDN_SCRIPT       = flow/pdn_partition.tcl
export PLACE_DENSITY    = 0.60
