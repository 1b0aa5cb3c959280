Doily-FLU integration notes
===========================

Doily-FLU is the cell forwarding lookup of the fabric element, delivered as
one hard block, ``flu_top``. It contains four lookup pipes (``flu_pipe``,
placed as ``u_pipe0`` to ``u_pipe3``) and one reachability engine
(``flu_engine``, placed as ``u_engine``), each hardened once and placed in
a single row inside the top. The block runs at 1.125 GHz (888.9 ps) at the
SS corner (0.63 V, 100 C) in ASAP7. At 16 weight groups it holds 32
SRAM macros, 28 ``fakeram_256x128`` and 4 ``fakeregfile_128x64``.

These notes are for the chip team that places the block. The ports and
registers are specified in the interface document, and the plan derives the
sizes and margins. These notes describe release 1.3, which keeps the clock
gates, link drain and spare cells of release 1.2 and rebuilds the clock
trees and hold repair of every level for area, with every level built again
on its frozen outline. Release 1.0.1 (commit 430d167), release 1.1 (commit
b0fd319, the link drain as an ECO on the 1.0.1 top) and release 1.2 (commit
1181c20) can still be built from their commits. Figures that only a sign-off run can give are collected
under Measured figures, each with the run that made it.

Outline and pins
----------------

The partitions stand in one row from west to east in the order ``u_pipe0``,
``u_pipe1``, ``u_engine``, ``u_pipe2``, ``u_pipe3``, all of the same height.
The engine sits in the middle so that its broadcast and link-up buses reach
each pipe within about 270 um. The top's logic fills strips around the
row: 30 um on the west for the AXI block, the MBIST controller and the test
logic, 25 um on the north for the link-status synchronizers, the message
station and the bus repeaters, 12 um on the south for the header and result
stations and 10 um on the east. The channels between partitions are just
under 10 um wide.

::

    north edge: rm_* and link_status over the engine
    +-------+-------------------------------------------------------+
    |       |  north strip: synchronizers, message station, buses   |
    |       +---------+---------+---------+---------+---------+-----+
    | west  |  pipe0  |  pipe1  | engine  |  pipe2  |  pipe3  |     |
    |       +---------+---------+---------+---------+---------+-----+
    |       |  south strip: header and result stations          |
    +-------+-------------------------------------------------------+
    south edge: hdr0_/res0_ to hdr3_/res3_ under their pipes, clk at the centre

The outline follows from the partitions' measured areas at 52% utilization
and is 626.832 x 251.37 um (2.49:1).

================  ================================================  ============
Edge              Ports                                             Pin layers
================  ================================================  ============
south             ``hdrN_*`` and ``resN_*`` under pipe N, and       M3, M5
                  ``clk`` at the centre of the edge                  (``clk`` M5)
north             ``rm_*`` and ``link_status``, over the engine      M3, M5
west              ``s_axi_*``, ``aclk``, ``aresetn``, ``rst_n``,     M4
                  ``scan_in``, ``scan_out``, ``scan_en``,
                  ``test_mode``
east              none
================  ================================================  ============

===========  ==============================================================
Layers       Use
===========  ==============================================================
M1, M2       cell rails along the rows, and signals from M2 up
M3 to M6     signals in the partitions and the top's strips, power straps
             on M5 and M6, the partitions' supply pins on M6
M7           the top's signals and power straps. It is vertical and the
             only signal layer that the top has over a partition, so the
             buses along the row run in the north strip on M2, M4 and M6
M8, M9       the top's supply mesh only
===========  ==============================================================

The block thus uses all layers up to M9 over its whole area, and the chip's
signal wiring should go around it.

Power
-----

The partitions' supply pins are on M6 and meet the top's M7 straps, and the
top's M8 and M9 straps form a mesh with VDD and VSS 2.0 um apart. M9 runs
vertically, and the block is fed on it. Inside a partition the M5 straps
over the macros run at 2.7 um, because a 256x128 macro draws about 6 mA
through its M4 rails, and in the pipe, whose six 4 mW macros stand around
its channels, the core's M5 straps run at 2.7 um too.

=======  ======================  ===========  ==================
Layer    Width                   Pitch        Level
=======  ======================  ===========  ==================
M1, M2   0.018 um (rails)        0.54 um      both
M5       0.12 um                 5.4 um       top and engine core;
                                              2.7 um in the pipe
                                              and over macros
