Top clock tree and routing (918dbc6 to aab32ec)
===============================================

The top was taken from placement through its clock tree, routing, an ECO and
GDS on the routed partitions' views. Figures are the flow's own, at SS and FF
with the flow's extraction, and rest on the typical-only SRAM views inside
the partitions, so they are estimates.

Clock tree
----------

With the partitions' routed views the tree builder sees each partition's
insertion delay (189 ps for the pipe, 142 ps for the engine, SS). Left to
itself it clocked the top's registers between 357 and 566 ps and the
partitions' pins at 124 to 218 ps:

::

    [WARNING CTS-0928] By the timer the registers of clk lie 241.3 ps apart
    [WARNING CTS-0928] By the timer the registers of aclk lie 245.5 ps apart

A clock path to a result station register ran 294, 246, 304, 246, 143 um
along the south strip, and the test clock mux drove the AXI registers with
no tree at all. The trunk of ``flow/clock_trunk.tcl`` replaced it. Three
faults showed on the way:

- The stations' placement regions pushed every new clock buffer in the
  south strip out to the region edges, so the trunk removes them first.
- Repeaters every 45 um cost about 35 ps each; every 90 um halved the count
  for nearly the same delay per stage.
- Balancing to within 8 ps with buffers of about 19 ps each ran away (328
  buffers, every branch at 770 ps); the rule now adds a buffer only where a
  branch is a whole buffer early.

The test clock, taken down the west strip, came 617 ps late and set the
target for every branch, so it now comes off the nearest riser and sets no
target. Final balance at the tree stage:

=============  ===========  =====================================
Branch         Late at SS   Note
=============  ===========  =====================================
north 0 to 3   409 to 418   via the risers
south 0 to 3   401 to 419   delay buffers ahead of the taps
u_pipe0 to 3   403 to 421   pin arrival plus 189 ps inside
u_engine       421          pin arrival plus 142 ps inside
axi            413          ``aclk`` through the mux
test           518-531      test modes only
=============  ===========  =====================================

Routing
-------

========================================  ===============================  ==================================
Run                                       Result                           Fix
========================================  ===============================  ==================================
north strip 15 um                         104 edges short of tracks,       north strip 25 um: none short
                                          tightest over the engine
partitions at the floorplan's sites       1,854 block pins without         origins on a 0.432 um grid
                                          access (DRT-0073)
rows up to the partitions                 15,340 shorts on M1 and M2,      rows stop two sites short
                                          rails 1 nm into the blocks
final                                     0 router violations
========================================  ===============================  ==================================

Timing and ECO
--------------

After routing, five hdr0 input paths missed setup at SS. Each carried eight
hold buffers from the repairs before routing, about 170 ps at SS, while its
hold slack at FF was 48 ps:

::

    Startpoint: hdr0_data[24] (input port clocked by clk)
    Endpoint: u_hdr_station0.out_data[24]$_DFFE_PP_
      port_buffer, hold10416, hold6044 .. hold6048, hold10339,
      two AO32 of the skid mux, hold10433
    slack -20.2 (VIOLATED)

At FF the south strip's registers sit about 19 ps later against the north
strip's than at SS, because their branches were padded with delay buffers,
which shrink more from SS to FF than the trunk's long wires do, and the
port reference lies in the north strip. The ECO stage (``flow/eco.tcl``)
takes hold buffers off failing setup paths as far as hold allows and routes
the changed nets again:

=========  ===========  ==========  ===========  ===========  =======  ==============
Stage      SS setup     SS TNS      SS hold      FF hold      DRC      Cells (with
                                                                       fill)
=========  ===========  ==========  ===========  ===========  =======  ==============
routed     -20.1        -172.6      +26.4        +9.5         0        25,512 (logic)
ECO        +1.1         0           +26.4        +9.5         0        25,465 (logic)
final      +1.1         0           +26.5        +9.6         0        147,806
=========  ===========  ==========  ===========  ===========  =======  ==============

Scan capture (test mode, AXI domain on ``clk``) then passes register to
register with +26.5 ps hold at SS and +9.6 ps at FF. Output ports in
capture missed hold by up to 8.8 ps against the mean arrival, which the test
clock's late branch moves; the capture analysis now leaves ports to the
shift mode's budgets.

Not checked here: the sign-off command's own view of the top, flat timing
across the levels, and the top's IR drop, which need its whole run.
