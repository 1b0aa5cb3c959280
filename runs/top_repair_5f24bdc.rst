Top repair and global route of release 1.2 (5f24bdc)
====================================================

At release 1.0.1 the top's repair before routing disagreed with the
sign-off: the flow's global-route WNS at SS was -41.4 ps against +7.4 ps
signed off, and the routed ECO stage took buffers off 303 hold paths and
added 1,348 buffers and 884 resizes. Release 1.2 set two targets before its
first layout (``mk/targets.mk``): the routed ECO adds or resizes at most 200
cells, and the global-route WNS at SS lies within 15 ps of the sign-off's.
These runs were made on the gated design, each a whole layout with 8
threads, and judged by the flow's reports and by ``signoff run
signoff/flu_top.toml --only slack,electrical,clocks``.

Causes and fixes
----------------

Slew and load at TT. The stages after placement loaded SS and FF only, and
the placement estimates made the top's long wires and those into the
partitions' pins look short. The routed ECO then repaired them on the
extracted wires. The stages after placement now load TT too, and the
global-route stage repairs slew and load on its routes with the ECO's 20%
margins (5c31d05). On the ungated design the ECO went from 2,299 changed
cells to 221. The routed ECO now repairs only limits that are broken on the
extracted wires (5f24bdc), because with the margins again it added 224
buffers for the router's own edge rule into the partitions, which no limit
asks for::

    [INFO RSZ-9972] Found 163 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 224 buffers in 224 nets.

Skew on the global routes. The trunk's delay buffers were set on placement
estimates, and on the global routes its branches lay 107 ps apart, a south
tap 47 ps after the north strip that held the input ports' reference
register. The global-route hold repair padded the header inputs against
that skew, and the routed balance stage then removed the skew but not the
padding. The branch balance now runs on the global routes too, ahead of the
hold repair (7be453b).

Padding in steps of a buffer. The ports' budgets are counted from one
reference register near the mean arrival, and at FF the port registers of
the other branches still come up to 37 ps after it, so each input needs a
few hold buffers. The repair added four or five to each header input, and
once routed these inputs kept 39 to 49 ps of hold while missing setup by
up to 17 ps::

    hdr3_valid     FF hold 49.1 ps   SS setup -16.6 ps   4 hold buffers
    hdr3_data[0]   FF hold 39.6 ps   SS setup  -7.4 ps   5 hold buffers

A hold trim (``flow/hold_trim.tcl``) now takes hold buffers off paths short
of setup, as far as hold allows with a buffer's delay counted half as much
again, on the global routes and again in the routed ECO (5f24bdc).

Port buffers. Once the inputs' hold moved to the global routes, the repairs
took the port buffers off 136 header inputs, and the sign-off's electrical
check failed them. Every port buffer is now held (e708ece). The AXI clock
got a buffer at its pin, since its wire to the first delay buffer had
357 to 385 ps of slew at SS (limit 320) once the gated AXI registers were
placed.

Results
-------

=====================================  ==========  ==========  ==========  =========
Top, gated design                      groute WNS  routed ECO  sign-off    sign-off
                                       at SS       cells       setup       hold
=====================================  ==========  ==========  ==========  =========
1.0.1 flow (release 1.0.1, ungated)    -41.4 ps    2,232       +7.4 ps     +8.4 ps
TT loaded, global-route slew repair    -9.0 ps     171         +5.6 ps     +7.6 ps
and balance (pipe and engine gated)
all levels gated, port buffers held    +4.2 ps     144         +20.5 ps    +4.8 ps
(aclk slew 385 ps, electrical fails)
aclk buffered, ECO trim counting a    -24.5 ps    144         +5.8 ps     +8.9 ps
buffer half again, 20 ps of setup
hold trim on the global routes too,    +21.4 ps    0           +22.4 ps    +6.5 ps
ECO repairs broken limits only
=====================================  ==========  ==========  ==========  =========

The last row is the flow of the release: the routed ECO takes 7 hold
buffers off and adds or resizes no cell, and the global-route WNS lies
1.0 ps from the sign-off's. Each row is a single run. The top's results
moved by up to 20 ps between runs that differed only in a partition's
layout, since the header inputs carry the tightest budget (311 ps) and
their padding is set in whole buffers.

Global route
------------

The first global route of the top ends 270 tracks over the adjusted
capacity, and the incremental route after the global-route repair 1,153
tracks over, on 1,106 edges, all with free tracks. Detailed routing is
clean. The router puts the tightest spot in the north strip at 101% of what
detailed routing can fill::

    [INFO GRT-9011] Tightest area (265.6, 228.0) (267.9, 230.3) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

A fourth attempt took the engine's broadcast and ``link_up`` buses to the
pipes, 1,154 nets through their buffers and the drain masks, and held them
to the upper layers by their routing layers, on the same placement:

==========================  ===========================
Bus layers                  Overflow of the first route
==========================  ===========================
the router's own choice     29 tracks (M4 23, M2 5, M6 1)
M4 to M7                    33 tracks
M6 and M7                   301 tracks (M6 177)
==========================  ===========================

The router already puts these buses high, and M6 alone cannot carry them.
The excess lies where the buses turn down into the pipes' north-edge pins,
whose order was not changed, since that changes every partition's layout.
The incremental route after the repair places the hold buffers and repairs
without rerouting the rest: on an earlier build a full global route of the
same database gave 103 tracks where the incremental route had reported 798.
The item stays open in ``signoff/pending`` with these figures.
