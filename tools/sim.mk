# Simulation calls: poppy (simulator, four states) for the scan shift and
# four-state runs, and laypnr for the netlist of a placed level

SIM_THREADS   ?= 4
SIM            = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_TIMESCALE  = --timescale 1ns/1ps
SIM_INCLUDE    = +incdir+
SIM_TOP        = --top

# netlists run on the kit's cell models with their timing blocks off; the
# netlists carry no time unit of their own
SIM_GATES      = -nospecify $(SIM_TIMESCALE)

SIM_NETLIST    = $(LAYPNR) flow/sim_netlist.tcl

# The power script's bench runs on the routed netlists, with the design's
# activity in SAIF from the window's start to the end of the run
POWER_SIM      = $(SIM) $(SIM_GATES) -f {files} $(SIM_TOP) {top}
POWER_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {from_ps}
