All levels placed at 4d40a21
============================

A clean checkout of 4d40a21, built with ``make flu_engine-report
flu_engine-check flu_engine-equivalence flu_top-report flu_top-check
capture-timing`` and then ``make ci-flow``, took 4 min 47 s on 6 threads.
Every level was placed at SS with ideal clocks and placement parasitics,
so the figures are estimates, and the top sees its partitions through the
early abstracts of their placed layouts.

This run set the partitions' height. At 204 um the pipe came out 119.4 um
wide and the engine 91 um, and the top was 648.9 x 233.3 um, or 2.78:1. With
the measured core areas the top is 91 + 113,900 / H um wide and 29 + H um
tall, so the partitions are now 217.08 um tall and the top is 617.1 x
246.2 um, 2.51:1, with channels of 10 um.

Synthesis
---------

==========  ======  ==================  =====  ======  ======
Level       Cells   Without buffers     Flops  SLVT    Macros
==========  ======  ==================  =====  ======  ======
flu_pipe    22,936  22,930              5,702  1.5%    7
flu_engine  24,608  24,603              4,770  0.4%    4
flu_top     4,970   4,967               1,634  3.5%    5 blocks
==========  ======  ==================  =====  ======  ======

Synthesis leaves fan-out buffering to the layout, so the counts with and
without buffers differ only by port buffers and tie cells. Placed, with the
scan flops, the pipe has 24,288 cells (1,245 buffers), the engine 25,017
(917) and the top 8,949 (3,982, most of them on the buses that run 300 um
along the strips to the far pipes).

Placed timing
-------------

==========  =============  =============  ==============  ========  ========  =====================
Level       Die (um)       WNS func (ps)  WNS mbist (ps)  TNS (ps)  Overflow  Utilization
==========  =============  =============  ==============  ========  ========  =====================
flu_pipe    113.0 x 219.2  +51.4          +51.4           0         0.0982    52.3%
flu_engine  85.1 x 219.2   +131.9         +131.9          0         0.0992    52.0%
flu_top     617.1 x 246.2  +136.3         +136.3          0         0.0992    79.5% with the blocks
==========  =============  =============  ==============  ========  ========  =====================

Hold before the tree: pipe +11.8 ps, engine +9.2, top +14.9. The worst
paths::

  flu_pipe    u_weigh.share_4[8][0]      -> u_weigh.total[9]            51.4
              u_banks.eligible[81]       -> u_weigh.share_4[10][5]      72.3
  flu_engine  u_master1 (macro read)     -> u_sequencer.older          131.9
              u_sequencer.bc_row[22]     -> bc_row[22] (output)        133.6
  flu_top     u_hdr_station3.in_ready    -> hdr3_ready (output)        136.3
              u_res_station3.out_valid   -> res3_valid (output)        142.2

In the pipe the sum of the sixteen group shares into T binds: an adder
tree of 16 words of 11 bits in one cycle, with the eligible count times
weight in front of it close behind. In the engine the row sequencer's
compare of the read row binds, 240 ps of it the derated macro access. At
the top the south ports bind, where the station's flop must reach the pin
in 311 ps.

mbist holds the registered BIST enable at 1 in both partitions. Its worst
paths are the functional ones above, since those do not pass the collars.

Checks
------

Every level passed its checks in func, mbist and shift: no gap in the
constraints, legal placement, every supply pin connected and both grids
whole. The floorplan check passed on all three (pins on their sides and
under their partitions, macros R0 and MY, chains of 1,425 and 1,426 flops
in the pipe, 1,192 and 1,193 in the engine, 817 at the top). Both
partitions' placed netlists proved equal to their RTL in 5 and 6 s. The
early sign-off gave SIGNOFF PARTIAL with no failure on every level.

Scan capture at the top passed with 628.5 ps of setup and 14.9 ps of hold
at SS and 737.4 and 2.3 ps at FF, with ideal clocks.

Stage times in seconds on 6 threads:

==========  =====  =========  ====  ===  ======  ======  ======  =======  ===========
Level       Synth  Floorplan  Scan  GPL  Stitch  Repair  Checks  Reports  Equivalence
==========  =====  =========  ====  ===  ======  ======  ======  =======  ===========
flu_pipe    3      1          1     6    0       4       2       2        6
flu_engine  4      1          1     4    0       4       2       2        6
flu_top     1      1          0     5    1       3       2       1        -
==========  =====  =========  ====  ===  ======  ======  ======  =======  ===========

Not done here: the clock trees, hold with real clocks, routing, extracted
parasitics, the FF corner outside the capture analysis, and flat timing
through the partitions.
