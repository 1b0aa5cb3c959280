Mutation runs of the top
========================

The first mutation run of ``flu_top`` (``signoff run signoff/flu_top.toml
--only lock,design,bench,mutants``, at 6e7ff72 with the bench of that hour)
stopped before drawing any mutant, because the lookup run failed on the RTL
as the mutation flow reads it, with no mutant on::

    error run: with no mutant on, run test=lookup of flu_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL cycle 66098: pipe 0 result
    20028002, expected 80028002 for dest 5 hash 0000 mode 0 ...

The same bench passed on the RTL in the simulator, and on the synthesized
and placed pipe in gate simulation, so the two readings of the RTL differed.
A table read added to a scratch copy of the bench showed that the weight
row of destinations 4 to 7 held only its first word in every pipe. We then
read ``flu_pipe`` alone through the same Yosys passes and drove its table
port from a small bench: buffer words 1 to 3 read back 0 after being
written, while the RTL read them back. The row buffer's write,
``row_buffer[32*req_word +: 32] <= req_wdata`` inside an if/else-if chain
with a reset, came out of that reading as a write of word 0 alone.

The fix writes each word at a constant offset under a compare of the word
number, in the pipe's and the engine's table, and the forwarded pointer
byte the same way. The logic is the same, and synthesis, equivalence and
the bench are unchanged by it.

==========================  ==================================  ==================
Run                         Before (6e7ff72)                    After (3d0ef7f)
==========================  ==================================  ==================
lock, design, bench         pass                                pass
mutants, all modules        error: lookup fails with no mutant  24 of 30 caught
mutants, control logic      not drawn                           14 of 20 caught
time                        1 min                               4 min 4 s
==========================  ==================================  ==================

At 24 of 30 the check still fails its bar of 85%. The survivors are a
keepalive age that stops counting on one link, the failing address of pipe
0, the reset value of the engine's table handshake, one sequencer flag, bit
3 of a credit count and the engine's MBIST failure flag; the bench is being
extended to reach them.
