# Lookup pipe partition
export DESIGN_NAME      = flu_pipe
export VERILOG_FILES    = rtl/flu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/pipe/*.sv)
export SDC_FILE         = constraints/flu_pipe.sdc
export SCAN_CHAINS     := $(call package_value,PIPE_CHAINS)
export SCAN_CHAIN_BASE  = 0

# Floorplan: one row of partitions, all as tall as the top's row. The
# height that brings the top nearest 2.5:1 is derived in the plan
# (Floorplan): 211.95 um, 785 rows.
export CORE_UTILIZATION = 52
export CORE_HEIGHT      = 211.95
# the core width frozen at RTL freeze (the die_area_um2 goal), which later
# netlists keep
export CORE_WIDTH       = 112.752
export MACRO_PIN_HALO   = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS       = M5 M3
export PDN_SCRIPT       = flow/pdn_partition.tcl
# M5 straps every 2.7 um, since at 5.4 um the VSS drop reached 1.14% at
# the north end of the west channel, between two 4 mW macros
export PDN_M5_PITCH     = 2.7
# The hub is spread over the south half so that the reach channels' mouths
# keep their tracks (runs/pipe_floorplan_16.rst)
export PLACE_DENSITY    = 0.40

# Clock tree and repair (flow/clock_tree.tcl, flow/clock_repair.tcl). The
# SRAMs are clocked 40 ps ahead of their leaves' registers at SS, since
# their input paths kept 95 to 114 ps of setup at release 1.2 with hold
# buffers on them, which the advance makes unneeded. Setup is repaired to
# 110 ps at SS, which gave +144.3 ps in the sign-off against the +98.5 ps of
# release 1.1 (doc/plan.rst, Hold and the gated trees)
export MACRO_CLOCK_ADVANCE = 40
export SETUP_MARGIN     = 110