M6       0.288 um                5.4 um       both
M7       0.544 um                5.4 um       top
M8, M9   2.0 um                  10.0 um      top
=======  ======================  ===========  ==================

The chip must feed VDD and VSS through bumps over the block's M9 straps. The
drop analysis assumes a bump array with a pitch of 50 um for each rail. VDD
bumps stand in rows from 12.5 um above the lower die edge and VSS rows lie
25 um off them, with columns every 50 um. Each bump is a 16 um pad over one
M9 strap of its net, and the analysis takes a feed point every 4 um along
that strap under the pad (``signoff/flu_top.power.toml``, written by
``flow/power_sources.py`` from the top's final layout). The feed points are
ideal sources, so the drop in the bumps and the package is not counted. If
the chip's bump map is coarser over the block, the drop analysis must be
run again with the real feed points.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A partition may drop 1.0% and the top's grid 2.0%.
``make ir-split`` holds the sign-off's figures of the two levels to that
split and checks their sum per rail.

The macro powers are those of the specification: 4 mW for each pipe
256x128, 2 mW for each engine 256x128 and 2 mW for each 128x64. At 16 groups
a pipe's macros draw 6 x 4 + 2 = 26 mW and the engine's 8 mW, 112 mW for
the block. The cell power comes from the activity of the testbench's
workload run.

Clock gating and spare cells
----------------------------

From release 1.2 most registers sit behind the kit's integrated clock gate
(ICG), through one wrapper, ``flu_clock_gate``. A pipe has 39 gates over
4,581 of its 5,561 flops, the engine 6 over 3,744 of 4,772 and the top 5
over 398 of 1,722, three on ``clk`` and two on the AXI clock after the test
clock mux. The plan's Clock gating section lists each gate and its enable.
The gates' test enable is ``scan_en``, so a chip-level scan controller
needs nothing more than today: with ``scan_en`` high every gate is open and
every chain shifts, and in capture the gates follow their enables, which
come from scanned flops. Gate-level simulation of the block needs the ICG
cells' models, which the kit's cell models provide.

The block's cell power now follows its activity. By ``make power`` on the
1.2 layouts (TT, typical parasitics, macros apart), the cells draw 25.8 mW
in the testbench's workload run and 15.2 mW while idle after reset and the
table load, against 58.8 mW and 54.9 mW at release 1.1. The release 1.3
figures are in Measured figures. Macro power is the
specification's assumption and does not change.

Release 1.3 orders each scan chain by clock branch, clocks each SRAM
ahead of its leaf's registers (40 ps in a pipe, 80 ps in the engine, at
SS), repairs a partition's hold on its global routes with the kit's delay
cells, and levels the top's gated groups with its free registers. A pipe
holds 2,059 hold buffers (6,956 at 1.2), the engine 414 (2,580) and the top
4,773 (5,064), and within each clock the branches' mean arrivals lie within
15.2 ps of each other at SS on every level (80.0 ps at the top at 1.2),
by ``make hold-classes`` on the sign-off views (runs/hold_1ba586f.rst).
The port registers keep the mean arrival that the budgets count from.

Every level carries spare cells for fixes in the metal layers: groups of
an inverter, a NAND2, a NOR2, an AO22, a scan flop (SDFHx1) and a tie-low
cell, all inputs tied low and outputs open, out of the scan chains and
fixed in place. A pipe has 40 groups (240 cells), the engine 42 (252) and
the top 14 (84). The hand-off lists them with their places in
``LEVEL/spare_cells.txt``. They are counted in the sign-off's cell and area
figures, and the size figures of these notes give them apart.

Clocks
------

=========  ===========================  ==================================
Clock      Pin                          Period
=========  ===========================  ==================================
``clk``    centre of the south edge     888.9 ps in func and mbist,
                                        5.0 ns (200 MHz) in shift
``aclk``   west edge                    1,777.8 ps, ``clk`` divided by two
=========  ===========================  ==================================

The top's tree is a trunk from a root buffer at ``clk``. It passes the
stations along the south strip, which have the tightest budgets, feeds each
partition's clock pin and rises through each channel to the north strip.
Each partition has its tree under its pin, whose insertion delay the trunk
takes from the partition's timing view, and the branches are balanced at SS
so that the registers of all levels are clocked at about the same time:
first on placement estimates, then again on the routed, extracted wires.

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip's tree must therefore clock the
registers that talk to the block at that mean arrival (see Measured
figures). Inside the block the skew of the port registers from that mean is
held to 30 ps.

