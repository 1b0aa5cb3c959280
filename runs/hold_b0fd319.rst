Hold buffers by class, release 1.1 (b0fd319)
=============================================

Release 1.1 has no clock gates, so its hold buffers give the base against
which release 1.2 is read (runs/hold_1181c20.rst). ``make hold-classes`` was
run with ``HOLD_VIEWS`` on the build folder of the release run
(runs/signoff_b0fd319.rst) and ``HOLD_LEVELS="flu_pipe flu_engine
flu_top_eco"``, since the top of release 1.1 is its ECO top. It read each
level's routed ``layout/final.odb`` with its FF and SS parasitics, and at
the top the partitions' abstract views. The twelve sessions ran two at a
time on four threads and took 264 s, every hold buffer got a class at both
corners, and the run passed. The classes and the skew are those of the 1.2
record.

The ECO of the top used no other name for hold cells. Its placed cells
(``eco_cells.txt`` of the ECO's reports) are 778 ``eco_<N>`` cells of the
patch's logic, the 128 drain flops, two registers named
``u_core_access.hold_cycles``, 56 ``rebuffer`` and 29 ``load_slew``
buffers. Its routed repair added or resized 196 ``rebuffer``, 29
``eco_<N>`` and 25 ``hold<N>`` cells, and 7 ``hold<N>`` of the 1.0.1 top
were taken off. So the rule takes a buffer whose whole name is ``hold<N>``,
and the ECO top holds 4,802 of them against 4,784 at 1.0.1. The 260
``axi_input_delay`` buffers on the AXI inputs are the clock stage's planned
delay and are not hold buffers by the rule.

Results
-------

=======  =====  ==========  ============  ========  ==========  ============  ========
Level    Class  FF buffers  FF mean skew  FF worst  SS buffers  SS mean skew  SS worst
=======  =====  ==========  ============  ========  ==========  ============  ========
pipe     a      1,134       11.9          18.6      1,098       12.7          20.4
pipe     b      696         10.8          23.8      696         17.5          33.9
pipe     c      60          16.3          20.1      96          15.8          29.0
pipe     f      743         21.9          26.2      743         32.6          36.3
engine   a      231         7.1           14.3      231         8.4           16.0
engine   b      227         11.4          16.7      227         18.5          26.5
engine   c      5           15.6          16.5      5           21.7          22.4
engine   f      130         14.9          16.8      130         25.5          27.1
ECO top  b      774         32.7          56.0      774         43.0          65.0
ECO top  c      70          20.8          35.7      46          39.9          56.9
ECO top  f      2,403       31.3          47.8      2,427       56.4          75.4
ECO top  g      304         2.1           4.6       304         -1.8          8.4
ECO top  h      1,251       23.7          48.3      1,251       43.8          87.0
=======  =====  ==========  ============  ========  ==========  ============  ========

The classes missing here hold no buffer: without gates every register of a
partition sits on its one free branch, so (d) and (e) are empty. The worst
path of 36 buffers of the pipe and 36 of the ECO top moves to another class
between FF and SS.

=======  =====  ======  =======================  =========================  ======  =========
Level    Clock  Corner  Latest branch (mean ps)  Earliest branch (mean ps)  Spread  Registers
=======  =====  ======  =======================  =========================  ======  =========
pipe     clk    SS      free 222.9               free 222.9                 0.0     15.1
pipe     clk    FF      free 140.7               free 140.7                 0.0     15.8
engine   clk    SS      free 166.4               free 166.4                 0.0     15.6
engine   clk    FF      free 97.8                free 97.8                  0.0     16.5
ECO top  clk    SS      u_engine 374.3           free 368.5                 5.9     24.5
ECO top  clk    FF      u_pipe0 238.3            free 220.9                 17.4    15.9
ECO top  aclk   SS      free 394.3               free 394.3                 0.0     4.4
ECO top  aclk   FF      free 245.4               free 245.4                 0.0     3.2
=======  =====  ======  =======================  =========================  ======  =========

Registers gives the spread of single registers of the level's own. At the
top a partition's branch is its clock pin plus its insertion delay.

Most of the partitions' buffers sit on paths into the SRAMs (a), whose clock
pins came 210 to 217 ps at SS in the pipe, a little before the registers'
mean, and on the scan chains (b) and the input ports (f). At the top the
input ports take half of them (f, 2,427 at SS), and the paths between the
top's registers and the partitions' pins or between the clk and aclk trees
another quarter (h). Of the latter, 402 cross between the free registers of
clk and those of aclk, whose branch is clocked 25.8 ps later at SS.

What was not measured
---------------------

- TT, the mbist mode and the top's capture mode were not timed. A buffer is
  classed by its func path, or its shift path for Q to SI.
- The 1.0.1 top (``flu_top`` of the same release run) was not classed.
- A partition's insertion delay is one mean figure from its view, added to
  early and late arrivals alike.
- The macros have typical-only views, so the figures of class (a) are
  estimates.
