Link-drain ECO on the routed top (4d2a21b to 4d1bc2c)
=====================================================

Release 1.1 adds the drain mask to the routed, signed-off top of release
1.0.1 as a functional ECO (``make eco``). The partitions keep their 1.0.1
layouts and views. The figures below are the flow's own at SS and FF with
the flow's extraction, unless a line says sign-off, and rest on the
partitions' typical-only SRAM views, so they are estimates.

Patch
-----

Synthesis of the patched copy gives 5,462 cells against 4,864 at 1.0.1
(598 more, 130 of them flops). ``flow/eco_patch.py`` compares the two
netlists endpoint by endpoint on random patterns, and proves the endpoints
that look unchanged with a SAT run in Yosys. The proof found two changed
endpoints that 131,072 patterns had missed (a bit of ``req_target`` and a
bit of ``s_axi_bresp``, which differ only on writes to the new addresses).

=====================================================  =========
Changed endpoints                                      Count
=====================================================  =========
``link_up`` of the four pipes                          512
new drain flops and hold count                         130
``resp_data``, ``s_axi_rdata`` and their responses     70
``state``, ``req``, ``req_write``, ``req_target``,     7
``b_valid``, ``r_valid``
=====================================================  =========

The cones of these endpoints bring 908 cells and nets into the routed
database, after 266 values that the layout already carries are reused (518
such nets, each proved equal). On 161 buffer trees whose pipe pins all take
one new value, the mask goes in at the tree's root, so the trees' buffers
keep serving the pipes and only the AXI read loads move back to the
engine's pin. 250 gates of the replaced cones are left without loads and
swept.

Where the cells went
--------------------

===================================  ==========================================================
Cells                                Place, and why
===================================  ==========================================================
128 masks                            one row above the engine, each on its ``link_up`` pin's
                                     column (x 280 to 335 um), so that the mask adds no wire
                                     ahead of the tree that reaches the pipes
128 drain flops, their data muxes,   just above the band of 10 um next to the partitions,
output inverters and word select     on their masks' columns (y 236 to 241 um)
rest of the patch and its repair     middle of what each cell connects to, kept out of that
                                     band, near the core access and AXI register logic
===================================  ==========================================================

The band next to the partitions is where the buses turn into the partitions'
pins, and global routing was already at its limit there before the ECO. Two
placements were rejected on the way:

=====================================  ========================================  ==================
Placement                              Global route (incremental, and the        Detailed route
                                       whole design routed again)
=====================================  ========================================  ==================
every new cell at the middle of its    570 tracks on 499 edges, 290 tracks       not run
connections                            all at the engine's north-west corner
drain flops and the rest kept out of   316 tracks, 184 tracks on 182 edges,      191 violations
the band                               in a column at x 292 to 298 um            after 5.7 min
as above, and each drain flop's mux,   199 tracks on 193 edges, 65 tracks on     0 violations,
inverter and word select beside it     64 edges                                  53 s
=====================================  ========================================  ==================

In the second placement the 128 flop outputs still crossed the engine's
west end to muxes drawn west towards the core access logic. With the muxes
beside their flops, only the 32 selected words and the write data cross
it. The 1.0.1 top ended its own global route 21 tracks over the adjusted
capacity, so the ECO leaves more excess there, all on edges with free
tracks, and the detailed router closes it.

Clock and scan
--------------

Each new flop takes the nearest leaf of the trunk's north taps, with each
flop already added counting as 2 um more wire. 19 leaves take 1 to 13 flops
each. A first try that capped the leaves at 6 new flops sent some flops to
a leaf 150 um west, and their scan links missed hold by 122 ps. The flops
are scan flops, and each half joins one of the top's two chains, which now
hold 861 flops each (``build/flu_top_eco/scan/chains.txt``).

Timing and repair
-----------------

The new logic came from synthesis without buffers (one inverter drove 62
loads). It is repaired at placement for slew, load and setup, with every
frozen cell and untouched net under dont_touch and locked, and after
routing for setup and hold on the extracted wires.

