Interface statements checked against the RTL
=============================================

Before eleven statements on ports and registers went into the interface
document, we checked each of them on the RTL at 832a5bf in simulation. The
RTL, the testbench and the layout were not changed. We used two probe
benches that stay outside the repository, so make does not rebuild the
figures below, and each probe printed its own PASS or mismatch lines:

* a copy of ``tb/flu_tb.sv`` with a monitor on ``rm_ready`` and the eighth
  beat at the ports, in the ``tables``, ``one_bank`` and ``messages`` runs
* a directed bench of ``flu_top`` with monitors on the header pins, the
  pipe's ``hdr_ready`` and force requests, the AXI channels, the core side,
  the MBIST controller and the keepalive prescaler. It applied resets
  released just after an edge and at a falling edge, register writes with
  every bit set, access pairs through the core side, an MBIST run with a
  stuck bit in pipe 1's reach bank 2, prescale changes below and above the
  running count, accesses during a core reset, and every lookup of pipe 0
  on one reach bank with back-to-back software reads of that bank

Application time
----------------

The bench counts the application time from the edge that takes the eighth
beat to the first edge at which ``rm_ready`` is sampled 1, and the monitor
gave the same figures as the bench for every message. Counted to the edge
at which ``rm_ready`` becomes 1, each figure is one less.

==========================================  ==================  ==================
Message                                     To the sample edge  To the rising edge
==========================================  ==================  ==================
no row changed, ``tables``                  518                 517
every row changed, ``tables``               1,040 and 1,043     1,039 and 1,042
every row changed, one bank, ``one_bank``   8,207               8,206
==========================================  ==================  ==================

The documents' three figures therefore all count to the sample edge, and
the interface now states that counting once.

Results by statement
--------------------

==================================  ========================================================
Statement                           Seen
==================================  ========================================================
32-cycle rule at the pins           each forced slot shows one cycle after the pipe's, 1,699
                                    of 1,699 slots, never two in a row. With back-to-back
                                    reach reads of the busy bank, 43 windows of 32 cycles
                                    held three, for example pipe slots at 1962 (software
                                    read), 1987 and 1989 (the same queued row twice, its
                                    first slot taken by the next read)
core leaves reset                   at the third ``clk`` edge after ``rst_n`` rises in both
                                    releases, and the 288 cycles start at the next edge
bits outside the fields             every write with all bits set read back only its fields
MBIST registers during a run        MBIST_CYCLES counted up from 0. Failed rose 7 cycles
                                    after the failing read was issued, and MBIST_STATUS
                                    read 0x00000905 from then to the end of the run
row buffers through a run           all five unchanged, no change in any cycle of the run
core-side order                     in order. Answered 6 cycles after the access ahead, or 8
                                    after a LINK_DRAIN write. Reads of KA_* and the MBIST
                                    registers and a write of MBIST_CTRL with bit 0 clear
                                    were answered 2 cycles after they were taken, ahead of
                                    an earlier core-side access
lower KA_PRESCALE                   below the running count, a tick at the response and the
                                    ages up one edge later. Above it, the period ended at
                                    the new length
stations at an MBIST start          the last header and beat taken at the response edge,
                                    none after it until the run ended
ports at the end of a run           all five rose together, 4 cycles after STATUS[1] fell
accesses in a core reset            SLVERR for all listed, OKAY for writes of MBIST_STATUS,
                                    MBIST_CYCLES and TAB_TARGET
==================================  ========================================================

Four of the statements as first drafted did not match, and the documents
say what was seen instead: at most three forced slots in 32 cycles, not
two, and a queued row served by its 34th cycle when a software read takes
its slot; a lowered prescale that only shortens the period unless the count
has passed it; a last header taken at the response edge; and accesses that
bypass the core-side order. The plan derives the bound of three slots. It
is not proved, and the probe found no window with four.

Not checked: a release of ``rst_n`` close to an edge, where the
synchronizer can add an edge (hence the third or fourth edge), and test
mode. The top's testbench checks the 32-cycle rule with a bound of two
slots in 32 cycles, and none of its runs makes a software reach read take
a queued row's slot, so that case is only in the probe.
