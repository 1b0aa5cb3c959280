Hold buffers by class, release 1.2 (1181c20)
=============================================

The clock gates of release 1.2 came with many more hold buffers: a pipe
holds 6,956 of them against 2,633 at 1.1. To see which paths take them and
what skew they answer, ``make hold-classes`` was run with ``HOLD_VIEWS`` on
the build folder of the release run (runs/signoff_1181c20.rst). It read each
level's routed ``layout/final.odb`` with its FF and SS parasitics, and at
the top the partitions' abstract views. The twelve sessions (three levels,
FF and SS, func and shift) ran two at a time on four threads and took
501 s. Every hold buffer of the three netlists got a class at both corners,
and the run passed. ``make hold-classes-bad`` failed on the bad pipe of
tests/cases/hold_bad, as it must.

A hold buffer is a buffer named ``hold<N>``, the name that the hold repair
gives. Each buffer is traced through its buffer chain. A chain that reaches
a macro input is class (a), one that reaches a flop's SI pin is (b) and is
timed in shift, one that reaches an output port is (g), and one driven from
an input port is (f). The rest take the class of their worst func hold
path, by its ends: (a) at a macro, (f) and (g) at a port, and otherwise by
the branches of its registers, (c) within one branch, (d) between a gated
and a free branch, (e) between two gated branches, and (h) between two
trees, a partition's and the top's or the clk and aclk trees. A branch is
the gate above a register, or the free tree of its clock. At the top each
partition's clock pin is a branch of its own, clocked at its pin plus the
insertion delay of its view. The skew is the capture clock arrival less
the launch clock arrival (early) less the common-path pessimism, on that
worst path, in ps, and the worst is the largest.

Results
-------

======  =====  ==========  ============  ========  ==========  ============  ========
Level   Class  FF buffers  FF mean skew  FF worst  SS buffers  SS mean skew  SS worst
======  =====  ==========  ============  ========  ==========  ============  ========
pipe    a      2,234       28.9          42.2      2,219       51.1          89.0
pipe    b      3,413       14.1          33.0      3,413       23.2          49.2
pipe    c      0                                   15          0.0           0.0
pipe    d      52          18.6          24.6      52          35.6          40.3
pipe    e      372         13.3          20.4      372         21.6          26.0
pipe    f      853         27.2          33.0      853         42.7          49.3
pipe    g      32          3.2           3.8       32          7.8           8.3
engine  a      1,491       20.7          34.9      1,489       51.9          58.6
engine  b      868         14.9          23.4      868         21.7          29.8
engine  c      1           13.7          13.7      3           19.4          20.2
engine  d      9           16.5          19.7      9           22.5          25.0
engine  f      211         11.5          13.9      211         26.7          30.3
top     b      1,114       37.5          81.0      1,114       65.4          141.5
top     c      271         9.0           40.0      271         15.8          76.4
top     d      591         77.6          111.8     562         134.9         201.2
top     e      185         61.4          62.7      194         114.0         115.3
top     f      1,975       24.7          41.9      1,975       42.9          58.5
top     g      192         3.6           6.7       192         -1.6          15.5
top     h      736         17.4          74.4      756         39.1          146.9
======  =====  ==========  ============  ========  ==========  ============  ========

The classes missing here hold no buffer. The worst path through a buffer can
move between the corners, so 15 buffers of the pipe, 2 of the engine and 29
of the top change class between FF and SS. The pipe's 15 of class (c) run
from a register back to itself at SS, and into a macro at FF.

The branches of each clock lie apart by these mean register arrivals (late,
func). Registers gives the spread of single registers of the level's own.

