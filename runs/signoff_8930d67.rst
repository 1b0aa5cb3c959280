make signoff from a clean checkout (8930d67)
============================================

``make signoff`` ran from a fresh clone of 8930d67 with an empty build
folder: every level from its sources to GDS, the sign-off command on the
pipe, the engine and the top, then the project's own checks. It took 65 min
on this machine with ten cores for the sign-off runs. Every timing and power
figure rests on the macros' typical-only views and the specification's
macro powers, so it is an estimate. The layouts were the same, byte for
byte, as those of the trial builds before it.

::

    pass layout of every level to GDS
    pass signoff flu_pipe: SIGNOFF PASS flu_pipe: 28 passed
    pass signoff flu_engine: SIGNOFF PASS flu_engine: 28 passed
    fail signoff flu_top: SIGNOFF FAIL flu_top (not signed off): 29 passed; failed: record
    pass scan-shift
    pass four-state
    pass slvt-share
    pass ir-split
    fail flat-timing
    pass capture-timing
    pass flu_pipe-check
    pass flu_engine-check
    pass flu_top-check
    11 passed, 2 failed

The top passed every check of the design, DRC, LVS and the levels check
included, and failed only ``record``, because ``runs/signoff.csv`` had no
row for it yet. A whole run of the top with ``--record`` followed on the same
build and wrote that row:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` then collected the views of these runs.

Sign-off figures
----------------

=====================  ============  ============  ============
Figure                 flu_pipe      flu_engine    flu_top
=====================  ============  ============  ============
setup slack, SS        +45.0 ps      +163.6 ps     +22.3 ps
hold slack, worst      +8.2 ps       +8.6 ps       +9.0 ps
IR drop                0.83%         0.41%         1.84%
DRC, router            0, 0          0, 0          0, 0
mutants, all/control   90%, 85%      93%, 90%      97%, 85%
lines, branches        100%, 98.8%   100%, 98.6%   99.3%, 98.1%
synthesized cells      21,199        24,655        4,850
placed cells           24,890        25,990        14,029
cell area              3,732 um2     3,764 um2     1,639 um2
=====================  ============  ============  ============

The design's workload power is 257.6 mW, and the levels' cells add up to
114,273 synthesized (all_levels_cells).

Own checks
----------

::

    PASS scan shift: 3 of 3 levels, 30 chains, 37,076 flops shifted, 4,027 cycles in all
    PASS four-state rtl and netlist: 17 control outputs (40 bits) known in 1,847 cycles after the resets
    SLVT SHARE PASS: flu_pipe 1.1%, flu_engine 0.9%, flu_top 0.2%, design 0.9% (at most 28%)
    IR SPLIT PASS: flu_pipe 0.83%, flu_engine 0.41%, flu_top 1.84%, sum VDD 2.64%, VSS 2.63%
    capture at SS: setup 3932.3 ps, hold 40.8 ps
    capture at FF: setup 4416.9 ps, hold 11.0 ps

Flat timing across the levels met every slack, and failed the clock check:

================  ===============  ===============
Section           SS func          FF func
================  ===============  ===============
design setup      +6.2 ps          +113.8 ps
design hold       +22.0 ps         +8.2 ps
top to partition  +118.9 / +42.3   +426.1 / +10.4
partition to top  +103.1 / +58.4   +446.7 / +37.5
engine to pipe    +128.8 / +135.5  +432.1 / +71.4
pipe to engine    +271.6 / +220.6  +528.4 / +123.5
================  ===============  ===============

(setup / hold in ps; mbist gives the same figures.) The mean late clock
arrival of each level's registers:

==========  ========  ========
Level       SS        FF
==========  ========  ========
top         357.6 ps  216.4 ps
u_pipe0     368.8 ps  234.2 ps
u_pipe1     402.1 ps  245.9 ps
u_pipe2     386.6 ps  239.1 ps
u_pipe3     347.9 ps  225.7 ps
u_engine    356.3 ps  224.2 ps
==========  ========  ========

``u_pipe1`` is clocked 44.5 ps after the top's registers at SS, against the
30 ps that the port budgets allow. The trunk balanced every branch within
20 ps on placement estimates (flow/clock_trunk.tcl), and on extracted wires
the branches nearest the root, which carry the most delay buffers, come
later than estimated (``u_pipe1`` and ``u_pipe2``). The boundary paths still
meet, because their budgets leave room, but the rule is broken. The next
step is to balance the trunk again on the routed database, taking delay
buffers off the late partition feeds.

Not run: the four-state and scan shift simulations carry no cell delays,
and capture was not simulated. The pipe's and the engine's views are
timing models; paths inside a partition are timed at the top only by the
flat run.
