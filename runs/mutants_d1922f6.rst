Surviving mutants of release 1.0 and their tests
================================================

The mutants check of release 1.0 passed on every level but left 14
survivors: pipe 7, 24, 28, 93, 98 and 105, engine 1, 5, 93 and 107, and top
15, 97, 100 and 109. For release 1.0.1 we worked each one through the
interface document and the plan, added a test wherever a documented rule
tells the mutant apart, and wrote down the reason where none does. The RTL
and the mutant draw were not changed, and the draw depends only on the RTL,
so the numbers below are those of both releases.

Every new check was written from the interface document. Each was seen to
fail on a copy of the checkout with the mutation made by hand and to pass
on the design, with ``signoff run ... --only design,bench`` (and coverage
and mutants for the partitions' own benches). The details of each are in
the records named in the last column.

The top's bench sees only the top's ports, and it already has the twelve
runs that the sign-off command allows, so its new checks went into existing
runs. Two partitions got a bench of their own at their pins
(``tb/flu_pipe_tb.sv`` and ``tb/flu_engine_tb.sv``), which their sign-off
configurations run as extra benches. An extra bench counts in the coverage
and mutants checks of an ordinary run but not at a release, so the release
figures below count the top's bench alone.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 5 24 26 27 12

   * - Level
     - Mutant
     - Mutation
     - What it changes
     - Caught by, or why not
     - Record
   * - pipe
     - 7
     - bit 7 of the destination one ahead read as 1 in the pointer row
       compare
     - a software pointer read right behind a mode-1 lookup shows that
       lookup's pointer in the row that differs in bit 7 alone
     - ``+test=pointer``: every header goes to one destination with bit 7
       clear, and the row that differs in bit 7 is read
     - pipe_mutants_8179ba9
   * - pipe
     - 28
     - bank 2's forced slot one count early
     - a queued row of bank 2 waits 31 cycles, not 32, so an application
       with every lookup on bank 2 ends under the plan's lower bound
     - ``+test=one_bank``: pipe 0 loaded alone on banks 2 and 3, 48 changed
       rows against the bound of 1,536 cycles
     - pipe_mutants_8179ba9
   * - pipe
     - 24
     - stage 5 ignored in ``bist_idle``
     - the pipe's ``bist_idle`` rises for one cycle with a lookup in
       flight; the controller waits for 4 idle cycles in a row
     - the pipe's bench, ``+test=bist_idle``; at the top's ports none
     - pipe_idle_48aed25
   * - pipe
     - 105
     - ``bist_idle`` held at 1
     - the pipe always reports idle; every reason for it to be busy also
       holds another partition busy
     - the pipe's bench, ``+test=bist_idle``; at the top's ports none
     - pipe_idle_48aed25
   * - pipe
     - 93
     - row-buffer write data taken in every cycle, not with ``tab_valid``
     - a buffer write held during initialization stores a later cycle's
       data
     - the pipe's bench, ``+test=table_bus``; at the top's ports none,
       since the top holds the fields until ``tab_done``
     - this record
   * - pipe
     - 98
     - ``bist_init_q`` without its reset
     - nothing: ``bist_init`` is 0 at every edge where the pipe's
       registered reset is low
     - none, equivalent under the interface's partition reset rule
     - pipe_idle_48aed25
   * - top
     - 15
     - bit 3 of pipe 3's credit count read as 0
     - a count of exactly 8 reads as no credit, so the engine stops at 8
       queued rows, not 16
     - ``+test=one_bank``: the 16th changed row must reach an idle pipe 96
       cycles after the last beat
     - engine_survivors_40b987e
   * - top
     - 97
     - the reach test dropped from ``refused``
     - at the pipe's pins, a reach row write is accepted
     - none at the top: the top's own table access refuses it first; the
       pipe's ``table_bus`` run checks the same rule at the pipe's pins
     - this record
   * - top
     - 109
     - the whole refusal term dropped
     - at the pipe's pins, table 3 and reach writes are accepted
     - as for 97
     - this record
   * - top
     - 100
     - ``start || bounce`` held at 1
     - at the pipe's pins, a request held during initialization is dropped
     - none at the top: the top sends no request before 288 cycles, after
       the pipe's 256; ``table_bus`` checks it at the pipe's pins
     - this record
   * - engine
     - 5
     - a beat in the input register ignored in ``drained``
     - the engine reports idle one cycle early when MBIST starts with one
       beat of the next message waiting; the run ends a cycle earlier
     - the engine's bench, ``+test=bist_idle``; at the top's ports only
       MBIST_CYCLES moves by one, which no document fixes to the cycle
     - engine_idle_b90a73c
   * - engine
     - 107
     - the table request dropped from the engine's busy flag
     - ``bist_idle`` can rise under a table request taken just before the
       hold
     - the engine's bench, ``+test=bist_idle``; at the top's ports none,
       since the top sends no table request then
     - engine_idle_b90a73c
   * - engine
     - 1
     - ``restart`` without its reset
     - nothing: a difference needs a partition reset of one edge, and the
       top's synchronizer holds it for at least two
     - none, equivalent under the interface's rule that a partition's reset
       lasts two cycles or more
     - engine_survivors_40b987e
   * - engine
     - 93
     - the write-back takes the older slot again
     - message application takes longer (655 to 693 cycles for 521 changed
       rows), rows and tables unchanged
     - none: within the documented bound of 512 + C + 64, rows and tables
       unchanged
     - engine_survivors_40b987e

Three mutants (pipe 7 and 28, top 15) are now caught by the top's bench.
Five more (pipe 24, 93 and 105, engine 5 and 107) are caught at the
partitions' pins, where each breaks a written port rule, but not at the
top's ports. The remaining six (pipe 98, engine 1 and 93, top 97, 100 and
109) change nothing that the top's ports can show under the interface's
rules, and four of them (pipe 98, top 97, 100 and 109) lie in logic that the
top never exercises. All eleven that survive at the release bars stay listed
in ``signoff/pending``.