======  =====  ======  ======================================  ================================  ======  =========
Level   Clock  Corner  Latest branch (mean ps)                 Earliest branch (mean ps)         Spread  Registers
======  =====  ======  ======================================  ================================  ======  =========
pipe    clk    SS      u_table.u_gate_request 239.8            u_queue.u_gate_next 222.7         17.1    27.9
pipe    clk    FF      u_pointer.u_gate_check 148.3            u_queue.u_gate_next 133.1         15.2    22.4
engine  clk    SS      u_sequencer.u_gate_slot 193.5           free 188.0                        5.6     12.4
engine  clk    FF      u_sequencer.u_gate_slot 116.8           free 106.2                        10.5    16.6
top     clk    SS      u_core_access.u_gate_access 435.9       free 355.9                        80.0    105.9
top     clk    FF      u_core_access.u_gate_access 259.8       free 213.3                        46.5    62.1
top     aclk   SS      u_axi_regs.u_gate_read 483.6            free 420.9                        62.7    64.3
top     aclk   FF      u_axi_regs.u_gate_read 284.1            free 249.0                        35.0    36.7
======  =====  ======  ======================================  ================================  ======  =========

Gates are named by their ``flu_clock_gate`` instance, without ``u_cell``.
The partitions' pins lie between 366.3 and 372.8 ps at SS, inside the top's
clk spread.

Against release 1.1
-------------------

======  =====  ==========  ==========  ===================  ===================
Level   Class  1.1 at SS   1.2 at SS   1.1 mean skew at SS  1.2 mean skew at SS
======  =====  ==========  ==========  ===================  ===================
pipe    a      1,098       2,219       12.7                 51.1
pipe    b      696         3,413       17.5                 23.2
pipe    d      0           52                               35.6
pipe    e      0           372                              21.6
pipe    f      743         853         32.6                 42.7
engine  a      231         1,489       8.4                  51.9
engine  b      227         868         18.5                 21.7
top     b      774         1,114       43.0                 65.4
top     d      0           562                              134.9
top     e      0           194                              114.0
top     f      2,427       1,975       56.4                 42.9
top     h      1,251       756         43.8                 39.1
======  =====  ==========  ==========  ===================  ===================

The 1.1 top is its ECO top (runs/hold_b0fd319.rst).

Macro inputs and scan shift account for most of the growth in the
partitions. The SRAMs' clock pins now come
late: 242 to 290 ps at SS in the pipe (210 to 217 ps at 1.1) and 220 to
226 ps in the engine (158 to 165 ps), while the branch means of the
registers lie at 222.7 to 239.8 ps (pipe, 222.9 ps at 1.1) and 188.0 to
193.5 ps (engine, 166.4 ps). Most write data and addresses come from gated
registers (the queue's head rows, the table row buffer and the broadcast
slots), and these paths now see 51 to 52 ps of skew at SS against 8 to
13 ps. The pointer register file is the latest, at 289.5 ps. The figures
do not show why the macros are late. Each SRAM has a leaf buffer of its own
beside the nearest free leaf (``flow/clock_tree.tcl``), and at 1.2 those
leaves stand 5 to 26 um from the clock pins against 2 to 13 um at 1.1,
which alone does not account for 40 to 75 ps.

The scan chains now cross branches. At 1.1 every shift path of a partition
ran within its one free branch. At 1.2 only 43 of the pipe's 3,413 shift
hold buffers sit within one branch, 2,817 sit between two gates and 542
between a gate and the free tree, and the engine has 689 of its 868
between a gate and the free tree. At the top 905 of the 1,114 run between
two branches (553 of 774 at 1.1). Each such path sees the gap between two
subtrees as skew.