``aclk`` is made outside the block by dividing ``clk`` by two, and each
rising edge of ``aclk`` must coincide with a rising edge of ``clk``. The two
clocks are timed as synchronous and the block has no synchronizer between
them. The constraints create both clocks at their pins with aligned edges
and no latency, so any skew that the chip adds between them at the pins
comes out of the clock uncertainty (27 ps setup, 8 ps hold). The ``aclk``
branch inside is balanced with the rest of the trunk.

In test mode (``test_mode`` 1) a clock mux behind a wrapper clocks the AXI
domain from ``clk``, so scan has a single clock and ``aclk`` reaches no
register. Shift runs at 5.0 ns, and capture is timed at the same period at
SS and FF by ``make capture-timing``. ``test_mode`` and ``scan_en`` are
static within a mode.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer into its domain, and the registers then reset
synchronously, so both clocks must run while either reset is asserted. The
plan (Resets) derives the minimum lengths from what each reset must clear.

=============  ==================  ==================================================
Reset          Minimum length      Resets alone
=============  ==================  ==================================================
``rst_n``      8 ``clk`` cycles    stations, pipes, engine, MBIST controller,
                                   core-domain registers (KA_PRESCALE, KA_TIMEOUT,
                                   LINK_DRAIN from release 1.1, MBIST_CTRL) and the
                                   core side of table access.
                                   The AXI slave keeps working and sets STATUS[0]
``aresetn``    8 ``aclk`` cycles   the AXI slave, STATUS[0] (to 1) and TAB_TARGET.
                                   Lookups, messages, link-up and the MBIST run go on
=============  ==================  ==================================================

Either reset may be asserted and released at any time, alone or with the
other, in any order. After ``rst_n`` rises the partitions initialize their
tables, the stations take headers again after about 260 cycles, and table
accesses reach the partitions from about 290 cycles. All links stay down
until their first message. Software must clear STATUS[0] (write 1) after the
initialization before it sends a row command. An AXI reset alone opens the
AXI channels again at most 3 ``aclk`` cycles after ``aresetn`` rises. What
each port does during each reset is given in the interface document (Ports
during each reset).

Port budgets
------------

The budgets below are the specification's, given as delays outside the
block. The inside column is what the period leaves for the path between the
pin and its port register, before the setup uncertainty of 27 ps. Each
input assumes a ``BUFx2_ASAP7_75t_L`` driver and each output a 10 fF load,
and the minimum delay outside is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 10 12 16

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside
     - Inside
   * - headers and results
     - ``hdrN_valid``, ``hdrN_data``, ``hdrN_ready``, ``resN_valid``,
       ``resN_data``
     - south
     - ``clk``
     - 578 ps
     - 311 ps
   * - messages
     - ``rm_valid``, ``rm_link``, ``rm_last``, ``rm_data``, ``rm_ready``
     - north
     - ``clk``
     - 400 ps
     - 489 ps
   * - register access
     - ``s_axi_*``
     - west
     - ``aclk``
     - 890 ps
     - 888 ps of 1,777.8 ps
   * - scan, in shift
     - ``scan_in``, ``scan_out``
     - west
     - ``clk``
     - 890 ps
     - 4,110 ps of 5.0 ns

``link_status`` and both resets are asynchronous. Each is bounded by a
maximum delay of one core period (888.9 ps) from the pin to its first
synchronizer flop and has no hold check. Each ``link_status`` bit passes a
two-flop synchronizer, and a change reaches the lookups within 8 cycles.

The functional ports keep their budgets in shift. In func and mbist the idle
scan ports are timed as plain pins with 100 ps outside.

Inside the block each partition has budgets derived from the top's timing.
Each partition input and output is registered on both sides of the boundary,
except the scan ports, ``scan_en`` and ``test_mode``. Of the 862 ps that a
cycle leaves after the setup uncertainty, the top takes 480 ps for its
register's clock-to-output and up to 300 um of repeated wire, and the
partition keeps 382 ps. The shortest outside path is 20 ps. In shift a
partition's scan ports get 1,500 ps outside, for the tester's 890 ps and up
to 600 um of top wire. These budgets come with the hand-off.

Scan
----