The interface document gained the rules that these tests rest on where it
had been silent: a partition takes a table request's fields with
``tab_valid`` alone, a refused table access changes no table or row buffer,
the partitions' reset lasts at least two cycles and the top's stations and
MBIST bus are 0 while it is low, a beat in the engine's input register keeps
the engine from being idle for MBIST, and a table request that meets the
hold is answered when a pipe's initialization ends.

Results
-------

The release run of 1.0.1 (runs/signoff_430d167.rst) counts the top's
bench alone:

==============================  =================  =================
Check                           Release 1.0        Release 1.0.1
==============================  =================  =================
pipe mutants, all modules       27 of 30           29 of 30
pipe mutants, control logic     17 of 20           17 of 20
engine mutants, all modules     28 of 30           28 of 30
engine mutants, control logic   18 of 20           18 of 20
top mutants, all modules        29 of 30           30 of 30
top mutants, control logic      17 of 20           17 of 20
==============================  =================  =================

Its survivors are pipe 24 and 93, 98 and 105 (control), engine 1 and 5,
93 and 107 (control), and top 97, 100 and 109 (control). Ordinary runs
that add the partitions' benches gave pipe 30 of 30 and 19 of 20 (98
left) and engine 29 of 30 and 19 of 20 (1 and 93 left), in runs made on
the branches of those benches before they were merged.

Weaknesses found on the way
---------------------------

* The pipe's check of a pointer read accepts any value that the pointer held
  while the access was open, so a read of the destination's own row that
  misses the lookup right ahead would pass.
* No run checks that a TAB_DATA write during the initialization after a
  core reset is still performed (``reset_core`` writes but never reads it
  back), and the refusals at the AXI ports are checked for two of the
  refused cases only.
* A table request that meets the hold leaves a pipe's ``bist_idle`` at 1 in
  the second cycle after its ``tab_valid``; the top never sends one, and the
  interface now says so. The pipe's bench stops its requests before the
  hold, as the top does.
* The engine's bench cannot see mutant 5's second window (a beat behind a
  message whose application ends under the hold), and it counts a credit
  as back one edge earlier than the engine can use it.
* The partitions' benches were run on the release 1.0 pipe netlists with
  Verilator and our own flip-flop models (pipe, both runs, four starts
  each), not by the sign-off's gate simulation. The engine's bench was not
  run on netlists.
