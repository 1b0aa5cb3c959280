All levels placed at cfa44aa
============================

The run that closes this round: a clean checkout of cfa44aa through
``make place``, the checks, equivalence and capture targets, the bad-input
targets and ``make ci-flow``, in 5 min 8 s on 6 threads. Against
`levels_placed_4d40a21 <levels_placed_4d40a21.rst>`_ only the RTL changed
(the pipe's weighting and the AXI side's request registers).

==========  ==================  ============  =========  ===========  ==========  ========  ==============
Level       Synthesis (no buf)  Flops         Placed     Placed bufs  WNS func    Overflow  Die (um)
==========  ==================  ============  =========  ===========  ==========  ========  ==============
flu_pipe    22,552 (22,547)     5,561         23,655     1,137        +49.2       0.0991    112.3 x 219.2
flu_engine  24,608 (24,603)     4,770         25,017     917          +131.9      0.0992    85.1 x 219.2
flu_top     4,808 (4,805)       1,592         8,949      4,144        +150.9      0.0993    614.5 x 246.2
==========  ==================  ============  =========  ===========  ==========  ========  ==============

mbist equals func on every level, TNS is 0 everywhere, and hold before the
tree is +11.9 ps (pipe), +9.2 (engine) and +17.8 (top). SLVT is 1.2% of
the placed cells in the pipe, 0.7% in the engine and 1.2% at the top.

The worst paths are the ones that bound 4d40a21: the pipe's sum of group
shares into T (49.2 ps), the engine's master read into the row sequencer
(131.9 ps), and at the top a station's flop to a south pin (150.9 ps).

All bad-input targets failed as they must: the floorplan check on the
hand-written pipe (11 faults), the checks stage on each of its four
faults, and the capture analysis on the late AXI clock (hold -387.4 ps at
FF). Capture on the real top gave 616.9 and 17.8 ps at SS and 724.4 and
3.7 ps at FF, with ideal clocks. The early sign-off gave SIGNOFF PARTIAL
with no failure on all three levels, and both partitions proved equal to
their RTL.

Room for hold buffers: the 4.32 um band beside each pipe macro's pin
edge, past the halo, holds cells over 31% of its 2,322 um2 (14 to 44%
beside the 256x128 macros, 53% beside the pointer file). Five BUFx2 on
each of about 970 inputs need some 420 um2, so about a quarter of the free
band. A placement blockage at half density there was tried and dropped,
because the row-end tap cells lie under it and fail the placement check.
In mbist the reach bank address comes from ``bist_addr_q`` (384 ps of
slack), in func from the pipeline (247 ps), which shows that the held
BIST enable switches the collars.
