Pipe and engine routed
======================

First run of the stages after placement (clock tree, repair after the
tree, global route with its repair, detailed route, fillers, final views
and GDS) on both partitions, with one whole sign-off of the pipe. Each
level goes from its placed database to GDS in about 40 s on 8 threads.

Faults found on the way
-----------------------

**Macro pins off the M4 tracks.** The first detailed route of the pipe
stopped before routing (``DRT-0073``)::

    1545 pins of blocks lie on no track of their layer

The macros' pins are on M4, whose tracks run every 48 nm from the die's
origin, and the floorplan put the macros' lower edges on the row grid
alone (121.5 um and 37.26 um). The floorplan now puts each macro's lower
edge on a multiple of 2.16 um, which is on both grids. The pipe's macros
moved down by 0.54 um and the engine's lower pair up by 1.08 um. The
floorplan check passed on both levels after the change.

**Pointer file pin edge.** With the pins reachable, the detailed route left
322 violations, every one of them within 0.1 um of the pointer file's pin
edge (M4 spacing, shorts to VDD and VSS, V5 cut spacing). Its M4 pins
end 0.024 um from its supply rails, and a V4 dropped on a pin reaches the
rail with its enclosure. An M4 blockage over the open strip inside the
edge made it worse (713 violations, now also against the blockage). A V4
blockage over the pin edge, which makes the router leave each pin on M4
first, routed the pipe with no violation.

**SRAM clocks.** The SRAM clock pins are taken off the clock net for the
tree build. Hung afterwards on the leaf of the registers that drive their
inputs, a reach macro's clock came at 356 ps against 115 to 217 ps for the
registers, because that leaf sits in the hub and a 256x128 clock pin loads
25 fF. Each SRAM now gets a leaf buffer of its own beside the leaf nearest
its clock pin, fed from the same branch (4 to 22 um from the pin), and
arrives at 222 ps, within the registers' spread.

**Hold at the global routes.** Routed leaves were slower than the tree's
estimate and the port registers on them missed hold by up to 15.5 ps
(``link_up`` and ``bc_row`` inputs). Setup and hold are now repaired again
on the global routes, in func and for the scan paths in shift.

Figures
-------

Slacks in ps at SS unless marked, from the flow's own estimates and
extraction. The sign-off row is the sign-off's extraction.

==========  ======================  ======  =======  ==========  ========
Level       Stage                   WNS     Hold SS  Hold FF     Cells
==========  ======================  ======  =======  ==========  ========
flu_pipe    tree, before repair     +27.9   -40.5    -26.8       25,031
flu_pipe    repair after the tree   +41.9   +18.2    +9.8        26,885
flu_pipe    global route            +15.4   +2.7     -4.1        26,885
flu_pipe    global route, repaired  +41.8   +24.4    +8.8        27,236
flu_pipe    routed, extracted       +78.1   -25.3    -18.1       -
flu_pipe    sign-off                +47.1   +7.0     (all)       -
flu_pipe    with port buffers       +82.7   -13.0    -18.1       -
flu_pipe    its sign-off check      +49.3   +9.0     (all)       -
flu_engine  tree, before repair     +53.9   -26.4    -9.9        27,452
flu_engine  global route, repaired  +112.8  +14.3    +9.2        28,216
flu_engine  routed, extracted       +219.7  -0.7     -6.0        -
==========  ======================  ======  =======  ==========  ========

The trees reach the registers in 207 to 218 ps (pipe) and 170 to 175 ps
(engine), with 10.3 and 4.9 ps of skew and at most 60 ps of slew by the
tree's estimate. Hold repair added 1,506 buffers after the tree and 351 on
the global routes of the pipe, and 538 and 226 in the engine.

Global routing left no edge short of tracks on either level. Against the
derated capacity (0.25 on M2 to M6) the pipe is over by 142 tracks on 139
gcell edges, all under the south-west corner of the weight macro, where
the tightest area is 110% of what the detailed router can fill. The engine
ends with no overflow. The detailed router started from 3,048 (pipe) and
2,590 (engine) violations and ended with none. Wire length is 267,246 um
in the pipe and 215,309 um in the engine.

The flow's own extraction reads hold 13 to 25 ps short at ports, where the
sign-off extraction passes every hold check. The flow's figure comes from
the platform's rules, which give much less wire capacitance than the
sign-off's, so we judge hold by the sign-off.

Sign-off of the pipe
--------------------

The whole run, on the layout before the port buffers, took 7 min 43 s
and gave SIGNOFF FAIL with 24 checks passed. Placement, lvs, grid, equiv, routing, crossings, parasitics,
corners, slack, clocks, drc, ir, rtl and power passed. These failed:

=============  ==============================================================
Check          Figure and cause
=============  ==============================================================
electrical     port_buffers: 9 ports meet logic with no buffer (``hdr_valid``,
               ``bist_en``, ``bist_hold``, ``bist_init``, ``bist_op[1:0]``,
               ``bc_row[19]``, ``[23]``, ``[72]``). The repair after the tree
               now puts a buffer on every such port.
mutants        the lookup run fails on the RTL with no mutant on (pipe 0
               result 20028002, expected 80028002 at cycle 66098). A fault
               of the bench or the RTL, not of the layout.
gatesim        test=mbist_fault fails on the synthesized and the final
               netlist: the test sticks a bit in a second weight macro of
               pipe 2, which 8 weight groups do not have.
record         runs/signoff.csv has no row for flu_pipe, which a run with
               --record writes.
=============  ==============================================================

After the port buffers the layout was rebuilt and checked with
``--only electrical,slack,clocks``: electrical (19 of 19), slack (54 of
54) and clocks (15 of 15) passed, with setup +49.3 ps and hold +9.0 ps.
The whole run was not repeated.

Open
----

- The engine has not been through a sign-off run.
- The derated global routing overflow under the weight macro stays. It
  routed clean, but the corner between the weight macro and the hub is
  the most crowded place in the pipe.
- Neither partition has a routed abstract for the top yet, and the top has
  no stages after placement.
