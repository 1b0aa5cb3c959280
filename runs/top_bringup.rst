Top on early abstracts
======================

The top was taken through the flow with the partitions as hardened blocks,
from early abstracts: the LEF and SS and FF timing views of the placed
pipe, and of a stand-in engine with the real port list and its four master
banks, because the engine's RTL did not elaborate yet. The top's own logic
(stations, synchronizers, AXI4-Lite block, table access, MBIST controller)
is the real RTL. The figures say that the scripts work, not what the top
will time at.

The first checks stopped on 152 AXI registers with two clocks. Synthesis
builds the test clock mux glitch free, as an OA222 with the consensus term
``clk + aclk``, so with ``test_mode`` held at 0 the timer still passes
``clk`` to the AXI domain::

  OA222x2 u_axi_clock_mux._03_ (.A1(!test_mode), .A2(clk), .B1(test_mode),
                                .B2(aclk), .C1(clk), .C2(aclk))

Synthesis now keeps the wrapper's instance path, and the SDC stops the
unselected clock at the mux output with ``set_sense -stop_propagation``:
``clk`` in the functional modes and ``aclk`` in the test modes.

The second finding was the idle scan ports in func. With half a period
outside, pipe 3's chain ends missed by up to 98.5 ps over the 600 um to the
west edge. They are now timed as plain pins with 100 ps outside, and the
limits name that budget for the functional modes.

==================  ========  ========  =====
Mode                WNS (ps)  TNS (ps)  Hold
==================  ========  ========  =====
func                +103.1    0         +18.8
mbist               +103.1    0         +18.8
shift               +768.1    0         +18.8
capture, SS         +768.1    -         +18.8
capture, FF         +818.2    -         +4.2
==================  ========  ========  =====

The worst functional path is the header station's ready flop to
``hdr3_ready`` against the 578 ps budget. The die is 618.6 x 233.3 um
(2.65:1), with channels of 10 um and pins under their partitions. Eleven
gaps in the checks remain, all from the stand-in engine: its constant BIST
outputs, and ``bc_dest[1:0]``, which it ties low.

The capture analysis with the AXI block clocked 400 ps late fails hold at
FF by 386 ps, as the case it covers would in silicon. With ideal clocks the
real design cannot show that case yet: it needs the built clock tree.
