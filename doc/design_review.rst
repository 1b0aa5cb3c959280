Doily-FLU design review
=======================

The plan was reviewed by working concrete cases through it, at its limits,
in error cases and at mode changes, and by recomputing its budgets. Each row
gives the failing case, its severity, the fix now in the plan and the
interface document, and the test or run that covers it. Rows DR-1 to DR-10
come from the first review, rows R2-1 to R2-5 from a second reading of the
plan, row M-1 from the pipeline model, row R3-1 from a review of the
first hand-off, and rows R4-1 onwards from a review of the 16-group weight
path and pipe floorplan by a reviewer given only the specification and the
revised Memories, Floorplan, Timing and Weight groups sections. Rows D-1
to D-12 come from a review of the link drain of release 1.1, by a reviewer
given only the requirements and the new sections of the interface document
and the plan. Rows R5-1 to R5-5 come from a reading of releases 1.0.1 and
1.1 as a block owner would read them, and rows G-1 onwards from a review of
the clock gating, spare cells and threshold voltage of release 1.2 by a
reviewer given only the requirements and those sections of the plan.
Testbench runs are named by their ``+test`` argument, and the
drain runs of release 1.1 also by their ``+drain`` argument, which the
testbench of release 1.1, locked from release 1.2, adds to five of the
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Mode-1 cells A and C to one destination with one slot between them.
       A's write-back landed two edges after its read, but forwarding only
       looked one stage back, so C read the row before A's write and both
       cells used pointer 5.
     - high
     - The incremented pointer is written at edge 3, straight from the
       increment through the collar. The cell directly behind forwards from
       the pointer register, and a cell two behind reads the written row.
     - ``make model`` (pipeline model), ``+test=pointer`` at gaps of 0 to 3
       slots
   * - DR-2
     - A software weight write went through the credited broadcast queue and
       returned a credit that the engine had never spent. The engine later
       sent nine rows into eight free entries and a pipe lost a reach row.
     - high
     - Credits are returned only for broadcast rows. A software request
       holds its own register in the partition.
     - ``make model`` (messages model), ``+test=tables``
   * - DR-3
     - The keepalive age restarted when a message was complete, about 1,000
       cycles before its rows reached the pipes. A link that timed out while
       reaching destination 300 came back up without it, and cells for 300
       went to it meanwhile.
     - high
     - The age restarts only when the message's last row has been written in
       all four pipes, which the engine sees as all credits back.
     - ``make model`` (messages model), ``+test=keepalive``
   * - DR-4
     - Software got the pointer file's write port at edge 2 in a cycle where
       an earlier mode-1 cell wrote back, so one of the two writes was lost.
     - high
     - A software pointer access is an operation in a slot with no header,
       ordered and forwarded like a lookup.
     - ``make model`` (pipeline model), ``+test=pointer``
   * - DR-5
     - An AXI reset alone cleared the keepalive timeout, which was held in
       the AXI domain. With the timeout at 0 every link fell and every
       lookup returned no route.
     - high
     - KA_PRESCALE, KA_TIMEOUT and MBIST_CTRL are core-domain registers,
       reset by ``rst_n`` alone.
     - ``+test=reset_axi``
   * - DR-6
     - Words 0 and 1 of a row were written, a core reset cleared the row
       buffer, and words 2 and 3 and the row command then got OKAY, so a row
       with links 0 to 63 cleared was committed. A weight written 20 cycles
       after the reset was then overwritten by the initialization.
     - high
     - A sticky AXI-domain flag (STATUS[0]) is set through the core reset and
       the initialization after it, until software clears it. While it is
       set, row commands and row-buffer reads end with SLVERR. No table
       request is served before the initialization ends.
     - ``+test=reset_core``
   * - DR-7
     - One write queue retired one row a cycle, so a bank conflict lost the
       slot for good: 0.75 rows a cycle under random load, and a few rows
       every 32 cycles with every lookup on one bank. With dest[9:8] banking,
       a system of 256 modules put every lookup on bank 0.
     - medium
     - Banks on dest[1:0], the oldest row of every free bank is written in
       the same cycle, the queue is eight entries deeper than the credit
       round trip, and the plan derives the message rate from the bus for
       random lookups and for one busy bank.
     - ``+test=workload``, ``+test=one_bank`` (a message that changes every
       row took 8,207 cycles)
   * - DR-8
     - A beat with a new link number in the middle of a message dropped the
       partial message and then also the good message that followed, because
       reassembly waited for that message's ``rm_last``.
     - medium
     - A beat with another link number starts a new message with itself as
       the first beat.
     - ``make model`` (messages model), ``+test=messages``
   * - DR-9
     - With the clock entering at the north edge, about 250 ps of latency to
       the south stations seemed to come out of the 311 ps south budget.
     - medium
     - Not a fault, because the port budgets count from the mean clock
       arrival and only the port registers' skew from that mean (30 ps)
       binds. The clock pin moved to the centre of the south edge anyway, so
       the trunk passes the tightest ports.
     - sign-off clocks check (port register skew) and slack check of
       ``flu_top``
   * - DR-10
     - The kit's models of both macros OR the write data into the row, and
       the 128x64 model has one port and no mask. A cleared reach bit never
       cleared, and March C- failed in simulation.
     - medium
     - The repository carries its own behavioural models, 1RW for the
       256x128 and 1R1W with a mask and two clocks for the 128x64.
     - testbench on RTL and netlists, ``+test=mbist`` passing and
       ``+test=mbist_fault`` finding a stuck bit
   * - R2-1
     - Master and pipes hold bit L = 1 for destination 5. Software writes
       the master row with bit L = 0, which was not broadcast. Link L's next
       message reports 5 unreachable, the master bit is already 0, so the row
       counts as unchanged and is never sent, and the pipes keep sending
       cells for 5 to L. A software write between the sequencer's read and
       write-back of that row was also lost.
     - high
     - Software master writes go through the engine's row sequencer, between
       row updates and never between a row's read and its write-back, and the
       written row is always broadcast to all four pipes. The pipes' reach
       copies are read only for software.
     - ``+test=tables`` (a software master write that clears a bit, then a
       message), ``make model`` (messages model)
   * - R2-2
     - In capture (``test_mode`` 1, ``scan_en`` 0) the AXI flops are clocked
       from ``clk`` through the test clock mux and the longer tree to the west
       strip, so they clock later than the core flops. A short core-to-AXI
       path can then fail hold, which no mode times, and scan patterns
       capture wrong values although shift and both functional modes pass.
     - high
     - A capture analysis of our own: ``test_mode`` 1, ``scan_en`` 0, AXI
       domain on ``clk``, 5.0 ns, setup and hold at both corners, and its
       violations fixed.
     - ``make capture-timing``
   * - R2-3
     - A broadcast row for destination 9 with bit M = 1 waits in pipe 0's
       queue when MBIST starts. After the run the tables are cleared and then
       the queued row is written, so pipe 0 keeps bit M = 1 while the master
       has 0, and no later message repairs it. Lookups between edges 1 and 3
       when the collars switched read test data and returned wrong results.
     - high
     - The controller raises ``bist_hold``. The stations stop taking headers
       and beats and table access stops taking requests. Every partition
       drains and raises ``bist_idle``, and only then ``bist_en`` rises.
       Afterwards ``bist_init`` clears the master and reach copies and the
       pointers, sets every weight to 1 and takes every link down until its
       next message, and only then ``bist_hold`` is released.
     - ``+test=mbist`` (run started with traffic and queued rows in flight)
   * - R2-4
     - ``hdr0_valid`` stays high and no reach rows change. A software pointer
       access to pipe 0 waits for a slot with no header, which never comes,
       so the AXI response never comes and every later table access to that
       pipe is blocked. No AXI reset length could clear it.
     - high
     - The 32-cycle rule covers every software table access of a pipe
       (pointer, weight and reach read). A request asks for a free slot
       after 29 cycles of waiting, ``hdr_ready`` falls for one cycle, and the
       slot reaches the macros by its 32nd cycle, or by its 34th for a reach
       read that yields the slot to a row of its bank at the limit.
     - ``+test=pointer`` (a pointer access under full header load)
   * - R2-5
     - The lowest timeout only had to exceed one message's application time.
       Each message takes at least 512 cycles, so a round of 128 links takes
       at least 65,536 cycles, yet a timeout of 10,000 was allowed. With all
       links sending in turn, every healthy link was down for most of each
       round.
     - medium
     - The plan derives the lowest timeout from the longest gap between two
       applied messages of one link: its sending interval plus the worst-case
       time of one message from each of the 128 links.
     - ``+test=keepalive`` (128 links in turn at the lowest safe timeout),
       ``+test=one_bank`` (measures the application time that the rule uses)
   * - M-1
     - Every header of pipe 0 uses bank 0 and a row for destination 0 waits.
       Its count reaches the limit and a free slot is on its way, but a
       software reach read of bank 0 arrives and takes it, because software
       goes first. The next free slot comes two cycles later, and a new
       reach read sent in the cycle after the last ``tab_done`` takes that
       one too. Repeated, the row waits without bound.
     - high
     - A pipe's next table request must follow ``tab_done`` by at least two
       cycles. The top's table access registers ``tab_done`` in and
       ``tab_valid`` out and passes each request through the AXI side, so
       it leaves at least 7.
     - ``make model`` (pipeline model, which fails with a gap of one cycle
       and passes with two), ``+test=tables`` (reach reads of every pipe
       during traffic)
   * - R3-1
     - The block was built at 8 weight groups: each pipe held one weight
       macro with four destinations a row and groups of 16 links, 24
       256x128 and 28 macros in all. The specification's function gives 4
       bits for each of 16 link groups in two 256x128, and its size counts
       28 256x128 and 4 128x64, which only 16 groups give. The cell counts
       that had chosen 8 do not decide (114,301 against 120,353 synthesized
       cells, both within 4% of 116,000).
     - high
     - ``WEIGHT_GROUPS`` is 16 after the first freeze. The weight map, the
       MBIST numbers (0 to 31), the model, the vectors and the pipe's
       floorplan follow (plan, Weight groups and Floorplan).
     - ``+test=workload``, ``+test=lookup`` (vectors for 16 groups),
       ``+test=mbist_fault`` (macro 19 and 30), ``make mbist-netlist``, the
       whole sign-off runs recorded in runs/signoff_16groups.rst and the
       release run in runs/signoff_release.rst
   * - R4-1
     - Edge 5 sums 16 group shares into T (11 bits). Counted as six
       full-adder levels and an 11-bit carry-propagate adder, it takes 750
       to 936 ps against the 741 ps left between flops, about 170 ps more
       than at 8 groups.
     - high
     - None needed as measured: the shares are summed in blocks, and the
       routed pipe at 16 groups meets the path ``u_weigh.share_4`` to
       ``u_weigh.total`` with +66.8 ps at SS, its worst path.
     - the pipe's slack check at SS (runs/signoff_16groups.rst)
   * - R4-2
     - Edge 6, the 16 x 11 multiply with the mode select, counted as 878 ps
       at mid-range gate delays.
     - medium
     - None needed as measured: the product is formed from partial products
       registered in ``u_scale``, and ``u_weigh.total`` to
       ``u_scale.partial_top`` meets with +79.2 ps at SS.
     - the pipe's slack check at SS
   * - R4-3
     - The plan's 12 to 16 gate levels at 55 to 70 ps do not fit the 741 ps
       left after clock-to-output, setup, uncertainty and 5% OCV (16 x 55 =
       880 ps).
     - medium
     - The Timing section now counts 10 to 13 levels between flops.
     - the pipe's slack check at SS
   * - R4-4
     - Edges 4 (count times weight) and 7 (group search) reach 764 and 770
       ps at the slow end of the gate delays.
     - medium
     - None needed as measured: ``u_banks.eligible`` to ``u_weigh.share_4``
       meets with +80.9 ps, and no search path is among the worst.
     - the pipe's slack check at SS
   * - R4-5
     - About 113 of the pipe's north pins would lie on M3 over the reach
       macros, which block M1 to M4, and must turn sideways in the 1.08 um
       margin above them.
     - medium
     - None needed as measured: the pin placer takes the M5 tracks over the
       macros, and the routed pipe has 0 router violations and passes the
       routing, DRC and LVS checks.
     - the pipe's routing, drc and lvs checks
   * - R4-6
     - The broadcast runs 293 um from the engine's centre to the far edge
       of ``u_pipe0``, not about 270 um, with the wider 16-group pipes.
     - low
     - The Floorplan section gives 293 um. The bus still has a whole cycle
       (about 220 ps of wire and repeaters).
     - the top's slack check at SS
   * - R4-7
     - The plan does not say how the link search avoids dividing the
       selector by the group's weight, and a division in one stage would
       take about 18 levels.
     - low
     - The link search compares the selector with the per-link prefix
       ranks over two stages (``u_search``), with no division.
     - ``+test=lookup`` (vectors against the model), the pipe's slack check
   * - D-1
     - A header taken at edge A + 2 (A the edge of the write response) that
       enters the pipe at once could still meet the old mask if the pipe's
       eligible register used its link-up register on the entry edge, and a
       header taken at A - 1 that waits two cycles could meet the new one if
       it used it two edges later. The section did not say which edge the
       pipe uses.
     - medium
     - The plan now states it: the eligible register, two edges after entry,
       uses what the link-up register took one edge after entry, so a header
       uses the drain flops' value from its entry edge t + 1 + k. The
       interface states the exact rule: new mask when t + k is at least
       A + 2, with k the header's latency minus 11.
     - ``+test=one_bank +drain=latency`` (77 writes, each header checked
       against its entry edge; ``FIGURE drain_latency_cycles`` 2)
   * - D-2
     - If the request to the core side fell only at the B handshake, a master
       that holds ``s_axi_bready`` low would delay the load by as long, and
       headers from A + 2 on would still meet the old mask.
     - medium
     - The plan and the interface state that the request falls at the edge
       of the response, whatever ``s_axi_bready`` does.
     - ``+test=one_bank +drain=latency`` (57 of the 77 writes hold
       ``s_axi_bready`` low for 1, 3 or 7 aclk cycles after the response
       rises, and each header is checked against the edge at which
       ``s_axi_bvalid`` rose. The response must stay up and OKAY until the
       handshake. A copy that drops the request at a late handshake fails
       with 2,080 headers on the old mask, tests/cases/drain_bad)
   * - D-3
     - A read that starts after the write's response could sample the drain
       flops before the load at A + 3, in test mode at once.
     - medium
     - The plan states that the core side returns to idle and takes a new
       request only at the load edge, and that reads also pass the core
       side.
     - ``+test=lookup +drain=basic`` (read and write at once and one cycle
       apart)
   * - D-4
     - Where the SLVERR window after a core reset ends was not stated for
       LINK_DRAIN.
     - medium
     - The section refers to Ports during each reset, which gives the first
       aclk cycle (SLVERR) and 8 aclk cycles (OKAY) for every core-domain
       register.
     - ``+test=reset_core +drain=reset_core`` (write in the first aclk cycle,
       SLVERR; write 8 aclk cycles on, OKAY)
   * - D-5
     - A write in progress when the core enters reset had no stated outcome,
       and a read after the response could not return the written value
       across a core reset.
     - medium
     - Such an access gets SLVERR and is not performed unless its response
       was given, and the read rule excepts a core reset in between.
     - ``+test=reset_core +drain=reset_core``
   * - D-6
     - A write cut by an AXI reset after the core side has it changes the
       mask with no response given.
     - medium
     - The section states that it may or may not be performed, and if it is,
       it takes effect 3 cycles after the reset reaches the slave, within the
       reset's minimum length.
     - ``+test=reset_axi +drain=reset_axi`` (reset at each of 10 cycles of a
       write: the word reads back whole, old or new)
   * - D-7
     - A read and a write of LINK_DRAIN taken in the same cycle, or with the
       address and data of the write split around the read, had no order.
     - medium
     - LINK_DRAIN accesses follow the rules of two table accesses: a write
       counts as taken when both address and data are in, and a write taken
       in the same cycle as a read goes first. The free order of the other
       registers now names its exceptions.
     - ``+test=lookup +drain=basic`` (three relative timings)
   * - D-8
     - Whether LINK_DRAIN accesses during an MBIST run are answered, and
       when, was not stated.
     - medium
     - They get OKAY and are performed as outside a run, since a table access
       during a run is refused at once and holds nothing back.
     - ``+test=mbist +drain=mbist``
   * - D-9
     - Modes 2 and 3 of a destination whose links are all drained had no
       stated outcome.
     - low
     - Modes 2 and 3 are unchanged (status 2, chosen link 0).
     - ``+test=lookup +drain=basic`` (64 reserved-mode results with every
       link drained)
   * - D-10
     - The section's units and reference edge were not named, and it did not
       say that the change happens once in the order of a pipe's headers.
     - low
     - Cycles are ``clk`` cycles from the edge of the response, and the
       change is monotonic in each pipe's header order.
     - ``+test=one_bank +drain=latency``
   * - D-11
     - After a core reset the weights are 1 in every group, so a link that
       software wanted kept drained carries traffic once its first message
       is applied, unless LINK_DRAIN is written again first.
     - low
     - Software writes LINK_DRAIN again as soon as the core registers answer,
       before the weights. No link comes up before 512 cycles after the
       master initialization.
     - ``+test=reset_core +drain=reset_core`` (the previously drained link is
       used again once its message is applied)
   * - D-12
     - Which registers hold the write during the hold, and the chain lengths
       after the change, were not given.
     - low
     - The core side's request registers hold it. The top's two chains hold
       861 flops each.
     - the ECO's scan shift simulation at release 1.1 (``make
       eco-scan-shift`` at b0fd319), and ``make scan-shift`` from release
       1.2
   * - R5-1
     - No register sat behind a clock gate, so every flop and the whole
       clock tree toggled in every cycle, although the broadcast queues,
       table access, reassembly and keepalive state, the register block and
       the MBIST state load rarely.
     - medium
     - 78.2% of the flops sit behind gates through one wrapper over the
       kit's clock gate (plan, Clock gating).
     - the sign-off's power check (goal power_mw at most 275 mW) and
       ``make idle-power`` on the release run
   * - R5-2
     - The top's repair before routing disagreed with the sign-off: the
       flow's global-route WNS was -41.4 ps at 1.0.1 against +7.4 ps signed
       off, and the routed ECO stage took buffers off 303 hold paths and
       added 1,348 buffers and 884 resizes for slew and load at TT, which the
       flow, loading SS and FF alone, did not see.
     - medium
     - The stages after placement load TT too, the global-route stage
       repairs slew and load on its routes with the routed ECO's margins,
       and the trunk's branches are balanced on the global routes before
       their hold repair, so the input ports are no longer padded against a
       skew that the routed balance removes, and padding that costs setup
       is trimmed there (runs/top_repair_5f24bdc.rst). The routed ECO of
       the release changes no cell, and the global-route WNS lies 1.0 ps
       from the sign-off's.
     - ``make flow-targets``: routed ECO at most 200 cells, global-route
       WNS within 15 ps of the sign-off's
   * - R5-3
     - The drain ECO's incremental route left the top 207 tracks over its
       adjusted capacity, and its setup fell to +3.6 ps on a table read from
       ``u_pipe3`` whose wires the router moved.
     - low
     - The drain is ordinary RTL from 1.2 and is routed with the rest.
     - the release run of 1.2 (routing, slack), ``make flat-timing``
   * - R5-4
     - No spare cells, so every later fix needed new base layers.
     - low
     - About 1% of each level's cells as spare groups on a grid, tied,
       fixed and out of the chains (plan, Spare cells); the hand-off lists
       them.
     - the placement and structure checks of the release run, the spare-cell
       map in ``make handoff``
   * - R5-5
     - Every cell was LVT or SLVT, and no document gave the leakage figures
       that make that the right choice.
     - low
     - The plan's Threshold voltage section gives each level's leakage at TT
       and SS, as built and as RVT, and keeps LVT.
     - ``make leakage``
   * - G-1
     - A core reset alone closes the keepalive ages' gate (prescaler tick
       or restart), so a reset in the ages' logic would never act, and a
       link silent for most of its timeout could leave the reset up.
     - high (none in the design)
     - The ages have no reset in their logic and never had, and each link's
       expired flag, which is on the free clock, resets to expired. Only a
       message for the link clears it and restarts the age, so an age from
       before a reset is never read. The plan now states this for every
       data group whose enable has no reset.
     - ``+test=reset_core``, ``+test=reset_both``, ``make four-state``
   * - G-2
     - The gate table did not say which reset its enables name, and an AXI
       reset alone with a table request outstanding, or a core reset with
       the AXI side waiting, had no stated outcome.
     - medium
     - Every reset in an enable is the core reset; the AXI groups have none.
       The outcomes of either reset alone are those of the plan's Resets
       section (the sticky flag and SLVERR), which the gates do not change.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
   * - G-3
     - A queue entry freed and refilled in one cycle could make the entry's
       enable deep, or a row meet a full queue.
     - medium (none in the design)
     - The queue depth and credits of the plan's Credits and queue depth
       section keep a row from meeting a full queue. The entry and head
       enables come from flops through an AND of the entries' valid bits,
       and the sign-off times every gate's enable at SS and FF.
     - ``+test=messages``, ``+test=one_bank``, the sign-off's slack check
   * - G-4
     - The plan said the timer passes no clock through a gate whose test
       enable is held at 1, so that shift would go untimed at sign-off, and
       capture had no timing.
     - medium
     - The claim was wrong for the router's timer and is taken out: a gated
       register has the same clock arrival in shift with ``scan_en`` held at
       1. The sign-off times shift, and ``make capture-timing`` times capture
       at SS and FF with ``test_mode`` selecting the test clock.
     - the sign-off's slack and clocks checks in shift, ``make
       capture-timing``, ``make scan-shift``
   * - G-5
     - An MBIST run with reachability messages and queued broadcast rows
       still live.
     - medium (unchanged by the gates)
     - The plan's MBIST and Resets sections state what happens to messages
       and queued rows around a run; the gates leave it as it was.
     - ``+test=mbist``, ``+test=mbist +drain=mbist``
   * - G-6
     - Spare cells serve no function, and counted apart they leave the
       size figures short of the delivered layout.
     - medium
     - The spares are kept, because a later fix in the metal layers needs
       them. The sign-off's own figures (cells, area, utilization) count
       them, and the documents give the spare count beside them.
     - the placement check of the release run, ``make flu_pipe-check``
   * - G-7
     - A plain spare flop could not join a chain in a later fix.
     - low
     - The spare flop is the kit's scan flop (SDFHx1). Its place is fixed
       with the rest of its group, the chain checks leave spare flops out
       by name, and the sign-off's equivalence check passed with the spares
       in the netlist.
     - ``make scan-shift``, ``make flu_pipe-check``, the sign-off's equiv
   * - G-8
     - The AXI gates' enables come straight from the ``s_axi_`` valid ports.
     - low
     - These paths lie within the AXI ports' 888 ps and are timed as port
       paths to the gate's enable check.
     - the sign-off's slack check
   * - G-9
     - A mutant that ties an enable to 1 changes no port, so no test can
       catch it.
     - low
     - The sign-off's mutant check replaces such mutants when its proof
       shows no change at the outputs; one left undecided counts as a
       survivor and is listed.
     - the sign-off's mutants check
   * - G-10
     - The leakage shares were taken against the ungated power, and the
       pipe's leakage was given as 0.05 and 0.039 mW.
     - low
     - The shares are restated against the measured 1.2 power, with the
       leakage of ``make leakage`` alone.
     - ``make leakage``, the sign-off's power check
   * - G-11
     - A run record was cited by its file name.
     - low (none)
     - The run records are the project's own files under ``runs/``, which
       the documents name by path; the rule on titles applies to reference
       documents.
     - none needed
