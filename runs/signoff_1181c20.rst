Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran
from a clean clone of 1181c20 in a folder beside the project, so that the
lock is compared. It built every level from synthesis to GDS, ran the whole
sign-off of flu_pipe, flu_engine and flu_top with the release bars and the
record check against runs/signoff.csv, and then every own check. It took
5,404 s, most of it the top's DRC. Excerpts of each report and of the own checks are in
runs/signoff_1181c20/. Every timing, power and IR figure rests on the
macros' typical-only views, so all of them are estimates.

The rows of runs/signoff.csv were renewed before this run by whole runs
with ``--record`` of each level on the layouts of the same flow, built with
8 threads in another checkout (each SIGNOFF PASS, the lock not applicable
there). The release run rebuilt the same layouts: every level's final DEF
is byte for byte the one of those runs. Every level's power, setup and hold
slack, cell area, synthesized cell count and wire length moved against
release 1.1, and the ECO top's rows left with its configuration.

Results
-------

============================  ==============  ==============  ==============
Figure                        flu_pipe        flu_engine      flu_top
============================  ==============  ==============  ==============
verdict (release bars)        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                 29              29              30
die area                      24,604 um2      18,638 um2      157,567 um2
setup at SS                   +61.0 ps        +151.4 ps       +22.4 ps
hold (at FF)                  +6.9 ps         +9.4 ps         +6.5 ps
IR drop                       0.41 %          0.30 %          1.58 %
power                         56.4 mW         25.2 mW         254.7 mW
mutants, all / control        93.3 / 90 %     90 / 90 %       100 / 95 %
(design's own bench)
coverage, lines / branches    100 / 97.5 %    100 / 98.6 %    99.5 / 97.6 %
============================  ==============  ==============  ==============

Every recorded figure came out equal to runs/signoff.csv, to its rounding.
The goals of the top's configuration passed: workload power at most 275 mW
(254.7 mW) and drain latency 2 cycles, with the locked limits' goals
(throughput 4.0, latency 11, MBIST 3,825 cycles, the frozen outlines).

Own checks
----------

Every own check passed in the same run (20 passed, 0 failed, counting the
layout and the three sign-off runs):

==========================  =================================================
Check                       Result
==========================  =================================================
``make scan-shift``         every chain of each level shifted on the routed
                            netlists with the clock gates open; the top's
                            22 chains with 28,738 flops, traced in list order
``make mbist-netlist``      MBIST and its fault run on the routed netlists,
                            3,824 cycles
``make four-state``         17 control outputs known after the resets, RTL
                            and routed netlist
``make slvt-share``         pipe 1.6%, engine 0.5%, top 16.6%, design 3.0%
``make ir-split``           pipe 0.41%, engine 0.30%, top 1.58%; per rail
                            1.99% (VDD) and 1.93% (VSS)
``make flat-timing``        SS setup +20.9 ps, hold +15.1 ps at SS and
                            +6.5 ps at FF; shift hold +8.8 ps at FF
``make capture-timing``     SS setup 3,947.6 ps and hold +33.1 ps, FF setup
                            4,430.6 ps and hold +14.2 ps
``make LEVEL-check``        floorplan and scan targets met at every level
                            (utilization 52.8% pipe and 52.4% engine once
                            placed, chains within 10%)
``make flow-targets``       routed ECO 0 cells; global-route WNS +21.4 ps
                            against +22.4 ps
``make power``              standard cells 15.18 mW idle, 25.81 mW workload
``make idle-power-target``  27.7% of release 1.1's 54.88 mW (at most 50%)
bad inputs                  ``flow-targets-bad``, ``idle-power-target-bad``
                            and ``power-bad`` failed as they must
==========================  =================================================

The scan shift's summary line counts the top's chains, which hold the
partitions' flops, beside each partition's own, so its 39,071 flops count
the partitions twice; the design has 28,738.

Paths below release 1.0.1's setup margin
----------------------------------------

The pipe's setup margin is +61.0 ps against +98.5 ps at 1.0.1. Its worst
path at SS runs from ``u_weigh.share_4[0][0]`` to ``u_weigh.total[10]``,
the group shares to the total, both behind their own clock gates
(``u_weigh.u_gate_share`` and ``u_weigh.u_gate_sum``). The tree builder
left the capture branch 45 ps earlier than the launch branch (187 against
232 ps at SS), which costs the path that much. The next paths run to the
pipe's table read-data outputs (+61.4 ps) and from the total to the
selector's partial products (+62.5 ps), the latter again between gated
groups. The engine's margin is +151.4 ps against +159.2 ps, on a path from
its reassembly state into the gated message buffer. The top's is +22.4 ps against +16.4 ps at 1.0.1 and
+3.6 ps at 1.1.

Weaknesses
----------

- The gated subtrees cost hold buffers: a pipe holds 6,956 (2,633 at 1.1),
  most of its 5,300 more cells, and the top's SLVT share rose to 16.6% of
  its own cells with the repairs on the header inputs (design 3.0%).
- The testbench never takes the AXI write address and data in different
  cycles, and a run gate of the MBIST controller without its reset term
  passes every run; both were seen by weakening the enables in a copy of
  the RTL. No mutant of the release draw fell there.
- The power activity is a four-state simulation, in which 3.9% of a pipe's
  pins stay unknown for the whole window and count as still.
- A spare flop's clock pin is tied, so a fix that uses one also needs a
  tap on a leaf of the tree.

Hand-off and CI
---------------

``make handoff`` in the same clone wrote 84 files (635 MB) to
``build/handoff``, among them each level's spare-cell map, with a manifest
at commit 1181c20 that names the three release runs. A CI run from a clean
clone of 6e93da5 with an empty HOME passed (4 passed, 0 failed, 629 s).
Its first run, at 5eb6d01, failed the flow step: the placed-timing check
counted the pipe's 40 spare flops, whose clock pins are tied, as unclocked
registers, and 6e93da5 leaves them out by name. That check is not part of
``make signoff``, so the release run did not meet it.

