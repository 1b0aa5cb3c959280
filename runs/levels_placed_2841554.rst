All levels placed at 8 weight groups
====================================

The first placed run after ``WEIGHT_GROUPS`` went from 16 to 8, on a clean
checkout of 2841554: ``make place``, the floorplan check and the bad-input
targets of every level, equivalence of both partitions, the capture
analysis with its bad case, and ``make ci-flow``, in 4 min 14 s on 6
threads. Before this change the flow stopped in the pipe's floorplan
(``flu_pipe has 6 macros and 7 sites``), because the sites still named
``u_weight1``.

What changed
------------

The pipe's sites now take the weight collars from the netlist. They fill
the centre column from the north edge down in back-to-back pairs, and a
single one faces west, the side that the pointer file's pins face, so the
weight and pointer reads reach the hub through one channel. With one weight
macro the pipe's core came down from 23,900 to 20,730 um2, and at the old
height of 217.08 um the top would have been about 2.3:1. The partitions are
now 204.66 um tall (758 rows), which gives a die of 584.1 x 233.8 um, or
2.50:1. The floorplan check now counts the macros that the package's sizes
need, holds each macro to its site and fails a macro whose pins face the
edge of the core.

Figures
-------

Before is the clean run at 1574f7e (16 groups). Cells are standard cells
without taps, cell area includes the taps, and slacks are in ps.

==========  ======  ===========  =====  ======  ===========  =========  ==============  =====  ========  =====  =====
Level       Run     Synthesized  Flops  Placed  Placed bufs  Cell area  Macros (um2)    Util.  WNS func  Hold   SLVT
==========  ======  ===========  =====  ======  ===========  =========  ==============  =====  ========  =====  =====
flu_pipe    before  22,552       5,561  23,655  1,137        3,786      7, 8,708        52.2%  +49.2     +11.9  1.2%
flu_pipe    after   21,209       5,188  21,956  923          3,526      6, 7,303        52.2%  +64.6     +11.9  2.2%
flu_engine  before  24,655       4,772  25,071  1,085        3,747      4, 5,618        52.0%  +156.9    +8.7   0.1%
flu_engine  after   24,655       4,772  25,026  1,017        3,744      4, 5,618        52.0%  +70.7     +9.2   0.6%
flu_top     before  4,864        1,592  8,343   3,482        1,544      5 blocks        79.4%  +122.1    +17.8  0.7%
flu_top     after   4,850        1,592  8,561   3,720        1,562      5 blocks        78.5%  +99.0     +15.2  0.2%
==========  ======  ===========  =====  ======  ===========  =========  ==============  =====  ========  =====  =====

The dies are now 103.5 x 206.8 um (pipe), 90.1 x 206.8 um (engine) and
584.1 x 233.8 um (top). mbist equals func on every level and TNS is 0 in
both modes. The whole design places 4 x 21,956 + 25,026 + 8,561 = 121,411
standard cells with 28 macros.

Worst paths
-----------

In the pipe the worst paths are arithmetic inside one stage, and the
macros are not involved::

    u_search.members_8[1] -> u_search.ranks_9[47]     64.6 ps
    u_weigh.share_4[1][0] -> u_weigh.total[9]         69.4 ps
    u_scale.select[1]     -> u_search.members_8[2]    70.9 ps

The link search's rank adders and the sum of the group shares are chains
of full adders (``FAx1``, up to 86 ps each). At 16 groups the sum of the
shares was the worst path at +49.2 ps, and with half the groups it has
20 ps more.

The top's worst path runs from a header station's ready flop to its pin
(``u_hdr_station3.in_ready -> hdr3_ready``, +99.0 ps). The flop is an
``SDFHx1`` that drives 9.7 fF with a 103 ps slew, because the ready also
feeds the station's own logic, and the 578 ps output budget leaves 284 ps.
At 16 groups a station path was also the worst (+122.1 ps).

The engine dropped from +156.9 to +70.7 ps, on the sequencer's row select
into the broadcast row (``u_sequencer.slot_pending[1][2] ->
u_sequencer.bc_row[33]``), whose select reaches the row flops through
buffers with fanouts of 24 and 23. The engine's RTL is unchanged since
1574f7e, and at the old height of 217.08 um it places at +156.9 ps again. We
then placed it at the new height with other densities:

========  ======  ======  ======  ======  ======  ======  ======
Density   0.52    0.55    0.57    0.60    0.62    0.65    0.70
WNS (ps)  +57.8   +178.5  +67.9   +70.7   +83.3   +157.0  +94.8
========  ======  ======  ======  ======  ======  ======  ======

The slack swings by 120 ps with no trend, and every worst path is in the
sequencer or the table access. We read the drop as the placer's spread on
this block rather than a fault of the shorter outline, and kept the
density at 0.60.

Checks
------

The floorplan check passed on all three levels (pipe 52.2%, engine 52.0%,
chains of 1,297, 1,193 and 796 flops). On the hand-written bad pipe, which
now also holds a macro facing the core edge, it reported all 15 faults.
Both partitions proved equivalent to their RTL. Capture on the top gave
718.3 ps setup and 15.2 ps hold at SS, and 788.5 and 2.2 ps at FF, with
ideal clocks, and the late AXI clock failed at FF with a hold of -383.5 ps.
The early sign-off gave SIGNOFF PARTIAL with no failure on all three levels
(the pipe and the engine on their placed DEF, the top on its synthesized
netlist).

The band of 4.32 um beside each pipe macro's pin edge, past the halo,
covers 1,960 um2, and cells fill 31% of it, which leaves 1,344 um2 for
hold buffers.

Open
----

- In the clean run the checks stage's macro case failed on the engine and
  the top only because it looked for ``u_reach1``. It now moves the level's
  first macro onto its second, and fails by overlap (DPL-0033) on all three
  levels.
- The pipe's south band under the reach columns (36 um) holds little more
  than the header and result registers. The placer keeps the compaction
  between the weight macro and the pointer file (see
  ``flu_pipe_placed.png``). With the pointer file moved down to the south
  edge the pipe placed at +49.0 ps, so it stays under the weight macro.
- No level has a clock tree or routing yet, and every slack above is an
  estimate on typical-only macro views.
