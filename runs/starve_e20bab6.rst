Starving row before a software reach read (e20bab6)
==================================================

Up to release 1.3 a software reach read that waited for its bank held the
bank against the write queue, whatever the queue's oldest row of that bank
had waited, and the table took any slot in which the lookup left the bank
free. With every lookup on one bank, such a read took the slot that had
been forced for a row at its 32-cycle limit. The row asked again two cycles
later and was written in its 34th cycle of waiting, and ``hdr_ready`` fell
three times in 29 cycles. The documents of 1.3 described that case as
allowed. Commit e20bab6 serves the row first and brings the documents back
to at most two forced slots in any 32 cycles.

Fix
---

The queue flags each bank whose head row has waited ``STARVE_CYCLES -
FORCE_LEAD`` cycles (``starving``, from its registers alone). The pipe
shows such a bank to the table as busy, and the read's claim no longer
closes it to the queue. The row is written in the slot, and the read asks
again two cycles later and is served by its 34th cycle. No flop was added,
and the table's slot decision still does not feed the queue's write
enables.

Test
----

``tb/flu_pipe_starve_tb.sv`` (``+test=starve``) drives one pipe at its pins
for 6,000 cycles: a valid header in every cycle, all on reach bank 3 in
mode 0 or 1, reach reads of bank-3 rows 2 to 5 cycles after each
``tab_done``, and rows of bank 3 broadcast 24 to 119 cycles apart. It fails
on more than two ``hdr_ready`` low cycles in any 32, and on a row that is
not written by its 32nd cycle of waiting, seen at bank 3's collar and
counted from the bench's own queue model. It also checks every read's data
and bounds each read at 40 cycles from ``tab_valid`` to ``tab_done``.

Seeds 1 to 20, run in the simulator on the RTL of 4a66454 (before) and of
e20bab6:

=========  ================================================  ==========
Seeds      Before                                            After
=========  ================================================  ==========
1 to 20    BENCH FAIL on every seed, first failure between   BENCH PASS
           cycles 325 and 483: three forced slots in 32      on all 20
           cycles (for example 381, 409, 411 at seed 2),
           or a row written in its 34th cycle of waiting
=========  ================================================  ==========

``tests/cases/starve_bad`` keeps the old order as a patch, and ``make
bench-gaps-bad`` shows the bench failing on it (cycle 456, a row written in
its 34th cycle) and passing on the RTL with seeds 1 and 2. The bench is an
extra bench of the pipe's sign-off configuration, so the coverage and
mutants checks run it; a release counts the top's bench alone.

The pipeline model now takes the same order and bounds a row's wait at 4
edges, the shrunk 32nd cycle. The old order breaks that bound in a trace of
10 steps. With the new order the model passes with the two-cycle gap
between requests (2,682,448 states in 114 s, ``make model-murphi``) and also
with no gap (4,074,432 states, a trial run outside make).

What was not run
----------------

- No formal proof of the bound of two forced slots in 32 cycles at full
  size. The plan derives it, the bench tests it with one busy bank, and the
  model checks a row's wait at a shrunk size.
- The bench leaves one cycle for a row that moves up from the queue's array
  after the row before it is written, since the documents count a row's
  wait in its bank's head register.
- The top's bench still checks two forced slots in 32 cycles and has no run
  in which a reach read meets a row at its limit; it passed unchanged.