=========================  ==========  ==========  ==========  ==========
Stage                      WNS SS      TNS SS      Hold SS     Hold FF
=========================  ==========  ==========  ==========  ==========
1.0.1 final                +7.4        0           +29.1       +8.6
ECO placed, before repair  -296.3      -7,096.8    +2.3        -16.4
ECO global route           -87.7       -1,623.3    +2.5        -6.4
ECO routed                 -14.2       -35.2       +8.1        -5.8
ECO repaired               +0.8        0           +24.4       +8.6
ECO final, after fill      -2.3        -2.3        +24.5       +8.6
sign-off                   +3.6        0           +23.9       +8.4
=========================  ==========  ==========  ==========  ==========

These are the figures of the last build (4d1bc2c). The repair on extracted
wires added 196 setup buffers and 25 hold buffers and resized 29 of the
ECO's cells.

The global-route figures rest on estimates that put the frozen top at
-41.4 ps in 1.0.1, which signed off at +7.4. After routing, the worst path
was a table read from ``u_pipe3`` to ``rdata_q[6]`` that had lost 22 ps
with no ECO cell on it: the router had moved its wires aside. The repair on
extracted wires may therefore buffer any net, while only the ECO's own
cells may change. Hold repair is held to the nets of the ECO's cells,
since with every net open it padded 300 frozen scan paths that met hold by
a few ps. One frozen buffer moved by a site while hold buffers were
legalised, so the frozen cells stay locked through both repairs.

The engine to pipe ``link_up`` paths, top alone with the partitions'
views, had +57.0 ps at 1.0.1 and have +11.9 ps now (``link_up[57]`` to
``u_pipe3``). Their hold is +109 ps.

Sign-off
--------

``signoff run signoff/flu_top_eco.toml --only design,rtl,equiv,structure,frozen,placement,routing,antenna,slack,clocks,electrical``
on the layout of b4fe7a2 passed every group (antenna N/A, the kit has no
antenna rules), with setup +7.3 ps and hold +8.3 ps. The first run of the
frozen check had failed on the buffer that moved by a site, which the
locking mended.

A whole run on that layout then failed parasitics (314 of 18,083 nets
without parasitics, the new flops' clock, scan and output nets among them)
and could not run power or IR drop:

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 314 of 18083 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_0_clock_tap_north_2_net4665, ...
    ERROR power        0 of 1 items passed
            error run: the parasitics do not fit the layout (net u_link_drain.drain\[54\]$_SDFFE_PP0P_ not found)

The new registers had been made with plain brackets in their names, while
the database keeps the brackets of the layout's own registers escaped, so
the extracted parasitics named pins that the timer could not find. With the
names escaped (4d1bc2c) the whole run on the final layout gives setup
+3.6 ps at SS and hold +8.4 ps at FF, and these groups, as far as it had
come when this record was written:

::

    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        54 of 54 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          33 of 33 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed

That run was stopped before DRC, mutants, goals, levels, faults and record
had finished, and it left no report. Its bench was the 1.0.1 bench on the
patched RTL, without a drain test.

With the drain testbench and the bench of release 1.0.1 (853aaee)
----------------------------------------------------------------------

``make eco`` was run again in a checkout with the testbench patch and the
release 1.0.1 bench merged, on copies of the 1.0.1 databases. It gave the
same layout (the final DEF is identical), and ``signoff run
signoff/flu_top_eco.toml --only`` with every group except lock, size, drc,
lvs, levels, faults and record passed all 25 groups it ran::

    PASS  frozen       7 of 7 items passed    (0 changes to ports, pins, pin order,
                                               outline, placement or clock tree)
    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 99.5 %, branches 98.4 %
    PASS  mutants      all 30 of 30, control 19 of 20 (2 others proved equivalent)
    PASS  slack        54 of 54 items passed
    PASS  ir           VDD 1.78 %, VSS 1.75 %
    PASS  goals        9 of 9 items passed
    figures: bench_drain_latency_cycles=2 cells_added=1207 cells_removed=250
             cells_moved=0 nets_rerouted=2905 power_mw=290.1
             setup_slack_ns=0.003563 hold_slack_ns=0.008374

=============================  ===============  ===============================
Figure                         Goal             Measured (partial run, 853aaee)
=============================  ===============  ===============================
cells added                    at most 1,362    1,207
cells moved                    0                0
nets rerouted                  at most 3,400    2,905
drain latency                  2 cycles         2 cycles
setup at SS                    0 or more        +3.6 ps
hold at FF                     0 or more        +8.4 ps
=============================  ===============  ===============================

The goals on the change's size come from the patch (908 new cells and
nets before repair), but they were written after the first routed figures
of 4d2a21b were known, not before that run. The drain latency goal follows
from the specification.

