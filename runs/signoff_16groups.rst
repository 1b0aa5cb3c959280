Sign-off runs at 16 weight groups
=================================

The first layouts at the specification's size, 16 weight groups and 32
macros, and whole sign-off runs of each level on them. The layouts were
built at 7c40b3b with the pipe's channel-mouth blockage removed after
global placement (ca07036), on 6 threads, and the runs read the build
folder, not a clean checkout. The engine's and the pipe's runs wrote their
rows of runs/signoff.csv (``--record``). Every timing, power and IR figure
rests on the macros' typical-only views and the specification's macro
powers, so all of them are estimates.

=============  ============  ==============  ============  ============  =================
Figure         flu_pipe      flu_pipe, 8     flu_engine    flu_top       flu_top, 8 groups
                             groups                                      (8930d67)
=============  ============  ==============  ============  ============  =================
die            114.912 x     103.464 x       87.048 x      626.832 x     584.064 x
               214.11 um     206.82 um       214.11 um     251.37 um     244.08 um
synthesized    22,705        21,199          24,655        4,864         4,850
setup at SS    +76.2 ps      +45.0 ps        +154.2 ps     +5.5 ps       +22.3 ps
hold           +8.8 ps       +8.2 ps         +8.6 ps       +8.5 ps       +9.0 ps
power          63.6 mW       -               31.2 mW       290.0 mW      257.6 mW
static IR      1.14% (VSS)   0.83%           0.40%         2.02% (VDD)   1.84%
verdict        FAIL: ir,     PASS            FAIL: goals   FAIL: ir,     PASS
               electrical                                  levels
=============  ============  ==============  ============  ============  =================

What failed, and the fixes
--------------------------

The pipe failed two checks::

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between: bist_en, bist_init
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 1.1376 % (at most 1), 7.96 mV at clkbuf_leaf_19_clk (37.638, 203.58)

The port buffers of ``bist_en`` and ``bist_init`` were inserted after the
tree and taken off again by the later repairs, so a partition's port
buffers are now kept (dont_touch). The drop is at the north end of the
west channel, between reach banks 0 and 1, where the bank mux, the queue's
write data and their clock leaves now sit, with the core's M5 straps every
5.4 um. The pipe's core M5 straps now run every 2.7 um, as over the macros.
A build of 3b7c1ee's pipe then passed with ``signoff --only
electrical,ir,slack,routing``: IR 0.41% (VDD) and 0.38% (VSS), setup +79.6
ps, hold +7.8 ps, and no electrical fault. A whole run of it is still to be
made.

The engine passed every check of the design and failed only ``goals``: its
die-area goal was written as the outline's 18,637.8 um2, while the
sign-off's figure is rounded to 18,638. With the goal in whole um2
(65bb5f7), ``--only placement,goals`` on the same layout passes.


The top
-------

The top's whole run passed 27 checks (setup +5.5 ps, hold +8.5 ps, DRC,
LVS, mutants and coverage among them) and failed two::

    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.0184 % (at most 2), 14.1 mV at u_pipe2 (433.728, 119.427)
    FAIL  levels       0 of 2 items passed
        fail flu_pipe: build/signoff/flu_pipe/report.json says FAIL

The 16-group pipes draw more (63.6 mW each in the workload run),
and the drop that the analysis draws at each partition's centre rose from
1.84% to 2.02%. With the M8 and M9 straps every 10 um in place of 12.5 um
(1a5c852), a build of that commit's top, with 3b7c1ee's partitions, passed
``--only ir,slack`` (0.41% VDD, 0.31% VSS) and failed ``electrical`` on one
pin: the slew at the buffer on the top's own chain end (``scan_out[20]``)
was 346 ps against 320 ps. Its synthesized cells are 4,864 and the
workload power is 290.0 mW.

The project's own checks
------------------------

Run on the same layouts and the sign-off runs' views, in this order:

==================  ======  ==========================================================
Check               Result  Figures
==================  ======  ==========================================================
scan-shift          pass    30 chains, 38,941 flops shifted, 4,215 cycles
mbist-netlist       pass    MBIST and fault-injection runs on the routed netlists,
                            3,824 cycles
four-state          pass    17 control outputs known after the resets, RTL and netlist
slvt-share          pass    pipe 1.3%, engine 0.6%, top 5.0%, design 1.5%
ir-split            fail    VDD 2.74%, VSS 3.06% (pipe 1.14% + top 2.02%) over 3.0%
flat-timing         fail    SS setup -13.2 ps (``hdr0_data[43]`` to its station), hold
                            +8.5 ps at FF, ``u_pipe2`` 34.6 ps after the top at SS
capture-timing      -       not run: stopped at the landing (see below)
floorplan checks    -       not run on these layouts; the pipe's passed in the CI run
==================  ======  ==========================================================

Flat timing reads the top's input ports against the ideal clock and its
worst setup path is a header input into its station, 13.2 ps short; the
sign-off's slack check of the top, which counts port budgets from the mean
clock arrival, passes. The clock spread is the open item of 8930d67 again:
the trunk's delay buffers are set on placement estimates. Flat timing's
clock table at SS (mean register arrival, ps from the top's 353.1 ps)::

    u_pipe0 -7.2   u_pipe1 +28.9   u_engine -1.5   u_pipe2 +34.6   u_pipe3 +20.4

The capture analysis was stopped, because by then the committed flow had
changed (3b7c1ee, 1a5c852) and make began to rebuild the pipe under it; it
runs again with the next make signoff. A CI run from a clean clone of
a6caf59 with an empty HOME passed (4 passed, 0 failed, 604 s).

Not run at 16 groups: a make signoff from a clean checkout, whole runs on
the layouts of 3b7c1ee and 1a5c852, the capture analysis and the floorplan
checks of the engine and the top.
