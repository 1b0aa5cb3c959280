Hold buffers and the gated trees, release 1.3 (1ba586f)
==========================================================

Release 1.2 gated 78% of the flops and paid for it in hold buffers: a pipe
held 6,956 against 2,633 at release 1.1. ``make hold-classes`` on the 1.1
and 1.2 release runs (runs/hold_b0fd319.rst, runs/hold_1181c20.rst) put
them on three kinds of path. In a pipe 3,413 sat on scan shift paths,
nearly all between two branches, 2,234 on macro inputs, whose clock pins
came later than the registers feeding them, and 853 on input ports. At the
top the gated groups were clocked 76 to 80 ps after the free registers of
their own tap at SS.

The changes were tried on the 1.2 layouts of the pipe and the engine,
each level rebuilt from the first changed stage. The figures below are the
flow's own final reports (hold buffers by name, worst setup slack at SS on
the flow's extraction); the sign-off was run where the table says so.

What was tried
--------------

=====  ==========================================================  ==========  ============  ==========  ============
Trial  Change                                                      pipe hold   engine hold   pipe SS     engine SS
=====  ==========================================================  ==========  ============  ==========  ============
1.2    release 1.2                                                 6,956       2,580         +36.8 ps    +133.8 ps
A      chains keep each branch's flops together                    3,374       1,123         +51.6       +148.6
B      A, and the tree builder's own clones of the gates           3,618       1,554         +49.5       +126.3
C      A, hold repaired on the global routes only                  3,110       945           +69.6       +147.7
D      C, SRAMs clocked ahead (pipe 40 ps, engine 80 ps at SS)     2,170       396           +56.9       +143.8
E      C, hold margin 2 ps on the global routes                    2,853       946           +70.1       +146.6
F      C, the kit's delay cells for hold                           2,829       871           +70.4       +143.3
G      D and F                                                     2,014       404           +56.8       +138.9
H      G, setup repaired to 110 ps                                 2,059       414           +138.7      +157.6
I      H, and power recovery on the global routes                  2,059       381           +129.1      +146.3
J      H, the pipe's tree built to 75 ps of slew at SS             1,878                     +117.3
=====  ==========================================================  ==========  ============  ==========  ============

Trial A holds the biggest single step. In the 1.2 pipe 3,357 of the 3,402
buffers that end at a scan input sat on shift paths between two branches,
against 3 on the 1,663 shift paths between flops of one leaf. Trial B let
the tree builder copy the gates, which took the carry stages' 378 direct
hold buffers down to 66 but put more on macro inputs and logic, and was
not kept. Trial E gave 257 fewer buffers in the pipe, but the
5 ps kept on the global routes is the partitions' allowance for flat
timing, where hold inside a block reads a few ps worse than alone, so it
stayed. H is the flow of release 1.3 for the partitions. Its sign-off gave
setup of +144.3 ps in the pipe and +160.3 ps in the engine (release 1.1:
+98.5 and +159.2 ps); without the setup margin (G) the pipe's flow report
read +56.8 ps.

Cell area, spares apart, by the sign-off's measure (um2):

=====  =======  =======
Trial  pipe     engine
=====  =======  =======
1.1    3,992.7  3,775.1
1.2    4,447.2  3,988.6
G      3,956.2  3,809.7
H      4,009.1  3,798.9
I      4,011.1  3,787.1
J      3,978.8  3,822.7
=====  =======  =======

Against release 1.1 the pipe of H carries 29 um2 more clock buffers (the
39 gated subtrees), 11 um2 of gates and 30 um2 more buffers and inverters
left from synthesis, and 97 um2 less of hold buffers. The engine carries
776 more of synthesis's inverters than 1.1, whose global placement took
off 1,037 inverter pairs that the gated netlist no longer has (325 now).
Trial I took 12 um2 off the engine but its setup to +146.3 ps on the
flow's report, under release 1.1's. Trial J met the pipe's area (3,978.8
um2, sign-off setup +123.1 ps, clock slew 49.1 ps at TT against 60 ps),
but with it the top took about 650 more hold buffers on the message and
header stations and the partition inputs, and its area rose from 1,915 to
1,978 um2, so the pipe keeps the tree of H.

The top
-------

The top was built on the partitions of H, each step from the one before:

==============================================================  =====  =========  ========  ===========
Top's flow, each step on the one before                         Hold   Area um2   SS, flow  Routed ECO
==============================================================  =====  =========  ========  ===========
hold repaired on the global routes only, all delay cells        3,779             -33.0 ps  590 cells
hold repaired after the tree as well                            4,063             -15.1 ps  411 cells
no delay cells at the top                                       4,758             +7.2 ps   0
hold trim counts paths under 30 ps                              4,697             +9.1 ps   0
trim passes over buffers on a port's net                        4,686             +14.4 ps  0
trim passes over buffers beside a port or a port buffer         3,759  1,957.5    +23.0 ps  0
HB1xp67 alone at the top                                        4,061  1,913.3    +16.8 ps  0
trim passes over buffers that drive a port buffer only          4,080  1,915.3    +25.1 ps  0
gates moved up their branches (release 1.3)                     4,773  1,967.7    +26.3 ps  0
==============================================================  =====  =========  ========  ===========

