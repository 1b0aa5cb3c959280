Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran
from a clean clone of 1ba586f in a folder beside the project, so that the
lock is compared. It built every level from synthesis to GDS, ran the whole
sign-off of flu_pipe, flu_engine and flu_top with the release bars and the
record check against runs/signoff.csv, and then every own check. It took
4,872 s. Excerpts of each report and of the own checks are in
runs/signoff_1ba586f/. Every timing, power and IR figure rests on the
macros' typical-only views, so all of them are estimates.

The rows of runs/signoff.csv were renewed before this run by whole runs
with ``--record`` of each level in the project's own checkout, on layouts
of the same flow built with 8 threads (pipe and engine SIGNOFF PASS; the
top failed only its power goal, which then stood at 254.7 mW and has since
moved to the own check ``make tree-targets``). The release run rebuilt the
same layouts: every level's final DEF is byte for byte the one of those
runs. Setup and hold slack, cell area, placed cells, power, clock and
wire figures moved on every level against release 1.2.

Results
-------

============================  ==============  ==============  ==============
Figure                        flu_pipe        flu_engine      flu_top
============================  ==============  ==============  ==============
verdict (release bars)        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                 29              29              30
die area                      24,604 um2      18,638 um2      157,567 um2
setup at SS                   +144.3 ps       +160.3 ps       +26.2 ps
hold (at FF)                  +7.9 ps         +7.7 ps         +7.4 ps
cell area (spares in)         4,040.2 um2     3,831.4 um2     1,978.5 um2
placed cells (spares in)      27,279          27,008          17,735
IR drop                       0.41 %          0.38 %          1.58 %
power                         56.5 mW         25.1 mW         255.4 mW
clock slew at TT              44.1 ps         40.2 ps         37.3 ps
mutants, all / control        93.3 / 90 %     90 / 90 %       100 / 95 %
(design's own bench)
coverage, lines / branches    100 / 97.5 %    100 / 98.6 %    99.5 / 97.6 %
============================  ==============  ==============  ==============

Every recorded figure came out equal to runs/signoff.csv (record: 21 of 21
at the top). The goals of the top's configuration passed: workload power at
most 275 mW, release 1.2's goal, and drain latency 2 cycles, with the
locked limits' goals (throughput 4.0, latency 11, MBIST 3,825 cycles, the
frozen outlines).

Own checks
----------

22 passed and 2 failed, counting the layout and the three sign-off runs:

==========================  =================================================
Check                       Result
==========================  =================================================
``make scan-shift``         every chain of each level shifted on the routed
                            netlists; the top's 22 chains with 28,738 flops,
                            traced in list order
``make mbist-netlist``      MBIST and its fault run on the routed netlists
``make four-state``         17 control outputs known after the resets, RTL
                            and routed netlist
``make slvt-share``         pipe 7.5%, engine 1.6%, top 17.8%, design 7.7%
``make ir-split``           pipe 0.41%, engine 0.38%, top 1.58%; per rail
                            2.00% (VDD) and 1.93% (VSS)
``make flat-timing``        SS setup +25.5 ps, hold +20.6 ps at SS and
                            +7.4 ps at FF; shift hold +7.7 ps at FF
``make capture-timing``     SS setup 3,881.2 ps and hold +41.8 ps, FF setup
                            4,395.1 ps and hold +18.2 ps
``make LEVEL-check``        floorplan and scan targets met at every level
``make flow-targets``       routed ECO 0 cells; global-route WNS +15.0 ps
                            against +26.2 ps
``make power``              standard cells 16.01 mW idle, 26.45 mW workload
``make idle-power-target``  **failed**: 16.01 mW, 29.2% of release 1.1's
                            (at most 50%), above release 1.2's 15.18 mW
``make bench-gaps-bad``     the three new benches pass on the RTL and fail
                            on each of the six weakened copies
``make tree-targets``       **failed**: hold buffers 2,059 / 414 / 4,773,
                            setup and branch spread met at every level; cell
                            area without spares 4,009.3 / 3,798.9 / 1,967.7
                            um2 and workload power 255.4 mW missed
bad inputs                  ``flow-targets-bad``, ``idle-power-target-bad``,
                            ``power-bad``, ``tree-targets-bad`` and
                            ``hold-classes-bad`` failed as they must
==========================  =================================================

The two failures are the release's missed targets, each in signoff/pending
with its attempts and cause (``cell_area``, ``power``). The hold record
runs/hold_1ba586f.rst gives the trials behind the flow of this release.

Mutants
-------

At the release bars, which count the design's own bench alone, the draw
leaves pipe 20, 26, 100 and 108, engine 1, 5, 9, 93 and 108, and top 100,
the same shares as at 1.2. The record runs, which count the extra benches
too, leave five: pipe 100, engine 1, 9 and 93, and top 100. The pipe's
write-queue bench catches pipe 20, which 1.2 had not traced.

Hand-off and CI
---------------

``make handoff`` in the same clone wrote 84 files (623 MB) to
``build/handoff``, with a manifest at commit 1ba586f that names the three
release runs. A CI run from a clean clone of 2d5c678, which adds only these
records, with an empty HOME passed (4 passed, 0 failed, 605 s); the new
extra benches ran in its coverage checks.

What was not run
----------------

- DRC ran on 328 of the top's 1,638 windows, as the sign-off samples them.
- The flat timing of shift times only the free registers: with the kit's
  library the timer carries no clock edge through a gate whose test enable
  is held at 1. The sign-off's own timing covers every register in shift.
- The own checks simulate without cell delays.
