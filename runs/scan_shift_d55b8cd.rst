Scan shift simulation
=====================

We ran ``make scan-shift`` at d55b8cd on every level. For each level the
chain list is first traced through the netlist, and then the simulator
shifts a pattern through every chain at once in four states, with
``test_mode`` and ``scan_en`` at 1, both resets inactive, every other input
at 0 and ``clk`` at 5.0 ns.

The pipe and the engine ran on their routed netlists
(``build/flu_pipe/final/final.v`` and ``build/flu_engine/final/final.v``).
The top is not routed yet, so it ran on the netlist written from its placed
database (``build/flu_top/6_placed.odb``, copied with its chain list at the
start of the run) with the routed pipe netlist under ``u_pipe0`` to
``u_pipe3`` and the routed engine under ``u_engine``. We chose the
partitions' netlists over their RTL because the RTL ties ``scan_out`` to 0,
so the partition chains exist only in the netlists, and the flat top of
about 133,000 standard cells simulated in under 5 s. The cells are the kit's
simulation models with their timing blocks off, and every flop switches 50
ps after its clock edge so that the delta cycles of the clock trees cannot
race the data.

Each chain gets a one at the place of its own number in 32 zeros, then 32
bits of its own LFSR, then ones for the longest chain's length and 16 more
cycles. Every scan_out bit from the cycle at which the chain is full is
compared with the bit that went in the listed length before, inverted when
that length is odd, because every scan flop gives out QN. An unknown bit
counts as an error.

Results
-------

======  ======  ======  ===================  ======  ==============  ======
Level   Chains  Flops   Listed lengths       Cycles  Result          Time
======  ======  ======  ===================  ======  ==============  ======
pipe    4       5,188   4 x 1,297            1,377   pass, no error  2.1 s
engine  4       4,772   4 x 1,193            1,273   pass, no error  2.1 s
top     22      27,116  16 x 1,297,          1,377   pass, no error  4.7 s
                        4 x 1,193, 2 x 796
======  ======  ======  ===================  ======  ==============  ======

The trace found every listed flop in the netlist as a scan flop, in the
listed order from ``scan_in`` to the ``scan_out`` of the same number, and no
scan flop outside the lists. At the top, chains 0 to 15 run through the
pipes (four each, in order), 16 to 19 through the engine and 20 and 21
through the top's own flops, as the interface document gives under
Top-level ports. The whole target took 9 s::

    PASS scan shift: 3 of 3 levels, 30 chains, 37,076 flops shifted, 4,027 cycles in all

Bad inputs
----------

``make scan-shift-bad`` puts each fault of ``tests/cases/scan_bad`` into the
pipe's list or a copy of its routed netlist. All three runs failed, in 6 s.

=====================================  ============================  ==========================
Fault                                  Trace                         Shift
=====================================  ============================  ==========================
flop 600 of chain 1 left out           1,297 flops against 1,296,    64 wrong bits, shifts as
of the list                            one flop on no chain          1,297 flops
flops 10 and 11 of chain 2 exchanged   first difference at flop 10   passes, lengths and data
in the list                                                          unchanged
scan inputs of flop 300 of chains 0    chain 0 ends on               18 wrong bits on each of
and 3 crossed in the netlist           ``scan_out[3]``               chains 0 and 3
=====================================  ============================  ==========================

What was not run
----------------

- The top's routed netlist does not exist yet. The run must be repeated on
  it (``make scan-shift-flu_top`` takes it once it is there).
- The simulation has no delays, so it shows the chains' connections and
  order, not their hold margins in shift, which the sign-off's shift mode
  times.
- Capture and the test clock mux in capture were not simulated.
- The top's flow was rebuilding its placement while these runs were made,
  so its figures hold for the database copied at 03:18.
