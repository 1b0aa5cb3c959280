Power of release 1.3: the attempts on the target (flow of 1ba586f)
===================================================================

Release 1.3 asks for power no worse than release 1.2's: at most 254.7 mW
in the workload by the sign-off, and at most 15.18 mW for the standard
cells while idle by ``make power``. Its release run gave 255.35 mW and
16.01 mW (runs/signoff_1ba586f.rst). This record holds the cause as
measured and the three attempts at it. None met the target, and the
release keeps the flow of 1ba586f. Every figure rests on the macros'
typical-only views and the specification's macro powers, so they are
estimates.

How it was measured
-------------------

Each attempt was a copy of the repository at the flow of 1ba586f with
the release's layouts as its build, rebuilt by make from the first stage
that the change touches at 4 or 8 threads, and the top rebuilt on the new
partition views (the pipe of attempt 3, rebuilt from global route at the
top's 8 threads, gave the same power as at 4). Power is the sign-off's power
check alone (``signoff run CONFIG --only power``, a partial run) on each
level: the block's workload figure is four pipes, the engine and the top's
own cells, the sum that the top's sign-off reports (1.2: 4 x 56.351 +
25.193 + 4.091 = 254.688 mW; 1.3: 4 x 56.529 + 25.098 + 4.137 = 255.352
mW). Hold buffers, setup and cell counts are the flow's own final reports;
no whole sign-off ran on an attempt. The split of a pipe's clock buffers
into those that toggle in every cycle (no gate above them) and those behind
a gate was made by a scratch script on the final databases, with each
buffer's power from the power check's instance table.

The cause
---------

The chain order of 1.3 (runs/hold_1ba586f.rst, trial A) did not move the
pipe's registers: global placement is the same as 1.2's, and the registers'
bounding box under each of the 39 gates is the same to 0.1 um. It moved
other cells in the placement repair, some gates among them
(``u_pointer.u_gate_check`` went from 15 to 35 um off the centroid of its
flops), and the tree builder then made a different top of the tree. The
first gate is clocked at 156 ps at SS instead of 131 ps, the whole tree is
22 ps later (248.6 to 268.8 ps against 226.6 to 246.8 ps by the tree
builder), and it holds 349 buffers against 301.

The extra power lies in the part of the tree that toggles every cycle:

=======  ========================  =========================  ===========
Pipe     Buffers with no gate      Buffers behind a gate      Sign-off
         above, power              above, power               pipe power
=======  ========================  =========================  ===========
1.2      91, 0.919 mW              217, 0.423 mW              56.351 mW
1.3      118, 1.077 mW             238, 0.442 mW              56.529 mW
=======  ========================  =========================  ===========

The top's own cells draw 4.137 mW against 4.091 mW, with 84 clock buffers
against 55 since its gates were moved up their branches for the branch
spread target, and the engine draws 25.098 mW against 25.193 mW.

The three attempts
------------------

1. The pipe's tree built to 75 ps of slew at SS (runs/hold_1ba586f.rst,
   trial J): 56.39 mW a pipe, about 254.8 mW for the block. The top then
   took about 650 more hold buffers and missed its area, so it was not kept.

2. Each clock gate moved to its registers before the tree is built
   (``CLOCK_GATE_PLACE``, flow/clock_tree.tcl), in the pipe and the engine:

   =============================  ========  ============  ========  ========
   Gates at                       Pipe      Pipe tree     Engine    Block
   =============================  ========  ============  ========  ========
   middle of the bounding box     56.55 mW  319 buffers
   centroid                       56.46 mW  330 buffers   25.22 mW  255.01 mW
   =============================  ========  ============  ========  ========

   The centroid took the always-toggling part of the pipe's tree to 97
   buffers (0.981 mW), but its latency stayed at 250.9 to 268.5 ps, and
   the engine drew 0.12 mW more with 124 tree buffers against 137. The top
   on these views drew 3.955 mW and kept +8.5 ps of setup at SS on the
   flow's report (target +22.4 ps). Not kept.

3. Power pricing in global placement, the placement repair and the tree
   (``POWER_PRICE=1``, tools/hooks/power_price.tcl): the place-and-route
   tool's own price of power in area, under which it also prices the
   registers' clock pins by their clocks and lines the registers up for
   their clock.

   ==========================================  ========  ========  =========  ==========
   Levels priced                               Pipe      Engine    Top's own  Block
   ==========================================  ========  ========  =========  ==========
   pipe and engine, top not                    56.43 mW  25.17 mW  3.971 mW   254.85 mW
   pipe and top, engine of 1.3                 56.43     25.10     4.041      254.85
   pipe alone, engine of 1.3                   56.43     25.10     4.033      254.84
   ==========================================  ========  ========  =========  ==========

   In the pipe the tree came to 289 buffers, 87 of them always toggling
   (0.998 mW), and 237.4 to 256.1 ps. The engine's tree came 25 ps later
   and drew more. Flow figures of the pipe: 2,400 hold buffers, +134.1 ps
   at SS, 4,023.2 um2 of cells without spares (1.3: 2,059, +138.7 ps,
   4,009.3 um2). The top on the priced pipe and the engine of 1.3 kept
   +21.1 ps of setup at SS (target +22.4 ps), 4,646 hold buffers. With the
   gates at their centroid as well, the pipe gave 56.43 mW (the same tree);
   at a price of 2 with the gates at their centroid, 56.47 mW. Not kept.

The best, the priced pipe alone, leaves the block 0.14 mW over its target.
Its standard cells' idle power by ``make power`` is in the table below.

==========================  ===============  ================  ===========
Idle, standard cells        1.2              1.3               Attempt 3,
                                                               pipe alone
==========================  ===============  ================  ===========
make power                  15.18 mW         16.01 mW          15.51 mW
==========================  ===============  ================  ===========

Found on the way
----------------

The top's global-route stage stopped on the views of attempts 2 and 3 (no
branch head above ``u_core_access.cfg_prescale[0]``): the balance had hung
that group's gate on a net above its tap, which took it out of its branch.
The walk up now ends at the branch's head (9de2421). Every level rebuilt
from global placement with that fix and both switches off gave the final
DEF and netlist of the release.
