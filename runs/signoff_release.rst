Release sign-off at 16 weight groups
====================================

The layouts of this record were built by ``make signoff`` from a clean
clone of 8cf9da4 (a folder beside the project, so that the lock is
compared), on 6 threads, from synthesis to GDS in about three minutes.
The RTL is that of the freeze at c6062d1. Every timing, power and IR
figure rests on the macros' typical-only views and the specification's
macro powers, so all of them are estimates.

How the runs were made, in order:

1. ``make signoff SIGNOFF_FLAGS="--record --release"`` built every level
   and then stopped at each level's run: the sign-off command records
   figures only in a run of its own, never in a release run.
2. ``signoff run --record --only size,placement,routing,power,slack,
   exceptions,constrained`` on each level of that build renewed
   runs/signoff.csv. A top's power counts each partition with its own
   whole run's power, so the top's figure (4.5 mW without them) was
   written again with ``--only power,levels`` after whole release runs of
   the pipe and the engine had passed on the same build (289.8 mW).
3. The record and the generated bump feed points were committed (7900eed),
   the clone was brought to that commit (no input of the layouts changed,
   and make rebuilt nothing), and ``make signoff SIGNOFF_FLAGS=--release``
   ran every level's whole sign-off with the release bars and every own
   check. That run is the one recorded here.

Results
-------

===========================  ==============  ==============  ==============
Figure                       flu_pipe        flu_engine      flu_top
===========================  ==============  ==============  ==============
verdict (release bars)       SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                29              29              30
die                          114.912 x       87.048 x        626.832 x
                             214.11 um       214.11 um       251.37 um
synthesized cells            22,705          24,655          4,864
placed and routed cells      26,525          26,146          15,873
(no fill or taps)
cell area                    3,993 um2       3,775 um2       1,796 um2
setup at SS                  +98.5 ps        +159.2 ps       +16.4 ps
hold (worst corner, FF)      +8.4 ps         +8.7 ps         +8.4 ps
hold after the repair that   +9.8 ps (FF)    +9.7 ps (FF)    +9.2 ps (FF)
follows the tree (flow)
static IR, VDD / VSS         0.41 / 0.38%    0.40 / 0.38%    1.78 / 1.75%
workload power               63.5 mW         31.2 mW         289.8 mW
global route excess          15 tracks       0               21 tracks
mutants, all / control       90 / 85%        93 / 90%        97 / 85%
DRC windows run              53 of 264       40 of 198       328 of 1,638
===========================  ==============  ==============  ==============

The top's whole run took 3,397 s in DRC alone; the make signoff run took
6,645 s from start to the last own check. Hold after the repair is the
flow's own figure on placement estimates (stage ``8_repair``); the
sign-off's is on the extracted wires of the final layout.

The project's own checks, all passing (excerpts in
runs/signoff_release/own_checks.txt and flat_timing.txt):

==================  ==========================================================
Check               Figures
==================  ==========================================================
scan-shift          30 chains, 38,941 flops shifted and traced in list order,
                    4,215 cycles, routed netlists
mbist-netlist       MBIST and fault-injection runs on the routed netlists,
                    3,824 cycles
four-state          17 control outputs (40 bits) known after the resets, RTL
                    and routed netlist
slvt-share          pipe 2.3%, engine 0.6%, top 1.4%, design 1.9% (28% allowed)
ir-split            VDD 0.41% + 1.78% = 2.19%, VSS 0.38% + 1.75% = 2.13%
flat-timing         SS setup +10.9 ps (``hdr2_data[2]`` to its station),
                    hold +18.4 ps at SS and +8.4 ps at FF, func, mbist and
                    shift; mean register arrival at SS: top 367.0 ps,
                    pipes +1.7 to +4.8 ps, engine +9.2 ps; at FF: top
                    220.7 ps, pipes +6.5 to +18.0 ps, engine +14.7 ps
capture-timing      SS setup 4,059.9 ps, hold +41.2 ps; FF setup 4,473.9 ps,
                    hold +16.7 ps
floorplan checks    pass on each level (``flu_pipe-check``,
                    ``flu_engine-check``, ``flu_top-check``)
==================  ==========================================================

``make handoff`` on the same build wrote 81 files (606 MB) in 3 minutes,
with a manifest naming commit 7900eed and the three PASS runs
(runs/signoff_release/handoff_manifest_head.txt). A CI run from a clean
clone of 7900eed with an empty HOME passed: 4 passed, 0 failed, 573 s.

What changed since the first runs at 16 groups
----------------------------------------------

================================  ==================  ==================  ==================
Figure                            8 groups            16 groups, first    release
                                  (8930d67)           runs (7c40b3b)      (8cf9da4 build)
================================  ==================  ==================  ==================
pipe setup / hold at SS, FF       +45.0 / +8.2 ps     +76.2 / +8.8 ps     +98.5 / +8.4 ps
engine setup / hold               +163.6 / +8.6 ps    +154.2 / +8.6 ps    +159.2 / +8.7 ps
top setup / hold                  +22.3 / +9.0 ps     +5.5 / +8.5 ps      +16.4 / +8.4 ps
flat setup at SS / hold at FF     +6.2 / +8.2 ps      -13.2 / +8.5 ps     +10.9 / +8.4 ps
partitions' clocks from the       up to +44.5 ps      -7.2 to +34.6 ps    +1.7 to +9.2 ps
top's at SS
IR drop pipe / engine / top       0.83 / 0.41 /       1.14 / 0.40 /       0.41 / 0.40 / 1.78% (VDD)
                                  1.84%               2.02%
