Engine mutants with the extended bench
======================================

The mutation check of ``flu_engine`` (``signoff run signoff/flu_engine.toml
--only mutants -j 4``) failed with the bench of 5750135. It caught 24 of the
30 mutants drawn over all modules, against 26 asked, and 17 of the 20 in
control logic::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    survivor 1 (all): rtl/engine/flu_engine_sequencer.sv:141: u_bist.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_sequencer.restart
    survivor 5 (all): rtl/engine/flu_engine.sv:248: '!beat_waiting' stuck at 1 in '!rm_ready && !beat_waiting', in the logic of u_bist.drained
    survivor 7 (all): rtl/engine/flu_engine_bist.sv:37: u_bist.data inverted
    survivor 8 (all): rtl/engine/flu_engine_credits.sv:37: bit 0 of a constant inverted in 'count[p]', in the logic of u_credits.available
    survivor 18 (all): rtl/engine/flu_engine_keepalive.sv:81: bit 3 of 'age[i] + 1'b1' inverted, in the logic of u_keepalive.age
    survivor 26 (all): rtl/engine/flu_engine_sequencer.sv:252: u_sequencer.busy_next[0] stuck at 0 in 'busy_next == 2'b10', in the logic of u_sequencer.older
    survivor 93 (control): rtl/engine/flu_engine_sequencer.sv:153: '!older' inverted, in the logic of u_sequencer.write_slot
    survivor 95 (control): rtl/engine/flu_engine_reassembly.sv:99: u_reassembly.take stuck at 1 as the condition of 'end else if (take) begin', in the logic of u_reassembly.current_link
    survivor 107 (control): rtl/engine/flu_engine_table.sv:112: u_table.busy stuck at 0

Cause and fix
-------------

Each caught survivor needed a check that the bench did not make yet. Every
new check follows from the plan and the interface document, and the RTL was
not changed. The bench changes are 6c4e5a0 and c258bdf, and the same check
with them gives these lines of ``mutants.csv``::

    7,all,caught,test=mbist_fault,rtl/engine/flu_engine_bist.sv:37: u_bist.data inverted
    8,all,caught,test=one_bank,"rtl/engine/flu_engine_credits.sv:37: bit 0 of a constant inverted in 'count[p]', ..."
    18,all,caught,test=keepalive,"rtl/engine/flu_engine_keepalive.sv:81: bit 3 of 'age[i] + 1'b1' inverted, ..."
    26,all,caught,test=one_bank,"rtl/engine/flu_engine_sequencer.sv:252: u_sequencer.busy_next[0] stuck at 0 in 'busy_next == 2'b10', ..."
    95,control,caught,test=messages,"rtl/engine/flu_engine_reassembly.sv:99: u_reassembly.take stuck at 1 ..."

* Mutant 7 inverts the data background in the engine alone. Its banks then
  write and compare the inverted background, so a stuck bit still fails at
  address 0, one March element later, and the report did not change. The
  ``mbist_fault`` run now also sticks one bit at 0 in all 28 macros at once.
  The first failing read is then the first r1 read of address 0, the same
  command in every macro, and MBIST_STATUS must name macro 0. With the
  mutant the engine's banks fail on the r0 read before it, and macro 24 is
  reported.
* Mutant 8 gates pipe 0's broadcast with pipe 1's credit count. The
  ``one_bank`` run loaded pipes 0 and 2 together and then 1 and 3, so a
  loaded partner pipe still stopped the broadcast. Each pipe is now loaded
  alone. Pipe 0 then overruns its queue, the lost rows return no credit, and
  the message is never applied.
* Mutant 18 flips bit 3 of link 125's age at each tick, so the link expires
  one or two ticks after the timeout is lowered to 8. The ``keepalive`` run
  only checked that every link falls in time. It now reads LINK_UP three
  ticks of 64 cycles after lowering the timeout, and every link whose age
  cannot have reached 8 must still be up. The bound counts one tick of the
  old 65,536-cycle period after the restart, one more for each period since,
  one for the shortened tick and one for each 64 cycles after it. All 128
  links fall under it, and the run fails if one does not, because the
  lookups take every link as up until the check.
* Mutant 26 takes a newly allocated sequencer slot as the older one, so its
  rows leave before the rows still waiting in the other slot. Changed rows
  are sent in destination order, and a pipe writes the rows of one bank in
  the order they came, so a pipe that has shown the new bit of a destination
  must show it for every earlier changed destination of that bank. The
  lookup check now keeps that rule while a message is applied. The
  ``one_bank`` run catches the mutant, where rows of the busy bank reach a
  pipe one every 32 cycles.
* Mutant 95 lets the current link follow the input register when no beat
  is taken. The bench held ``rm_link`` between beats. It now drives random
  link numbers, ``rm_last`` and data whenever ``rm_valid`` is low, and the
  ``messages`` run leaves an idle cycle before one beat in four, so the
  mutant cuts its own messages.

Survivors
---------

The four mutants that survive change nothing that the ports can show under
the documents' rules.

* Mutant 1 drops the reset of ``restart``. That register takes ``finish``
  in every cycle, and ``finish`` is 0 from the second edge of a reset, since
  ``applying`` is reset. The keepalive ages and the counters that use it are
  reset themselves, and an age is not used again before a restart clears it.
  A difference would need an internal reset of one edge, and the minimum of
  8 ``clk`` cycles gives at least 7. The proof had not decided it within its
  time.
* Mutant 5 drops ``!beat_waiting`` from the engine's drained condition. A
  beat in the input register with the buffer not full is taken in the same
  cycle, so the term acts for one cycle. The engine's ``bist_idle`` rises
  one cycle early, and the March starts one cycle early. The documents give
  the drain only as about 30 cycles, so no check can tell.
* Mutant 93 (control) writes the older slot back again with the row it
  already holds, and the younger slot waits for its write-back until the
  older one has sent its rows. Only the application time grows, from 655
  to 693 cycles for 521 changed rows in the ``tables`` run, within the
  bound of 512 + C + 64.
* Mutant 107 (control) drops the table request from the engine's busy flag.
  The sequencer is busy from the cycle after a row command is accepted, so
  ``bist_idle`` can rise for one cycle. The controller waits for every
  partition to be idle for 4 cycles in a row, and nothing changes.

Results
-------

==============================  =================  =================
Check                           Before (5750135)   After (c258bdf)
==============================  =================  =================
engine mutants, all modules     24 of 30           28 of 30
engine mutants, control logic   17 of 20           18 of 20
top mutants, all modules        28 of 30           29 of 30
top mutants, control logic      17 of 20           17 of 20
pipe mutants, all modules       26 of 30           27 of 30
pipe mutants, control logic     17 of 20           17 of 20
bench, 12 runs in Verilator     pass, 5.5 s        pass, 5.1 s
==============================  =================  =================

The engine's check now prints ``fail pending/all: nothing fails under the
pending row flu_engine:mutants:all: remove the row``, so it passes once that
row leaves the pending list. The top's figures before are those of its last
recorded run and were not repeated with the old bench, and the top's and
the pipe's figures after are from the bench of 6c4e5a0. The pipe's figures
before were run on a copy of the checkout with the bench of 5750135. The
top's remaining survivor in all modules is bit 3 of an engine credit count
read as 0. These runs did not include gate simulation. A whole sign-off run
of the engine made meanwhile in ``build/signoff/flu_engine`` with the bench
of 6c4e5a0 passed gatesim on both netlists from all four starts, and its
mutants check gave the same 28 of 30 and 18 of 20.