The project's own checks on the ECO top, each with its make target:

=========================  ====================================================
Check                      Result
=========================  ====================================================
``eco-check``              pass: utilization 99.5% with blocks, 754 pins,
                           chains 861 and 861
``eco-slvt-share``         pass: top 3.3%, design 2.1%
``eco-capture-timing``     pass at SS and FF
``eco-scan-shift``         pass: 22 chains, 28,738 flops shifted and traced
                           in list order on the routed netlists
``eco-four-state``         pass: 17 control outputs known after the resets,
                           RTL and routed netlist
``eco-mbist-netlist``      pass: MBIST and fault injection on the routed
                           netlists, 3,824 cycles
flat timing                pass with the partial run's views (``make
                           flat-timing`` on them): SS setup +9.8 ps
                           (``hdr2_data[2]``), engine to pipe +34.4 ps, every
                           partition within 7.8 ps of the top's clock at SS
                           and 16.3 ps at FF
IR split                   not judged: the check needs a whole run of the
                           top and refuses the partial one
=========================  ====================================================

The first attempt at these checks ran the capture analysis through a
sub-make with the ECO's folder as ``LEVEL_DIR`` on its command line. Make
passed that variable to the partitions' view rules, which then built the
engine into the ECO's folder and overwrote its netlist and chain list, so
the scan shift, four-state and MBIST runs found an engine netlist where
the top's should be. The ECO's capture analysis and views now call the
top's scripts directly, and the ECO was built again from its inputs.

Whole sign-off run and release run
----------------------------------

A whole run with ``--record`` on the layout of dbdcdb7 (the same ECO
layout) passed every check it judged and wrote the ECO top's 19 figures
to runs/signoff.csv (runs/eco_record_dbdcdb7/flu_top_eco.txt). The IR
split on that run passed with VDD 2.19% and VSS 2.13% on the worst rail.
The release run of b0fd319 then built 1.0.1 and the ECO from a clean clone
and gave SIGNOFF PASS on all four configurations with the record check,
and every own check on the ECO top passed (runs/signoff_b0fd319.rst).

Before and after, at sign-off and in flat timing with the partitions,
both from the release run of b0fd319:

==========================================  ==============  ==============
Figure                                      1.0.1 top       ECO top
==========================================  ==============  ==============
setup at SS, sign-off                       +16.4 ps        +3.6 ps
hold at FF, sign-off                        +8.4 ps         +8.4 ps
setup at SS, flat                           +10.9 ps        +9.8 ps
hold at SS, flat                            +18.4 ps        +18.4 ps
hold at FF, flat                            +8.4 ps         +8.4 ps
capture setup and hold at SS                4,059.9 and     3,932.4 and
                                            +41.2 ps        +39.2 ps
capture hold at FF                          +16.7 ps        +15.4 ps
partitions' clock against the top's         within 18.0 ps  within 16.3 ps
timed endpoints                             15,811          16,591
cell area of the top                        1,795.8 um2     1,925.2 um2
wire length of the top                      320,455 um      347,694 um
workload power                              289.8 mW        290.1 mW
==========================================  ==============  ==============