Scan is full scan with synchronous resets, and each level has separate
chains. A chain starts and ends at the scan ports of its level and never
crosses a partition boundary anywhere else. The top connects each
partition's chain ends to a pair of top-level scan ports on the west edge,
with repeaters along the way. Each chain holds at most 1,800 flops and is
within 10% of the other chains of its level.

==========  ==========  ===========  ==============================================
Chains      Level       Count        Bits of ``scan_in`` and ``scan_out``
==========  ==========  ===========  ==============================================
0 to 15     pipes       4 a pipe     4p to 4p + 3 for pipe p
16 to 19    engine      4            16 to 19
20, 21      top         2            20 and 21
==========  ==========  ===========  ==============================================

===========  =============  ===========  ===========
Mode         ``test_mode``  ``scan_en``  ``clk``
===========  =============  ===========  ===========
func, mbist  0              0            888.9 ps
shift        1              1            5.0 ns
capture      1              0            5.0 ns
===========  =============  ===========  ===========

In test mode every collar replaces its macro's read data, so the chains see
no macro. A 256x128 collar passes its write data through in the same cycle,
and the pointer file's collar passes the write data of the previous cycle
through a register. Each partition gates its ``scan_out`` with ``scan_en``,
so the partitions' scan outputs are 0 outside shift. The scan flops drive
the chain from their inverted output, so a chain of odd length delivers its
data inverted at ``scan_out``. No chain ends on the first stage of a
synchronizer. The hand-off carries the chain lists, not test patterns.

Memory BIST
-----------

Each macro sits in a test collar, which contains the memory wrapper
(``u_mem``) and inside it the kit macro (``u_macro``). The MBIST controller
in the west strip runs one March C- over all 32 macros at once at 1.125 GHz,
sending one command a cycle to the five partitions over a pipelined bus.
The global macro numbers follow from ``rtl/flu_pkg.sv`` (PIPE_MACROS = 7):

=============  ==============  ==================================  ======================
Global number  Partition       Collar                              Macro
=============  ==============  ==================================  ======================
7p to 7p + 3   pipe p          ``u_reach0`` to ``u_reach3``        ``fakeram_256x128``
7p + 4         pipe p          ``u_weight0``                       ``fakeram_256x128``
7p + 5         pipe p          ``g_weight1.u_weight1``             ``fakeram_256x128``
7p + 6         pipe p          ``u_pointer``                       ``fakeregfile_128x64``
28 to 31       ``u_engine``    ``u_master0`` to ``u_master3``      ``fakeram_256x128``
=============  ==============  ==================================  ======================

Pipe 2's pointer file, for example, is macro 20. The pointer files ignore
rows 128 and above. A run is started and read over AXI4-Lite with these
registers (byte offsets).

=======  ===============  ====  ========================================================
Offset   Name             Type  Fields
=======  ===============  ====  ========================================================
0x008    STATUS           RW    [0] core reset seen (sticky, write 1 to clear),
                                [1] MBIST running, [2] core in reset
0x0C0    MBIST_CTRL       WO    [0] write 1 to start a run
0x0C4    MBIST_STATUS     RO    [0] running, [1] done, [2] failed, [12:8] failing
                                macro, [23:16] failing address
0x0C8    MBIST_CYCLES     RO    [15:0] cycles of the last run, from start to done
=======  ===============  ====  ========================================================

A run goes through these steps:

#. The controller stops the stations, so ``hdrN_ready`` and ``rm_ready``
   fall and table access takes no more requests. Headers already taken get
   their results.
#. Each partition drains its lookups, queued rows and any message being
   applied, and reports idle.
#. The collars switch to test and the March runs, 10 operations an address
   and 2,560 commands in all.
#. The partitions initialize their tables: the reach copies and the master
   table are cleared, the pointers are 0, the weights are 1 and all links are
   down until their next message.
#. The controller releases the stations, and STATUS[1] and MBIST_STATUS[0]
   fall.

The first failing read is kept, the lowest macro number when several fail in
the same cycle, and the run always goes to the end. A table access during a
run ends with SLVERR, and a second start is ignored. After the run software
must load the weights and pointers again, and each link comes back up when
the link layer sends its next message.