The sign-off read +9.1 ps of setup at the top on the fourth row and
+26.0 ps on the eighth. The TAB_CMD read fix in the RTL came in with the
sixth row.

The first row failed because the top's repair on the global routes left
10 ps of hold misses, which the routed ECO mended at a loss of 33 ps of
setup, so the top keeps its hold repair after the tree. The delay cells
broke setup on the header inputs, where the hold padding sits within a few
ps of setup: the larger cells (HB2xp67 to HB4xp67) are too coarse a step
there, while HB1xp67, about a BUFx2's delay in 80% of its area, is not. The
hold trim had chosen buffers that the remove command keeps (RSZ-0097: a
buffer that drives a port buffer), and then left the removable buffers
further in on the same path. In a scratch session a buffer on a port's
own net, or one driven by a port buffer, was removed, and one that drives
a port buffer was kept, which gave the last rule.

Moving the top's gates up their branches levelled the gated groups with
the free registers of their clock (from 76 to 80 ps late at 1.2 to within
14 ps), but it cost 693 hold buffers and 52 um2, most of them on the input
ports of the message and header stations, whose budgets count from the mean
arrival of the registers.

After: release 1.3
------------------

``make hold-classes`` on the views of the whole ``--record`` runs of
1ba586f, the layouts that the release run rebuilt unchanged. Buffers by
class at SS (FF differs by up to 16 buffers a class, since the worst path
through a buffer can move between the corners), against the two
earlier releases:

======  =====  =====  =====  =====  ================  ================
Level   Class  1.1    1.2    1.3    1.3 FF skew mean  1.3 SS skew mean
======  =====  =====  =====  =====  ================  ================
pipe    a      1,098  2,219  317    2.2 ps            -0.1 ps
pipe    b      696    3,413  343    13.7              22.7
pipe    c      96     15     4      16.7              23.6
pipe    d      0      52     28     14.5              21.8
pipe    e      0      372    631    16.5              26.3
pipe    f      743    853    736    25.6              41.7
pipe    g      0      32     0
pipe    all    2,633  6,956  2,059
engine  a      231    1,489  0
engine  b      227    868    90     16.5              21.8
engine  c      5      3      6      17.6              22.8
engine  d      0      9      7      18.5              24.0
engine  f      130    211    311    10.2              27.7
engine  all    593    2,580  414
top     b      774    1,114  331    25.7              42.9
top     c      46     271    351    2.0               3.9
top     d      0      562    338    16.0              30.7
top     e      0      194    287    75.3              140.6
top     f      2,427  1,975  2,259  28.0              52.0
top     g      304    192    499    4.3               1.1
top     h      1,251  756    708    0.4               20.1
top     all    4,802  5,064  4,773
======  =====  =====  =====  =====  ================  ================

The top of 1.1 is its ECO top. Classes: (a) into a macro input, (b) scan
shift, (c) within one branch, (d) between a gated and a free branch, (e)
between two gated branches, (f) from an input port, (g) to an output port,
(h) between two trees (a partition's and the top's, or ``clk`` and
``aclk``). The top's class (e) runs between the core-side and the AXI gated
groups, whose clocks lie 85 to 90 ps apart by design (the AXI domain's own
trunk arrival, which its crossings were closed on).

Spread of the branches' mean arrivals within one clock at SS:

======  ==========  ==========  ========================================
Level   1.1         1.2         1.3
======  ==========  ==========  ========================================
pipe    one branch  17.1 ps     15.1 ps (40 branches)
engine  one branch  5.6 ps      15.2 ps (7 branches)
top     5.9 ps      80.0 ps     14.2 ps on ``clk``, 4.7 ps on ``aclk``
======  ==========  ==========  ========================================

The tree pictures (``make clock-pictures``) are runs/flu_pipe_clock.png,
runs/flu_engine_clock.png and runs/flu_top_clock.png.

What was not run or not met
---------------------------

* Cell area without spares, against release 1.1: pipe 4,009.3 um2 (target
  3,992.7), engine 3,798.9 (3,775.1), top 1,967.7 (1,925.2). Missed, with
  the attempts above (signoff/pending, ``cell_area``).
* Workload power 255.35 mW against release 1.2's 254.7 mW: each pipe's
  clock network draws 0.17 mW more, with 349 tree buffers against 301 since
  trial A. Missed (signoff/pending, ``workload_power``).
* Trials B to J ran the flow's own final reports; the sign-off ran only on
  H (pipe and engine, slack), J (pipe: slack, clocks, power) and the top's
  eighth row (slack).
* The flat timing in shift times only the free registers, since the timer
  passes no clock edge through a gate whose test enable is held at 1 with
  the kit's library (the hold class script uses a run-time copy of that
  library without the gate's condition). The sign-off times every register
  in shift.
