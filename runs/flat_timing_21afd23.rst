Flat timing across the levels
=============================

We timed the placed top flat with the routed partitions under it
(``make flat-timing``). The top's netlist is written from its placed DEF,
``u_pipe0`` to ``u_pipe3`` share the pipe's final netlist and ``u_engine``
takes the engine's. Each partition was extracted from its final DEF with the
kit's RC rules and read by instance with ``read_spef -path``. The top is not
routed, so its nets carry the placement estimate. The top's SDC was read in
func and mbist, at SS and at FF, one session for each, on two threads.

The partitions' clocks are propagated through their own trees. The top has
no tree yet, so its registers and ports are clocked at the ideal edge.

Results
-------

Worst slack in ps. The func and mbist modes give the same figures, since
the SDC differs only in the test modes.

==================  ========  =======  ========  =======
Paths               SS setup  SS hold  FF setup  FF hold
==================  ========  =======  ========  =======
whole design        -14.9     -97.9    +196.1    -79.3
top to partition    +321.9    -97.9    +514.2    -79.3
partition to top    -14.9     +206.9   +271.9    +112.5
engine to pipe      +207.8    +151.4   +418.2    +67.9
pipe to engine      +290.5    +285.7   +539.8    +165.1
==================  ========  =======  ========  =======

The total negative slack is -41.5 ps for setup and -17,395.6 ps for hold
at SS, and -19,748.6 ps for hold at FF. The four sessions took 7 minutes.

Against the top's own placed timing on the early partition views (SS, ideal
clocks, placement parasitics):

=========================  =========  ========
Run                        WNS (SS)   Hold
=========================  =========  ========
top placed, views          +122.1     +17.8
flat, SS                   -14.9      -97.9
flat, FF                   +196.1     -79.3
=========================  =========  ========

Cause
-----

Every failing path crosses a partition boundary with the top's ideal clock
at one end and a partition's tree at the other. The pipe's tree puts its
registers about 190 ps after the clock pin at SS. The early views that the
top was placed on were written before the partitions had trees, so the top
never saw that insertion. The worst hold path runs from ``scan_in[0]`` into
the pipe's first chain::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_pipe0/u_bist.bist_fail_addr[1]$_DFF_P_
       59   34.0   50.5   64.6  193.8 ^ u_pipe0/clkbuf_leaf_45_clk/Y (BUFx10_ASAP7_75t_L)
                              118.0   data arrival time
                              215.9   data required time
                              -97.9   slack (VIOLATED)

The worst setup path is the other side of the same offset, from the end of
a chain in ``u_pipe3`` to ``scan_out[15]`` with its 100 ps outside in func.
The launch comes 188.8 ps late and the path arrives at 776.8 ps against
761.9 ps required.

The fix belongs to the top's clock tree, which must reach the top's own
registers and ports about as late as the partitions' registers, since it is
meant to allow for each partition's insertion. Hold buffers added to the top
now would no longer be needed once that tree is built, so nothing was
changed, and the check stays open until the top has its tree and routing.

What is weak or unchecked
-------------------------

- The top's wires are the placement estimate and its clock is ideal, so the
  top side of every boundary path is optimistic.
- The timer propagates a clock only from its source, so the partitions are
  clocked by a copy of ``clk`` on their root buffers. The wire from each
  partition's clock pin to its root is left out, and the roots are given a
  20 ps slew at both corners in place of the top's clock net, which has no tree.
- The installed open router cannot read the final databases (their schema
  is newer), so the partitions were read and extracted from their DEFs. That
  extraction gives the pipe's clock nets about four times the capacitance of
  its own final report (12.6 fF against 2.3 fF on ``clkbuf_0_clk``), and
  the pipe's insertion reads 194 ps here against 130 ps there. This was not
  resolved, so the offset above may be up to about 60 ps too large. The
  hold failure would remain.
- The shift and capture modes were not run.
- ``make flat-timing-bad`` reads a folder with the top's SPEF alone, and the
  run stops at ``Error: cannot read file .../no_spef/flu_pipe.spef.``