For example, software writes 0x00000001 to MBIST_CTRL (0x0C0) and then reads
MBIST_STATUS (0x0C4). A passing run reads 0x00000001 while it goes on and
ends with 0x00000002 (done), and MBIST_CYCLES (0x0C8) then reads the length
of the run, such as 0x00000EF1 (3,825 cycles). A run that finds a stuck bit
in row 0x5A of pipe 2's second weight macro reads 0x005A1305 from the failing
read on and ends with 0x005A1306.
Done and failed are set, the failing macro is 0x13 (19 = 7 x 2 + 5, so
``u_pipe2`` ``g_weight1.u_weight1``) and the failing address is 0x5A. The
same fault in engine bank 2 would read 0x005A1E06 (macro 30).

MBIST_CYCLES counts the whole run with the drain and the initialization, and
stops at 0xFFFF. The plan expects about 2,920 cycles on an idle block and
up to about 4,500 under traffic, against the specification's 20,000.

Link drain
----------

From release 1.1 software can take links out of the lookups at once with
four RW registers, for example before maintenance of a link, without
waiting for its keepalive to expire and without touching the reachability
tables:

=======  ===============  ====  ========================================================
Offset   Name             Type  Fields
=======  ===============  ====  ========================================================
0x050    LINK_DRAIN0      RW    bit b drains link b (links 0 to 31), reset 0
0x054    LINK_DRAIN1      RW    links 32 to 63
0x058    LINK_DRAIN2      RW    links 64 to 95
0x05C    LINK_DRAIN3      RW    links 96 to 127
=======  ===============  ====  ========================================================

Every pipe treats a drained link exactly as a link that is down, and a
destination whose links are all down or drained gets no route. LINK_UP,
the keepalive and the reachability tables go on unchanged, so clearing the
bit puts an up link back into use at once. Every header taken more than
one cycle after the write's response sees the new mask, and none taken
before it. The registers belong to the core domain: a core reset clears
them, an AXI reset and an MBIST run leave them. To keep a link drained
across a core reset, software writes LINK_DRAIN again as soon as the core
registers answer OKAY (8 ``aclk`` cycles after ``rst_n`` rises) and before
it loads the weights. No link comes up before its first message has been
applied.

For example, to take link 37 out of use, software reads LINK_DRAIN1
(0x054), sets bit 5 and writes the word back. Headers taken from two cycles
after the write response on never choose link 37, and lookups of
destinations that reach no other up link return no route. Writing bit 5
back to 0 ends the drain.

Release 1.1 made the drain as an ECO of the top alone on the routed top of
release 1.0.1. From release 1.2 it is ordinary RTL of the top, placed and
routed with the rest, and the ports, pins and outline stay those of 1.0.1
and 1.1. The top's two scan chains hold 861 flops each, as at 1.1.

What the figures rest on
------------------------

The kit's macros have a typical view only. We derate them by 10% where the
cells get 5%, and their inputs need 50 ps of hold at all corners because the
model has one corner. Slacks of paths through a macro and all power figures
therefore rest on that view and are estimates. The macro powers are the
specification's figures, not measured ones. The IR-drop figures rest on the
bump model under Power. At the top, each partition is timed from its timing
view, and the paths across the boundaries are timed with the partitions'
netlists and parasitics only by the flat timing run (``make flat-timing``).

Measured figures
----------------

