Link-drain ECO on the routed top (4d2a21b to b4fe7a2)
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
ECO global route           -70.8       -1,542.6    +2.5        -4.9
ECO routed                 -12.1       -28.4       +8.5        -3.8
ECO repaired               +3.7        0           +21.3       +7.5
ECO final, after fill      -0.3        -0.3        +21.2       +7.5
sign-off (this ECO)        +7.3        0           +25.1       +8.3
=========================  ==========  ==========  ==========  ==========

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
views, had +57.0 ps at 1.0.1 and have +15.4 ps now (``link_up[57]`` to
``u_pipe3``). Their hold is +107 ps.

Sign-off
--------

``signoff run signoff/flu_top_eco.toml --only design,rtl,equiv,structure,frozen,placement,routing,antenna,slack,clocks,electrical``:

::

    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       21 of 21 items passed
    setup_slack_ns=0.007314 hold_slack_ns=0.008305

The frozen check's figures are 1,215 cells added, 250 removed, none
resized or moved, and 2,974 nets rerouted. The first run of the frozen
check failed on the buffer that had moved by a site, which the locking
above mended.

Not run here: the bench (the drain latency bench is not in this branch),
gatesim, crossings, power, IR drop, DRC, LVS, flat timing, the scan shift
and four-state simulations.
