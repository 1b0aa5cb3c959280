Pipe placed at 7f265f4
======================

The first clean run of ``flu_pipe`` on its full RTL, from a checkout of
7f265f4, through ``make flu_pipe-report flu_pipe-check flu_pipe-equivalence``.
Timing is at SS with ideal clocks and placement parasitics, so the figures
are estimates. The macros have typical-only views and carry a 10% derate.

Synthesis gave 22,364 cells (22,358 without buffers and ties), 5,702 of
them flops. The outline came out at 117.9 x 204.1 um of core (120.1 x
206.3 um die) against the plan's 107 x 204, because the cell area is
3,649 um2 with the scan flops counted, not the 2,640 of the estimate.

=============  ========  ========  =====  ===========  ========  =====
Mode           WNS (ps)  TNS (ps)  Hold   Overflow     Util.     DRC
=============  ========  ========  =====  ===========  ========  =====
func           +55.7     0         +11.9  0.0999       52.3%     n/a
mbist          +55.7     0         +11.9  0.0999       52.3%     n/a
=============  ========  ========  =====  ===========  ========  =====

The worst paths run from the eligible register behind the bank mux into
the per-group weighting (edge 3 to edge 4)::

  u_banks.eligible[9]   -> u_weigh.share_4[1][5]    55.7
  u_banks.eligible[65]  -> u_weigh.share_4[8][3]    61.4
  u_banks.eligible[42]  -> u_weigh.share_4[5][5]    62.6
  u_table.tab_rdata[1]  -> tab_rdata[1] (output)    65.8

They are logic depth, not wire: the eligible bits fan out to the group
count and the weight product in one cycle. The table read-back register
lies in the hub while its pins are on the north edge, which costs 316 ps
from clock to pin against the 382 ps budget. The pointer read-modify-write
(macro read, forwarding compare, increment, write back through the collar)
has 104 ps, and the reach read paths into the collar compare over 280 ps.
mbist holds the registered BIST enable and its worst path is the same
weighting path.

The scan chains came out at 1,425 and 1,426 flops, and ``scan_en`` has a
tree of 302 buffers with a fanout of 24 at most. The floorplan check passed
(utilization 52.3%, macros R0 and MY, pins on their sides), and the placed,
stitched netlist proved equal to the RTL in 6 s.

Stage times on 6 threads: synthesis 4 s, floorplan 1 s, scan swap under
1 s, global placement 6 s, stitching under 1 s, repair 4 s, checks and
reports 4 s, equivalence 7 s.

Not checked here: clock tree, hold with a built tree, routing, parasitics
from extraction, the FF corner.
