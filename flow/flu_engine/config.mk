# Reachability engine partition
export DESIGN_NAME      = flu_engine
export VERILOG_FILES    = rtl/flu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/engine/*.sv)
export SDC_FILE         = constraints/flu_engine.sdc
export SCAN_CHAINS     := $(call package_value,ENGINE_CHAINS)
export SCAN_CHAIN_BASE  = 0

# as tall as the pipes, see flow/flu_pipe/config.mk
export CORE_UTILIZATION = 52
export CORE_HEIGHT      = 211.95
# the core width frozen at RTL freeze (the die_area_um2 goal), which later
# netlists keep
export CORE_WIDTH       = 84.888
export MACRO_PIN_HALO   = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS       = M5 M3
export PDN_SCRIPT       = flow/pdn_partition.tcl
export PDN_M5_PITCH     = 5.4
export PLACE_DENSITY    = 0.60

# Clock tree and repair, as in the pipe: the master table's macros are
# clocked 80 ps ahead of their leaves' registers at SS, since their input
# paths kept 148 to 180 ps of setup at release 1.2, and setup is repaired to
# 110 ps at SS, which gave +160.3 ps in the sign-off against the +159.2 ps of
# release 1.1 (doc/plan.rst, Hold and the gated trees)
export MACRO_CLOCK_ADVANCE = 80
export SETUP_MARGIN     = 110
