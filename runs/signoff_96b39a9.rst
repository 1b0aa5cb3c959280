Release 1.3.1 (96b39a9)
=======================

Release 1.3.1 is release 1.3 with one change in the pipe: a queued row
whose 32-cycle wait has run out goes before a software reach read of its
bank (e20bab6, runs/starve_e20bab6.rst). Every level was laid out again
from the changed RTL; no ECO and no other change to the RTL, constraints or
flow came with it.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran from
a clean clone of 96b39a9 in a folder beside the project, so that the lock
is compared. It built every level from synthesis to GDS, ran the whole
sign-off of flu_pipe, flu_engine and flu_top with the release bars and the
record check against runs/signoff.csv, and then every own check. It took
6,499 s. Excerpts are in runs/signoff_96b39a9/: the three sign-off logs as
printed, the run's list of results, and the lines of each own check that
give its verdict and figures (the capture lines are the worst setup and
hold slacks of the two capture reports). Every timing, power and IR figure
rests on the macros' typical-only views, so all of them are estimates.

The rows of runs/signoff.csv were renewed before this run (96b39a9) by
whole ``--record`` runs in the project's own checkout, on layouts built
with 8 threads from the same sources: pipe and engine first, then the top,
whose first run had come before the engine's own run and had counted the
engine by its Liberty power alone (229.6 mW, and the levels check failed on
the engine's unjudged GDS). The release run rebuilt the same layouts: every
level's final DEF is byte for byte the one of those runs. The engine's
figures came out equal to release 1.3's.

Results
-------

==============================  ==============  ==============  ==============
Level                           flu_pipe        flu_engine      flu_top
==============================  ==============  ==============  ==============
verdict (release bars)          SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                   29              29              30
record check                    19 of 19        19 of 19        21 of 21
setup at SS                     +130.2 ps       +160.3 ps       +27.9 ps
hold (at FF)                    +5.8 ps         +7.7 ps         +7.9 ps
cell area (spares in)           4,087.0 um2     3,831.4 um2     1,924.1 um2
synthesized cells               22,533          24,748          5,486
power                           56.39 mW        25.10 mW        254.66 mW
mutants, all / control          93.3 / 90 %     90 / 90 %       100 / 90 %
(design's own bench)
coverage, lines / branches      100 / 97.5 %    100 / 98.6 %    99.5 / 97.6 %
==============================  ==============  ==============  ==============

The bench figures are those of 1.3: 4.0 lookups a cycle, latency 11,
message application 619 cycles, 8,207 cycles with every lookup on one
bank, March 3,825 cycles, drain latency 2. The top's goals passed (workload
power at most 275 mW, drain latency 2 cycles, and the locked limits'
goals). The top's mutants draw now has control mutant 96, the pipe's
refusal of a reach row write, which the top never sends; it is listed in
signoff/pending.

Own checks
----------

21 passed and 3 failed, counting the layout and the three sign-off runs.

==========================  ==================================================
Check                       Result
==========================  ==================================================
``make scan-shift``         every chain of every level, 39,071 flops
``make mbist-netlist``      MBIST and its fault run on the routed netlists,
                            3,824 cycles
``make four-state``         17 control outputs known after the resets
``make slvt-share``         pipe 7.9%, engine 1.6%, top 14.8%, design 7.6%
``make ir-split``           pipe 0.41%, engine 0.38%, top 1.58%; rails
                            1.99% (VDD) and 1.93% (VSS)
``make flat-timing``        SS setup +26.6 ps, hold +17.0 ps at SS and
                            +5.8 ps at FF; partitions 6.4 to 0.9 ps before
                            the top at SS
``make capture-timing``     SS setup 3,894.3 ps and hold +39.3 ps, FF setup
                            4,396.2 ps and hold +14.2 ps
``make flow-targets``       **fail**: routed ECO 0 cells, but the top's
                            global-route WNS at SS -1.7 ps against +27.9 ps
                            at sign-off (29.6 ps apart, at most 15)
``make power``              standard cells 15.57 mW idle, 25.77 mW in the
                            workload
``make idle-power-target``  **fail**: 15.57 mW against release 1.2's
                            15.18 mW
``make tree-targets``       **fail**: pipe hold buffers 2,855 (at most
                            2,633), cell area without spares pipe 4,056.1
                            and engine 3,798.9 um2, top branch spread
                            51.5 ps on clk and 38.1 ps on aclk; top area
                            1,913.3 um2 and workload power 254.7 mW met
``make bench-gaps-bad``     7 of 7 bad inputs failed, 7 of 7 runs passed on
                            the RTL (the starvation bench included)
==========================  ==================================================

The floorplan checks of the three levels and every bad-input run
(flow-targets-bad, idle-power-target-bad, power-bad, tree-targets-bad,
hold-classes-bad) passed. ``make handoff`` in the release clone then wrote
the 1.3.1 views from this run: 84 files, with a manifest at 96b39a9.

Against release 1.3
-------------------

The pipe's netlist changed, so its placement, trees and repair came out
different, and the top followed through the pipe's views.

- The pipe's hold buffers rose from 2,059 to 2,855. By ``make hold-classes``
  on these layouts, the buffers into the macros' inputs rose from 317 to
  1,109 at SS: 695 on the paths from the write queue's head registers into
  the reach banks, 303 from the table's row buffer into the weight and
  pointer macros. Their mean hold skew at SS is 41 ps against -0.1 ps at
  1.3. The pipe's area without spares rose from 4,009.3 to 4,056.1 um2 and
  its setup fell from +144.3 to +130.2 ps, above its target of +98.5 ps.
- The top's gated groups came 96 to 103 ps after the free registers of
  their branches before the gates were moved up (flow log of the top's
  global route), and the highest net a gate may use left the MBIST group
  51.5 ps late on clk, and the AXI read group 38.1 ps late on aclk. In
  return the top has 3,953 hold buffers against 4,773 and 1,913.3 um2
  against 1,967.7, which meets its area target.
- Workload power fell from 255.35 to 254.66 mW, which meets release 1.2's
  254.7 mW, and idle power from 16.01 to 15.57 mW, still over 15.18 mW.
- A full global route of the final placement ends 69 tracks over the
  adjusted capacity in the pipe, 1 in the engine and 47 at the top (1.3:
  52, 1 and 955); the flow's last incremental routes report 36, 1 and 821.

What was not run
----------------

- No change was tried against the new misses; the change of 1.3.1 admits
  none to the flow. The worst path of the top's global-route report was
  not looked into.
- DRC ran on 328 of the top's 1,638 windows, as the sign-off samples them.
- The flat timing of shift times only the free registers, as in earlier
  releases; the sign-off's own timing covers every register in shift.
