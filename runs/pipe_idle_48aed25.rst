Pipe bench for the MBIST idle rule
==================================

The mutants check of ``flu_pipe`` left 24 and 105 because they change
``bist_idle`` alone, and the top's MBIST controller waits for every partition
to be idle for 4 cycles in a row. Mutant 24 lets the flag rise while the only
lookup in flight is at stage 5, and mutant 105 holds it at 1 after reset.
Both break the partition port rule, so the pipe's own bench got a
``bist_idle`` run, which the sign-off runs as a second entry of its extra
bench. The bench change is 48aed25, and the RTL was not changed.

The run
-------

The run drives headers, broadcast rows on the engine's 16 credits and table
requests, and raises ``bist_hold`` in 40 rounds. A round ends with the
stations drained before the hold, with one header or one table request alone
when the hold arrives, with headers still offered under the hold, or with
rows of one bank arriving during the drain. Every tenth round also raises
``bist_en`` and then sends ``bist_init`` under the hold. In every cycle the
bench checks that ``bist_idle`` is 0 unless ``bist_hold`` was 1 two cycles
before, and while a lookup, a row or a table request is in flight. Work that
arrives in cycle k counts from k + 2, since the pipe registers its inputs and
``bist_idle`` leaves a flop. It counts up to and including its result, its
``bc_credit`` or its ``tab_done``. The flag must also stay 0 for 256 cycles
after reset and after ``bist_init``, and it must rise for 4 cycles once the
work has stopped. The run also checks that every result leaves 10 cycles
after its header and that ``hdr_ready`` is 0 two cycles into the hold. It
takes 4,442 cycles.

Each check was seen to fail on a copy with one change to ``flu_pipe``:
``queue_empty``, ``!table_busy``, ``!search_busy`` or ``!init_busy`` taken
out of ``bist_idle``, the flag held at 0, ``!bist_hold_q`` taken out of
``hdr_ready``, or the result a cycle early.

Results
-------

``signoff run signoff/flu_pipe.toml --only design,bench,coverage,mutants -j 4``
on the checkout and on copies with each mutation made by hand::

    design   mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    design   mutants control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    design   24,all,caught,flu_pipe_tb.test=bist_idle
    design   93,control,caught,flu_pipe_tb.test=table_bus
    design   98,control,survived
    design   105,control,caught,flu_pipe_tb.test=bist_idle
    copy 24  run test=bist_idle of flu_pipe_tb does not pass: BENCH FAIL cycle 432: bist_idle 1 with 1 lookups in flight
    copy 105 run test=bist_idle of flu_pipe_tb does not pass: BENCH FAIL cycle 11: bist_idle 1 without bist_hold two cycles before

The extra bench does not count at a release, where the design's own bench
gives 96.7 % and 85 %, and 24 and 105 stay uncaught there.

Both runs of the pipe bench also passed in Verilator on the synthesized and
the routed netlists of the release, each from all ones and from three random
starts. The cells were the kit's models, with the flip-flops written as
behavioral models in the build folder because Verilator takes no UDP
tables. These runs are not the sign-off's gate simulation.

Mutant 98
---------

Mutant 98 takes the reset off ``bist_init_q``, which then loads
``bist_init`` at every edge. The interface says that ``bist_init`` is 0 at
every edge at which the partition's registered reset is low. At those edges
the mutant loads 0, as the reset does, and at every other edge the two
flops load the same value. Every user of ``bist_init_q`` is reset itself
while the registered reset is low. So no input sequence that the interface
allows tells the mutant from the design. A ``bist_init`` pulse at the last
edge of the registered reset would, since the initialization after reset
then restarts one cycle later, but the top never sends one. The survivor
stays.

Found on the way
----------------

* A table request that reaches a drained pipe under the hold shows on
  ``bist_idle`` a cycle later than a header or a row. The flag is 1 in the
  second cycle after ``tab_valid`` and 0 in the third, when the request is
  refused. A probe that sent requests under the hold failed 8 times in 115
  requests. The top's table access stops before the hold, so the committed
  run stops its requests then too.
* The interface does not say how long a row's credit may follow its write.
  The run counts a row as queued until its credit. That is stricter than
  the rule for a pipe that counts a row as done at its write.
