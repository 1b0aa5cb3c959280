Engine survivors of release 1.0
===============================

The release run's mutants check left four survivors in ``flu_engine`` (1, 5,
93 and 107) and one engine mutant among the survivors of ``flu_top`` (15). We
worked each one through the interface document and the plan again, without
taking the earlier analysis in ``engine_mutants_c258bdf`` as settled. Mutant
15 now fails the ``one_bank`` run (40b987e). The other four change nothing
that a documented rule bounds at the top's ports, so they stay. The RTL was
not changed.

Each mutation was also applied by hand to a copy of the RTL outside the
repository, and the runs below were repeated there with a probe bound into
the engine that counts the cycles in which the mutant acts, and one that
records every change of the top's outputs.

Mutant 15, caught
-----------------

``rtl/engine/flu_engine_credits.sv:37``: bit 3 of pipe 3's credit count is
read as 0 in ``available``, so a count of exactly 8 reads as no credit (9 to
16 keep another bit). The engine then stops at 8 unwritten rows in pipe 3
and never uses the other 8 credits. With random lookups this costs a cycle
now and then (the message of the ``tables`` run that changes every row took
1,053 cycles instead of 1,044, well inside 512 + C + 64). With every lookup
of a pipe on one bank the plan says that rows pile up in its queue until
they hold all 16 credits. ``one_bank`` now checks that in each of its four
messages with one pipe loaded. The message changes 64 rows of bank 1, and
the 16th of them (destination 61, master row 15) must be in an idle pipe
when a row read is sent 2 x 16 + APPLY_MARGIN = 96 cycles after the last
beat. The design sends that row about 30 cycles after the last beat, with
the last credit of the loaded pipe. The mutant sends it about 270 cycles
after, because from the ninth row on each row waits for a credit that the
loaded pipe returns once every 32 cycles::

    mutant copy:   fail run/test=one_bank: BENCH FAIL cycle 24941: pipe 3 loaded: changed row 16 of its
                   busy bank (dest 61) not in pipe 0 96 cycles after the last beat
    design:        pipe 3 loaded: changed row 16 of its busy bank (dest 61) in pipe 0 96 cycles after the last beat
                   PASS  bench        16 of 16 items passed, 61 s
    mutants.csv:   15,all,caught,test=one_bank,"rtl/engine/flu_engine_credits.sv:37: bit 3 of 'count[p]' stuck at 0, ..."

Mutant 1, equivalent at the top
-------------------------------

``restart`` loses its reset and takes ``finish`` at every edge. ``finish``
needs ``applying``, which the reset clears at its first edge, so ``restart``
can only be 1 at the second edge of a reset, where the keepalive and the
counters are still in reset themselves. Only the age of the link, which has
no reset, is cleared, and that link is expired, so its age is not used again
before its next message clears it anyway. A difference at the engine's pins
needs a reset of exactly one edge. The top's reset synchronizer holds the
partitions' ``rst_n`` low for at least two cycles, also for a pin pulse that
it catches on one edge only, so no input of the top can produce it. A core
reset timed so that the engine's registered reset fell exactly at the edge
where ``finish`` was 1 (reset started at each of 13 cycles around the end of
a message) left the top's outputs identical cycle for cycle. The run also
read LINK_UP, MSG_COUNT and MSG_ERRORS right after the reset and sent four
more messages. The interface document now states the partitions' reset
length (99586bd).

Mutant 5, one cycle of MBIST drain
----------------------------------

``drained`` no longer waits for a beat in the engine's input register. The
term matters in one cycle only: with the buffer free the beat is stored in
the cycle it waits, and a beat that completes a message cannot be there when
the hold is registered, because the controller raises ``bist_hold`` only when
the message station is empty. The window opens when an MBIST run starts
while a message is applied, with exactly one beat of the next message in the
engine's input register and none in the station. The engine's ``bist_idle``
then rises one cycle earlier and the whole run ends one cycle earlier
(MBIST_CYCLES 3,817 instead of 3,818), with the beat stored and its message
completed after the run in both. No document fixes the drain to the cycle
(the plan gives about 30 cycles), so no check can tell. The window opens in
none of the 12 runs. The interface document now names the beat in the
engine's idle condition (99586bd).

Mutant 93, longer application
-----------------------------

The write port takes the older slot again, rewriting the row it already
wrote, and the younger slot waits for its write-back until the older one has
sent its rows. Rows go out in the same order and the master ends the same.
The application takes longer when the older slot holds two or more changed
rows (655 to 693 cycles for 521 changed rows in ``tables``, 593 to 633 for
407 in ``workload``), and not at all for a message that changes no row or
every row (518, 1,040 and 1,044 cycles in both). All of it stays within the
documented bound of 512 + C + 64.

Mutant 107, equivalent at the top
---------------------------------

The engine's table request no longer counts as busy in ``drained``, so its
``bist_idle`` could rise under a request taken just before the hold. The
top's table access performs one access or register write at a time, and it
refuses table accesses from the write to MBIST_CTRL until the hold is
released. The engine therefore never holds a table request while its
registered ``bist_hold`` is 1, and ``drained`` is used nowhere else. The
window opens in none of the 12 runs. At the engine's own pins the mutant
breaks the partition rule that ``bist_idle`` cannot rise while a table
request is outstanding, but the bench drives the top and does not reach
inside it.

Results
-------

==============================  =================  =================
Check                           Release 1.0        After (99586bd)
==============================  =================  =================
engine mutants, all modules     28 of 30           28 of 30
engine mutants, control logic   18 of 20           18 of 20
top mutants, all modules        29 of 30           30 of 30
top mutants, control logic      17 of 20           17 of 20
bench, 12 runs in Verilator     5.7 s              5.3 s
==============================  =================  =================

The bench times are the sum of the runs' wall times on a shared machine, and
``one_bank`` still ends at 25 us. The top's three control survivors lie in
the pipe's table access and were not part of this work. The sign-off's
gatesim check was not run on this bench. We repeated ``one_bank`` by hand on
the engine's synthesized and routed netlists of release 1.0, whose RTL is
unchanged, from three random starts and from all ones, and it passed in all
eight. The top's netlists were not run.
