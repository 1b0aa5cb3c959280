Pipe mutants with the extended bench
====================================

The mutants check of ``flu_pipe`` in the release run caught 27 of the 30
mutants drawn over all modules and 17 of the 20 in control logic. It left
7, 24 and 28 (all) and 93, 98 and 105 (control). This record answers all of
them but 93. The bench change is 8179ba9, and ``signoff run
signoff/flu_pipe.toml --only design,bench,mutants -j 4`` on it gives::

    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    7,all,caught,test=pointer,"rtl/pipe/flu_pipe_pointer.sv:111: u_pointer_rmw.dest_3[7] stuck at 1 in 'dest_3[9:3] == dest_2[9:3]', ..."
    24,all,survived,,"rtl/pipe/flu_pipe.sv:574: valid_stage[5] stuck at 0 in 'valid_stage == '0', in the logic of bist_idle ..."
    28,all,caught,test=one_bank,"rtl/pipe/flu_pipe_queue.sv:274: bit 0 of a constant inverted in 'head_wait[b] == WAIT_W'(STARVE_CYCLES - FORCE_LEAD)', ..."
    98,control,survived,,"rtl/pipe/flu_pipe.sv:163: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of bist_init_q"
    105,control,survived,,"rtl/pipe/flu_pipe.sv:572: the value after 'bist_idle <= 1'b0;' stuck at 1, in the logic of bist_idle"

Cause and fix
-------------

The RTL was not changed. Each mutation was also made by hand in a copy of
the checkout and run with ``--only design,bench``.

* Mutant 7 reads bit 7 of the destination one ahead as 1 in the compare
  that puts the new pointer of a mode-1 lookup into a software row read
  directly behind it. A read of a row with bit 7 set then shows the pointer
  of the destination in the row with bit 7 clear. The pointer run read only
  the rows of its hot destinations, which never formed such a pair. It now
  sends every header as a mode-1 cell of one destination with bit 7 clear
  and reads the row that differs in bit 7 alone, twice in pipe 0 and once
  in the other pipes. Under full load the read gets the forced slot, which
  comes right behind such a cell. No lookup uses the row that is read, so
  each byte must read back as it was. On the copy::

      BENCH FAIL cycle 11485: pointer read pipe 0 dest 680 gave 48, not a value that the pointer held (1 of them, 26 to 26)

* Mutant 28 asks for bank 2's forced slot when its count reaches 28, not
  29, so a queued row of bank 2 is written after 31 cycles instead of 32.
  The draw changed the compare of bank 2 alone. The ``one_bank`` run only
  loaded banks 0 and 1. It now loads pipe 0 alone with every lookup on
  bank 2 and then on bank 3, each with a message that changes 48 rows of
  that bank, so the plan's lower bound of 32 x 48 = 1,536 cycles applies.
  The design took 1,551 cycles on both banks. A copy with the mutation in
  bank 2 of pipe 0 alone gave::

      BENCH FAIL cycle 29053: message of link 100 with 48 changed rows applied in 1502 cycles, expected 1536 to 2112

  The same change made to every bank of every pipe already failed the old
  bench, at 7,950 cycles for the 1,024-row message against 8,192.

Survivors
---------

The bench sees only the top's ports, and these three mutants change
nothing there. Mutants 24 and 105 break the partition port rule for
``bist_idle``, which a bench of the pipe alone could check.

* Mutant 24 lets ``bist_idle`` rise while the only lookup in flight is at
  stage 5. In the next cycle that lookup is at stage 6 and the flag is 0
  in the design and the mutant alike, so it can only rise for single
  cycles. The MBIST controller acts on the flags only after every
  partition has been idle for 4 cycles in a row, so no start, enable or
  release moves.
* Mutant 105, as the check applies it, ties the input of ``bist_idle`` to
  1 after the reset gate, so pipe 0's flag is 1 in every cycle. The
  controller then waits for the engine and pipes 1 to 3 alone. Every
  reason for pipe 0 to be busy is covered by them. Its queued rows hold
  engine credits, and the engine is not idle until they are back. Its last
  lookup was taken before the hold and read the macros within 2 cycles,
  while ``bist_en`` reaches the pipe at least 9 cycles after the hold.
  A row command cannot be in the pipe at the start, because TAB_CMD and
  MBIST_CTRL are both writes and the slave takes one write at a time.
  A TAB_DATA access ends within 3 cycles, before the hold reaches the
  partitions. Its 256-cycle initialization ends before the controller's
  288. A copy with pipe 0's ``bist_idle`` tied to 1 passed all 12 runs,
  with MBIST_CYCLES at 3,825 as in the design.
* Mutant 98 drops the reset of ``bist_init_q``, which then loads
  ``bist_init`` at every edge. The top's MBIST bus registers take the core
  reset one edge before the pipe registers it, so ``bist_init`` is 0 at
  every edge at which the pipe's registered reset is low. The interface
  document now says so under its partition port rules.

Mutant 93 (control) is left for a test of its own.

Results
-------

==============================  =================  =================
Check                           Before (f302712)   After (8179ba9)
==============================  =================  =================
pipe mutants, all modules       27 of 30           29 of 30
pipe mutants, control logic     17 of 20           17 of 20
bench, 12 runs in Verilator     pass, 336 us       pass, 340 us
==============================  =================  =================

The figures before are those of the release run, whose bench equals that
of f302712. The sums of the runs' wall times were 5.6 s before and 4.7 s
and 6.2 s in two runs after, with other runs sharing the machine. These
runs did not include gate simulation or coverage, and the gate netlists
were not built for them.