The sign-off's worst setup path of the ECO top is a table read from
``u_pipe3`` to ``u_core_access.rdata_q[2]``, which no ECO cell drives; the
router moved its wires aside. The engine to pipe paths have +34.4 ps at SS
in flat timing, with the table broadcast bus as the worst of them.

Pictures
--------

The routed top before (runs/flu_top_routed.png) and after
(runs/flu_top_eco_routed.png), and the north strip over the engine from
x 150 to 470 um with cells alone, before (runs/eco_north_before.png) and
after (runs/eco_north_after.png) with the 1,207 added cells marked in red
(``make eco-pictures``). All of them stand in the north strip (y 225.7 to
249.2 um): 912 above the engine at x 280 to 360 um, 275 above the east end
of ``u_pipe1`` and its channel at x 220 to 280 um, and 20 elsewhere.

What failed on the way, after the partial run
---------------------------------------------

A first release run from a clean clone of 544f5b4 judged the ECO top
alone. ``SIGNOFF_CONFIGS`` in mk/signoff.mk was expanded when the file was
read, and the levels are defined by a file that make includes after it,
so the list held only ``flu_top_eco``. The run was stopped in the ECO
top's DRC, and b0fd319 expands the list when the recipe runs. The earlier
CI dry runs had not shown it, since CI does not call ``make signoff``.

Since the release run
---------------------

The drain latency run now takes 57 of its 77 write responses late, with
``s_axi_bready`` held low for 1, 3 or 7 cycles after ``s_axi_bvalid``
rises, and checks each header against the edge at which the response
rose, and the response itself until the handshake (design review D-2). A
copy of the AXI side that drops the request at a late handshake fails
the run with 2,080 headers on the old mask (tests/cases/drain_bad), while
every other run passes on it. A copy that drops it at every handshake was
already caught before, since the bench's master raises ``s_axi_bready``
ahead of ``s_axi_bvalid``. With it the ECO configuration's design, bench,
coverage and mutants checks pass (12 runs, drain latency 2, mutants 100%
and 95%).

A whole sign-off of the ECO top with that bench (83697b4 and the docs after
it, 689e2a0) then failed ``gatesim`` alone (30 passed): the latency run
failed on the synthesized netlist from cycle 32,555, on every seed, while
it passed on the RTL and on the routed netlist, and both netlists are
equivalent to the RTL. The access before the first late write is an
ordinary write, whose task drops ``s_axi_bready`` with a non-blocking
assignment at the aclk edge where it sees the response. On the RTL the
slave's register samples ``s_axi_bready`` before the drop and the
handshake completes; on the synthesized netlist it samples after it, and
the response stays up. The late write's task started with
``s_axi_bready`` low, found that stale response at once and took its edge
for A, 6 cycles early, so its model changed the mask at the wrong edge.
e89294a drives and samples the late writes between aclk edges, first
takes any response that an earlier access left standing, fails on a
response before the write is taken, and takes A from this write's own
response. With it the design, bench and gate-level checks pass (24 of 24
gate-level runs), and the copy that loads the mask at a late handshake
still fails the latency run with 2,080 headers on the old mask.
A whole sign-off run of the ECO top with the release bars at e89294a, on
the layout of the release run, gave SIGNOFF PASS (31 passed, 2,027 s, the
record check equal to runs/signoff.csv, mutants 100% and 95%), with
excerpts in runs/signoff_e89294a/flu_top_eco.txt.

The ordinary AXI write task keeps its drop of ``s_axi_bready`` at the
aclk edge, so on the synthesized netlist a write's response can stand
until the next access takes it. The other runs pass with that, since
each next write takes it, but it is a weakness of the bench, not
changed since its callers rely on the task ending at an aclk edge.

Weaknesses of the drain runs that remain: no header in the latency run
waits 2 cycles in the pipe, so the rule is exercised for k of 0 and 1
only; one bit of one LINK_DRAIN word toggles in that run; a late
``s_axi_rready``, and a late ``s_axi_bready`` during a reset or an MBIST
run, are not simulated; the bench takes the response edge between
``aclk`` edges and so relies on ``aclk`` being ``clk``/2 in phase.