Functional paths between branches are new. In the pipe they are the carry
line from stage to stage (282 buffers) and the group sums into the offsets
(65), and paths from free registers into the table request (42). At the
top they run from the free registers into the gated groups (d, 562) and
from the core side of table access into the AXI read data (e, 194). The
top's gated subtrees are clocked 76 to 80 ps after its free registers at
SS (44 to 47 ps at FF), and the AXI groups 59 to 63 ps after the AXI
clock's free registers, so these buffers answer 135 ps (d) and 114 ps (e)
of skew on average at SS. The top's balance stage brings each tap's mean
arrival, gated and free registers together, within 16.1 ps (362.0 to
378.1 ps at SS in the release build's balance report), so it cannot see
the gap between a tap's gated subtree and its free registers. Gating most
AXI registers also moved the clk to aclk crossings out of (h), from 402
buffers to 45. The top's input ports (f) took 452 fewer buffers than the
ECO top of 1.1, at 13.5 ps less skew. The 1.2 flow balances the trunk and
trims hold buffers on the global routes (runs/top_repair_5f24bdc.rst),
which these figures do not tell apart.

The five worst branch pairs
---------------------------

Pairs that hold buffers join (classes b to e), by how much later the
capture branch is clocked at SS, in ps. Gate gives the distance from the
gate to the centroid of its flops (Manhattan), and Skew SS the mean skew of
the pair's paths.

======  ===============================  =====  ======  =============================  =====  =======  =======  ========  ========  =======
Level   Launch branch                    Flops  Gate    Capture branch                 Flops  Gate     Buffers  Later SS  Later FF  Skew SS
======  ===============================  =====  ======  =============================  =====  =======  =======  ========  ========  =======
pipe    u_queue.g_entry[4].u_gate_entry  136    8.3 um  u_table.u_gate_request         48     28.4 um  1        11.9      -0.5      33.5
pipe    u_queue.u_gate_next              60     1.1 um  u_queue.u_gate_lists           92     0.6 um   15       10.0      6.2       22.5
pipe    u_table.u_gate_row_buffer        128    5.3 um  u_table.u_gate_request         48     28.4 um  17       9.8       -0.2      37.7
pipe    u_queue.g_entry[3].u_gate_entry  136    5.2 um  u_queue.g_head[2].u_gate_head  136    11.8 um  5        9.1       4.6       28.9
pipe    u_queue.g_entry[3].u_gate_entry  136    5.2 um  u_queue.g_head[0].u_gate_head  136    7.7 um   10       8.9       2.3       41.4
engine  free                             1,028          u_sequencer.u_gate_slot        1,024  1.7 um   148      5.6       10.5      23.6
engine  free                             1,028          u_table.u_gate_row_buffer      128    1.7 um   18       3.9       6.3       14.6
engine  u_keepalive.u_gate_age           1,536  2.5 um  u_sequencer.u_gate_slot        1,024  1.7 um   1        3.1       6.2       26.7
engine  free                             1,028          u_keepalive.u_gate_age         1,536  2.5 um   229      2.5       4.3       23.1
engine  free                             1,028          u_reassembly.u_gate_buffer     1,024  2.1 um   155      2.0       4.0       22.6
======  ===============================  =====  ======  =============================  =====  =======  =======  ========  ========  =======

In the pipe the table request's gate stands 28.4 um from its 48 flops, the
farthest of any gate there, and that group is the latest branch at SS. The
queue's head-row gates stand 6.1 to 18.7 um from their flops. In the engine
every gate sits within 2.5 um of its flops' centroid and the pairs lie
within 6 ps, so there the skew of the paths comes from the spread inside
the branches and the derates rather than from the gates. At the top the
worst pairs run from the free registers into the AXI read group (127.8 ps
later at SS) and into the core side of table access (80.0 ps).

What was not measured
---------------------

- TT, the mbist mode and the top's capture mode were not timed. A buffer
  is classed by its func path, or its shift path for Q to SI.
- A buffer whose chain reaches an SI pin and other loads as well (211 in
  the pipe) is timed in shift only.
- A partition's insertion delay is one mean figure from its view, added to
  early and late arrivals alike.
- The macros have typical-only views, so the figures of class (a) are
  estimates.
- The AXI inputs' planned delay buffers (130) are not hold buffers by the
  rule and were not classed.
- The project's flat timing reads the kit's sequential library, in which
  the timer passes no rising edge through a clock gate held open, so its
  shift runs of release 1.2 clocked only 980 of a pipe's 5,561 flops and
  1,338 of the top's 1,736 (build/flat/flat_FF_shift.txt of the release
  run), and its shift figures of 1.2 leave out the gated registers.
  ``flow/hold_classes.tcl`` reads a copy of that library without the
  gate's condition.