workload power                    257.6 mW            290.0 mW            289.8 mW
global route over the adjusted    pipe 142, top 0     pipe 21, top 174    pipe 15, top 21
capacity (tracks)
verdicts                          PASS on every       pipe, top FAIL;     PASS on every level (release bars)
                                  level               engine FAIL (goal)
================================  ==================  ==================  ==================

The fixes, each at its cause:

- Top clock balance on the routed database (612b013, stage
  ``10_balance``). The trunk's delay buffers are set on placement
  estimates; on the extracted wires of this build its branches lay 83.8 ps
  apart at SS (316.7 to 400.5 ps). The stage took 4 delay buffers off and
  added 6, and the branches other than the AXI domain, which the stage
  leaves where the trunk set it, now lie between 354.3 and 381.5 ps::

      branch            sinks  before  after (late arrival at SS, ps)
      north tap 1         590   342.1  360.8
      north tap 2         298   354.9  372.5
      north tap 0          38   339.8  358.5
      north tap 3          28   316.7  354.3
      south tap 0         138   365.2  365.2
      south tap 1         126   396.9  378.7
      south tap 3         253   368.6  368.6
      south tap 2          11   400.5  381.5
      u_engine              -   346.1  371.0   (pin plus insertion)
      u_pipe0 .. u_pipe3    -   369.6 to 389.6  369.6 to 371.0
      AXI domain (aclk)   110   394.4  394.4   (not moved)

- Flat setup: the header inputs lost their margin flat because flat
  timing reads their budgets against the mean arrival of every register,
  the pipes' 22,244 included, which lay up to 35 ps after the top's; with
  the balance that gap is gone, and the ECO now takes hold buffers off any
  path under 10 ps of setup slack (c724af7), 303 at this build.
- Top electrical: the top's own chain ends get repeaters every 80 um like
  the partitions' (612b013). A build of be56066 then failed electrical at
  TT and FF on seven pins on the top's long wires from partition output
  ports (351 ps against 320 ps at TT, 314 ps at SS, which the flow loads);
  the ECO now repairs slew and load on the extracted wires with 20% in hand
  (62329c9: 1,348 buffers and 884 resizes at the top, none in the
  partitions, detailed routing with 0 violations after).
- Pipe IR and port buffers: M5 straps every 2.7 um and port buffers kept
  (3b7c1ee); the pipe's drop is now 0.41% (VDD) and 0.38% (VSS), at the
  pointer file.
- Pipe global route: the centre reach pair stands 2.16 um west of the
  middle (be56066), for the east channel's mouth where all the excess lay:
  15 tracks on 15 edges, from 32.

Still open
----------

- Global route ends over its adjusted capacity on the pipe (15 tracks on
  15 edges, all in the east channel's mouth at bank 2's pin edge) and the
  top (21 tracks on 21 edges in its north strip); every edge has free
  tracks and detailed routing is clean. Three attempts on the pipe are
  listed in signoff/pending. A fourth idea, giving the router 50 rounds
  in place of its early end, changed nothing: it stops once every edge
  has free tracks.
- At the top, global route still shows -41.4 ps of setup at SS on the
  header inputs (TNS -709.9 ps), from the hold buffers that the repair
  after the tree puts on them for FF; the ECO on the extracted wires takes
  them off (+11.9 ps after it). Detailed routing thus starts from a top
  that global route reads as failing.
- Surviving mutants (the mutants check passes on every level; each
  survivor still wants a test): flu_pipe 7 (all) at rtl/pipe/flu_pipe_pointer.sv:111; flu_pipe 24 (all) at rtl/pipe/flu_pipe.sv:574; flu_pipe 28 (all) at rtl/pipe/flu_pipe_queue.sv:274; flu_pipe 93 (control) at rtl/pipe/flu_pipe_table.sv:162; flu_pipe 98 (control) at rtl/pipe/flu_pipe.sv:163; flu_pipe 105 (control) at rtl/pipe/flu_pipe.sv:572; flu_engine 1 (all) at rtl/engine/flu_engine_sequencer.sv:141; flu_engine 5 (all) at rtl/engine/flu_engine.sv:248; flu_engine 93 (control) at rtl/engine/flu_engine_sequencer.sv:153; flu_engine 107 (control) at rtl/engine/flu_engine_table.sv:112; flu_top 15 (all) at rtl/engine/flu_engine_credits.sv:37; flu_top 97 (control) at rtl/pipe/flu_pipe_table.sv:103; flu_top 100 (control) at rtl/pipe/flu_pipe_table.sv:145; flu_top 109 (control) at rtl/pipe/flu_pipe_table.sv:103. Each survivor's mutation is quoted in that level's excerpt in runs/signoff_release/.
