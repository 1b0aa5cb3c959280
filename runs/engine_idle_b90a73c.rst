Engine bench for the MBIST idle rule
====================================

The mutants check of ``flu_engine`` runs the top-level bench with the engine
as ``dut.u_engine``, and left 1, 5, 93 and 107. Mutant 5 lets ``bist_idle``
rise with a beat in the engine's input register, and mutant 107 lets it rise
with a table request outstanding. The top never opens either window (see
``engine_survivors_40b987e``), but both break the engine's own port rules.
The engine therefore got a bench of its own at its pins,
``tb/flu_engine_tb.sv``, which the sign-off runs as an extra bench with two
runs. The bench change is b90a73c, and the RTL was not changed.

The run
-------

The bench drives a stream of whole messages on the message input, returns
each broadcast row's credit from every pipe 4 cycles after ``bc_valid`` (the
shortest delay), 4 to 10 cycles after it or 4 to 63 cycles after it, one
credit a pipe in a cycle, and sends table requests as the top's table
access does (one at a time, 7 cycles or more after ``tab_done``, with the
fields random outside the ``tab_valid`` cycle). A table request is sent
early in the initialization after reset and the hold rises before the
initialization ends. Then 24 rounds of traffic each end with the hold:

* after the stations stop, with rows possibly still out,
* with a beat taken on every edge as the hold rises, so the second beat
  after it waits in the input register under the registered hold,
* with one table request alone, the hold in its ``tab_valid`` cycle or up
  to three cycles after it,
* with three table requests and offered beats under the hold,
* while a message is applied, with the first beat of the next message
  waiting behind it, at a random point of the application,
* while rows return slowly, followed by ``bist_en`` and a ``bist_init``
  under the hold.

In every cycle the bench checks that ``bist_idle`` is 0 unless ``bist_hold``
was 1 two cycles before, with a beat in the input register, while a
complete message is not yet counted in ``msg_count``, while any pipe owes a
credit, with a table request outstanding (up to and including its
``tab_done``) and during the 256 cycles of an initialization. As in the
pipe's bench, an input taken at edge k counts from the ``bist_idle`` that
leaves its flop at edge k + 1, and a row counts from its ``bc_valid``. The
initialization counts from the third edge after ``bist_init``. The flag must
rise for 4 cycles within 2,000 cycles of each hold. The run also checks
that ``rm_ready`` is 0 two cycles into the hold, that each request gets
exactly one ``tab_done`` with ``tab_err`` 1 exactly when it met the hold or
named a table other than 0, that a refusal comes within 2 cycles and any
other answer within 1,100, and that MSG_ERRORS stays 0. The two runs
(``+test=bist_idle`` and ``+seed=3``) take 7,549 and 6,462 cycles.

Each check was seen to fail in Verilator on a copy of the RTL with one
change. Mutant 5 and mutant 107 fail the beat and the table request check.
The others were ``bist_idle`` without the hold, the flag held at 0,
``all_back`` taken out of ``drained``, ``initializing`` taken out of the
sequencer's busy, ``msg_count`` never counting, ``!hold`` taken out of
``rm_ready``, the hold taken out of the table's refusal, the row write's
``row_done`` removed, an extra ``tab_done`` at the row command's accept and
MSG_ERRORS counting every applied message. The watchdog was not seen to
fail.

Results
-------

``signoff run signoff/flu_engine.toml --only design,bench,coverage,mutants -j 4``
on the checkout and on copies with mutant 5 or 107 made by hand::

    design    mutants all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    design    mutants control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    design    1,all,survived
    design    5,all,caught,"flu_engine_tb.test=bist_idle,seed=3"
    design    93,control,survived
    design    107,control,caught,"flu_engine_tb.test=bist_idle,seed=3"
    copy 5    run test=bist_idle of flu_engine_tb does not pass: BENCH FAIL cycle 365: bist_idle 1 with a beat in the input register
    copy 107  run test=bist_idle of flu_engine_tb does not pass: BENCH FAIL cycle 267: bist_idle 1 with a table request outstanding

=============================  ============  =========
Check                          Before        After
=============================  ============  =========
engine mutants, all modules    28 of 30      29 of 30
engine mutants, control logic  18 of 20      19 of 20
=============================  ============  =========

The extra bench does not count at a release, where the top's bench alone
gives 93.3 % and 90 %, and 5 and 107 stay uncaught there. The bench was not
run on the release netlists. The release build holds no synthesized netlist
of the engine, and the routed one would need cell models that Verilator
reads, which we did not write for this run.

Mutants 1 and 93
----------------

Mutant 1 takes the reset off ``restart`` and ``restart_link``, which then
load ``finish`` and ``link`` at every edge. ``finish`` needs ``applying``,
which the first edge of the registered reset clears. So ``restart`` differs
only after that first edge, and at the second edge the counters and the
keepalive are in reset themselves. The one state that it still changes is
the age of the restarted link, and that link is expired by the reset, so
its age is not used before its next message clears it. The interface holds
a partition's ``rst_n`` low for at least two cycles, so no allowed input
tells the mutant apart. A probe outside the repository drove four messages
into the engine alone and reset it for 2 or 3 cycles at each of 25 edges
around each message's end. All 200 traces of every output matched the
design. A one-cycle reset at the edge where ``finish`` is 1 gave a
different trace in all four cases, as expected. The survivor stays.

Mutant 93 writes the older slot again when only the younger one is ready,
rewriting a row that it has already written with the same data. The younger
slot then waits until the older one has sent its rows. The rows leave in
the same order with the same contents, and the master ends the same,
because a slot's data changes only at its capture and a software row
command waits for both slots to empty. Only the application time grows,
and the interface gives no exact application time, only its bound of
512 + C + 64 cycles. So no input sequence at the engine's pins tells the
mutant apart from the design by a documented rule. The survivor stays.

Found on the way
----------------

* The mutant 5 window of the earlier record, a beat of the next message
  waiting behind a message whose application ends under the hold, is
  driven but not checked. The interface does not tie that beat's move into
  the buffer to any pin, so the bench counts it only until ``msg_count``
  shows the end, where the design's ``bist_idle`` rises a cycle later than
  the mutant's. The bench catches mutant 5 with a beat taken right after
  the hold is registered instead.
* The engine's ``bist_idle`` is still 1 in the second cycle after
  ``bist_init``, since the pulse passes two flops before the initialization
  starts. The interface does not say when the initialization starts, so the
  check counts its 256 cycles from the third edge. The top's controller
  waits 288 cycles after ``bist_init`` in any case.
* The credit check counts a credit one edge earlier than the engine can use
  it, so it is looser than the design by one cycle.