All figures below are from the release run of 1.3, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` on a clean clone of
1ba586f (runs/signoff_1ba586f.rst), and its hold record
(runs/hold_1ba586f.rst), unless the row names another run.

=============================  ============================================
Figure                         Value
=============================  ============================================
top outline                    626.832 x 251.37 um (2.49:1), 157,567 um2,
                               channels 9.72 to 9.936 um
partition outlines             pipe 114.912 x 214.11 um, engine 87.048 x
                               214.11 um
setup slack at SS              pipe +144.3 ps, engine +160.3 ps, top
                               +26.2 ps, flat +25.5 ps
hold slack (FF)                pipe +7.9 ps, engine +7.7 ps, top +7.4 ps,
                               flat +7.4 ps (+20.6 ps at SS)
mean clock arrival at the      top 403.0 ps (SS) and 240.2 ps (FF); the
registers (flat)               partitions 4.1 ps before to 1.1 ps after it
                               at SS and 3.2 to 13.6 ps after it at FF
                               (30 ps allowed)
static IR drop                 pipe 0.41%, engine 0.38%, top 1.58%; per
                               rail 2.00% (VDD) and 1.93% (VSS)
workload power                 255.4 mW (pipe 56.5 mW, engine 25.1 mW,
                               each with its macros)
cell power of all levels       26.45 mW in the workload run, 16.01 mW idle
hold buffers                   pipe 2,059, engine 414, top 4,773
capture slack                  SS setup 3,881.2 ps and hold +41.8 ps,
                               FF setup 4,395.1 ps and hold +18.2 ps
scan chains                    pipe 3 x 1,390 and 1 x 1,391, engine 4 x
                               1,193, top 2 x 861 flops
spare cells                    pipe 240, engine 252, top 84
MBIST run                      3,825 cycles on the RTL with traffic in
                               flight, 3,824 on the routed netlists
latency and throughput         11 cycles, 4.0 lookups a cycle
drain latency                  new mask from the second cycle after the
                               write's response
=============================  ============================================

Open items
----------

The open items of the project stand in ``signoff/pending``; at release 1.3:

- Global route ends over its adjusted capacity: a full global route of the
  final placement leaves 52 tracks in the pipe and 955 tracks in the top,
  the flow's last incremental route 39 and 736, most of it in the north
  strip where the engine's buses turn into the pipes' pins. Every edge has
  free tracks and detailed routing is clean.
- Cell area, spares apart, is 0.4 to 2.2% over release 1.1's at every
  level, and power 0.65 mW over release 1.2's in the workload (0.83 mW of
  the standard cells idle). Neither changes the outlines or the macro power.
- The top's timing view times each partition from its view. Paths across
  the boundaries are timed with netlists and parasitics only in the flat
  timing reports, which the chip team should use for sign-off of the
  block's neighbourhood.
- The constraints set no limit on clock-path transitions, so the clock slew
  is judged by the sign-off's clock check alone.
- DRC ran on sampled windows of each level, and markers that stock blocks
  also have are not judged.
- The scan shift and four-state simulations carry no cell delays, and
  capture was timed but not simulated.
- Six mutants survive the release draw, within the limits of the mutants
  check, each listed with its reason or with none found.
- The power figures of the partitions come from a four-state simulation in
  which 3.9% of a pipe's pins stay unknown for the whole window and count
  as still.

Hand-off views
--------------

``make signoff`` builds every level from a clean checkout to GDS and runs the
sign-off and the project's checks on it, and ``make handoff`` then collects
the views of those runs into ``build/handoff``:

====================  ===================================================================
View                  Contents
====================  ===================================================================
top GDS               ``flu_top/flu_top.gds``: the top with the routed partitions merged in
partition GDS         ``flu_pipe/flu_pipe.gds`` and ``flu_engine/flu_engine.gds`` as routed
LEF                   the abstract of ``flu_top`` for placing the block, and each
                      partition's abstract, as the top placed it
Liberty               timing views of ``flu_top`` and of each partition at SS, TT and FF,
                      each written in a session of its own corner and from constraints
                      without a driving cell on the clock port
netlists              the routed netlist of each level, as the sign-off run read it
SPEF                  each level's parasitics at SS, TT and FF from the sign-off run
SDC                   each level's constraints by mode (func, mbist, shift, and capture
                      at the top) and corner, as the timer resolved them on the
                      sign-off run's database, so that the reference register of the
                      port budgets is named for that corner
partition budgets     ``flu_pipe_budgets`` and ``flu_engine_budgets`` (text and CSV):
                      each port group with the time taken outside and left inside at
                      888.9 ps, the clock latency at the partition's pin that the
                      budgets assume, and the driver and load
collar map            ``collar_map`` (text and CSV): each of the 32 macros with its MBIST
                      number, partition, macro and collar instance, kind, location and
                      orientation, read from the routed layouts
chain lists           ``scan_chains.txt`` of each level: chain, scan ports, length and
                      flops in order from ``scan_in`` to ``scan_out``
spare-cell maps       ``spare_cells.txt`` of each level: every spare cell with its cell
                      and place, in the level's own coordinates
flat timing reports   the top timed flat on the partitions' netlists and parasitics, at
                      SS and FF in func, mbist and shift: each section's worst paths and
                      each level's clock arrival
capture reports       the top's scan capture analysis at SS and FF
manifest              each file with the commit, the sign-off run and the stage that
                      made it; ``make handoff`` refuses to write it when an input has
                      changed since the sign-off runs
====================  ===================================================================

The top's timing view is written with the partitions' views of the same
corner inside it, and in func mode with ``scan_en`` left free, so that it
keeps the scan arcs for shift. Paths across the partitions' boundaries are
timed with netlists and parasitics only in the flat timing reports.
