Doily-FLU plan
==============

Doily-FLU is the cell forwarding lookup of our fabric element. The element
has 128 links of 53 Gb/s and 1,024 destination modules and switches fixed
256-byte cells. For every cell header the block picks one of the egress links
that reach the cell's destination, spreading the traffic over those links by
a weight per link group that software sets for each destination. The block
is built in ASAP7 for 1.125 GHz (888.9 ps) at the SS corner, 0.63 V and 100 C.

Four lookup pipes each take one header a cycle, and the block looks up
4 x 1.125 = 4.5 G cells/s. At full link load the element carries
128 x 53 Gb/s / 2,048 bits = 3.31 G cells/s, so each pipe is busy in 74% of
its slots and the other 26% are free for table writes. A reachability engine
keeps the master reachability table. Each link's layer sends a message that
lists the destinations it reaches, and the engine rewrites that link's
column of the master table and broadcasts the changed rows to the pipes. The
top level holds the header and result stations, an AXI4-Lite register block
with indirect table access, the link-status synchronizers and the MBIST
controller.

The ports, registers and codes are specified in the interface document,
which also states what happens wherever two requests meet. This plan
explains the design behind them and derives the sizes and margins.

Lookup function
---------------

The reference model (``model/flu_model.py``) implements this function
exactly, and the testbench checks every result against it. For a header with
destination ``d``, flow hash ``h``, mode ``m``, and with G = ``WEIGHT_GROUPS``
(16):

#. eligible[i] = reach[d][i] and link_up[i], for links i = 0 to 127.
#. Link i is in group g = i / (128 / G). With G = 16, links 0 to 7 form
   group 0. Each eligible link weighs w[i] = weight[d][g], a 4-bit value, and
   an ineligible link weighs 0. A group of weight 0 is removed.
#. T is the sum of w[i] over all links, at most 128 x 15 = 1,920 (11 bits).
   If T = 0 the status is "no route" and the chosen link is 0.
#. The selector is s = (h x T) >> 16 in mode 0 and s = (p x T) >> 8 in mode
   1, where p is the destination's 8-bit pointer. In both cases s < T.
#. The chosen link is the i with prefix[i] <= s < prefix[i] + w[i], where
   prefix[i] is the sum of w[j] over j < i. Exactly one link satisfies this.
#. In mode 1 the pointer of ``d`` advances by one, modulo 256, whether or not
   a route was found. Modes 2 and 3 give status 2 and chosen link 0, and
   leave the pointer alone.

For example, take destination 5 with reach bits set for links 3, 20, 21 and
40, link 21 down, and weights 2, 1 and 3 in groups 0, 2 and 5. The eligible
links are 3, 20 and 40 with weights 2, 1 and 3. T is 6 and the prefixes are
0, 2 and 3. A mode-0 header with hash 0x9000 (36,864) gives
s = 36,864 x 6 >> 16 = 3, which falls in link 40's range of 3 to 5, and link
40 is chosen. A mode-1 header with pointer 100 gives s = 600 >> 8 = 2, which is
link 20's range, and the pointer becomes 101.

Because the pointer takes only 256 values, mode 1 reaches at most 256 of the T
slots when T is above 256, and a link whose weight is small against T / 256
can be skipped for good. This is how mode 1 behaves, and the model does the
same.

Levels, clocks and modes
------------------------

================  ==========================================================================
Item              Use
================  ==========================================================================
``flu_top``       stations, AXI4-Lite register block, table access, link-status
                  synchronizers, MBIST controller, reset synchronizers, test clock mux
``flu_pipe``      lookup pipe, hardened once and placed four times (``u_pipe0`` to
                  ``u_pipe3``)
``flu_engine``    reachability engine, placed once (``u_engine``)
``clk``           core clock, 888.9 ps in func and mbist, 5.0 ns in shift
``aclk``          AXI clock, 1,777.8 ps, made outside by dividing ``clk`` by two. Each
                  rising edge of ``aclk`` is a rising edge of ``clk``. Timed as synchronous
``rst_n``         core reset, synchronized to ``clk`` at the top
``aresetn``       AXI reset, synchronized to ``aclk``, resets the AXI domain alone
func              ``test_mode`` 0, ``scan_en`` 0
mbist             func with the collars in test during a run
shift             ``test_mode`` 1, ``scan_en`` 1, ``clk`` at 5.0 ns
================  ==========================================================================

Because the two clocks are synchronous, a path between them gets one
``clk`` period and needs no synchronizer. In test mode a clock mux behind a
wrapper feeds the AXI domain from ``clk``, and scan has a single clock. In
capture (``test_mode`` 1, ``scan_en`` 0) the AXI flops then sit behind the
mux and the longer tree from the south centre. The core-to-AXI paths are
timed for that case on their own, at 5.0 ns and both corners, by
``make capture-timing``.

The partitions carry no index and take no parameter override. The top
decodes whatever differs between the pipe instances. Every partition input
and output is registered inside the partition, except the scan ports,
``scan_en`` and ``test_mode``, and no combinational path crosses a boundary.

Lookup pipe
-----------

The pipeline is planned by register stage, counting clock edges from the edge
at which the header station takes the header.

====  =====  =====================================================================
Edge  Level  Register, and the logic in front of it
====  =====  =====================================================================
0     top    header station: pin to flop in 311 ps
1     pipe   input register: the wire from the station
2     pipe   macro inputs: bank decode, slot arbitration between lookup and table
             write for each macro, collar input mux
3     pipe   eligible register: SRAM access, bank mux, link-up mask, collar output
             mux. Pointer register: forwarding compare, select and 8-bit increment.
             The incremented pointer is written into the pointer file at this edge
             through the collar
4     pipe   per group, the eligible count times the weight (the group's share)
5     pipe   total T, and the place of each group within its block of four groups
6     pipe   selector partial products (operand times 4-bit slices of T), block
             offsets
7     pipe   selector s = (x x T) >> 16, with x the hash or the pointer times
             256, and the prefix of every group
8     pipe   group search: the group whose prefix range holds s, and the offset of
             s in it
9     pipe   rank: the offset against the multiples of the group's weight
10    pipe   result register: the chosen link, status and parity
11    top    result station, then flop to pin in 311 ps
====  =====  =====================================================================

The pipe thus has a latency of 10 cycles at its own ports, from the cycle in
which ``hdr_valid`` and ``hdr_ready`` are both 1 to the cycle with
``res_valid``, and the block has 11, counted as in the interface document. The
workload run measured ``latency_cycles`` 11 against the specification's limit
of 14. A header can wait up to two cycles in its header station when the pipe
keeps slots free under the 32-cycle rule (below), so every latency lies
between 11 and 13, and one more stage could still be added. The latency is
the same for every header that enters the pipe, because the result port has
no ready and the pipe never stalls once it has taken a header.

Memories
~~~~~~~~

Each pipe holds seven macros, and the engine four. Every macro sits in a test
collar, and each collar contains the memory wrapper (``u_mem``), which
contains the kit macro (``u_macro``). The collar adds no cycle, because its
input muxes sit in the logic before edge 2 and its compare and scan bypass
after the macro's output.

===================  ==========================  ===========================================
Memory               Macros                      Address of destination d
===================  ==========================  ===========================================
reach copy (pipe)    ``u_reach0`` to             bank d[1:0], row d[9:2], bit i = link i
                     ``u_reach3``, 256x128
weights (pipe)       ``u_weight0`` and           macro d[1], row d[9:2], destination at bits
                     ``u_weight1``, 256x128      64 x d[0] + 63 to 64 x d[0], group g at
                                                 4g+3:4g within it
pointers (pipe)      ``u_pointer``, 128x64 1R1W  row d[9:3], byte d[2:0]
master (engine)      ``u_master0`` to            bank d[1:0], row d[9:2], bit i = link i
                     ``u_master3``, 256x128
===================  ==========================  ===========================================

Banking on the low destination bits spreads a system with few modules over
all four banks, and consecutive rows of a message land in different banks.
Each macro has a local MBIST number in its partition (in a pipe: reach banks
0 to 3, weights 4 and 5, pointers 6). The global number is 7p + local number
for pipe p and 28 + bank for the engine, so the 32 macros are numbered 0 to
31, and ``bist_fail_macro`` of a pipe is 3 bits wide.

The kit's simulation models of both macros OR the write data into the row,
and the 128x64 model has a single port. The repository therefore carries its
own behavioural models (``macros/``). The 256x128 model has one read/write port
and replaces the row on a write. The 128x64 model has separate read and write
ports with a bit mask, and a read of the row being written returns the old
row.

After reset and after an MBIST run each pipe clears its reach copy and
pointers and writes weight 1 into every group of every destination, which
takes 256 cycles (the pointer file's 128 rows fit in the first half). The
engine clears the master table in the same 256 cycles. Until that ends
``hdr_ready`` is 0 and no table request is served. The top's table access
sends no request for 288 cycles after a core reset or ``bist_init``, which
covers the 256 cycles and the registers on the way.

Write slots and the 32-cycle rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has one access a cycle, and a lookup of mode 0 or 1 uses one
reach bank, the weight macro and, in mode 1, one pointer row read and write.
A header of mode 2 or 3 reads no macro. A slot of a macro that the lookup at
edge 2 does not use is free. Broadcast rows wait in the write queue, and in
every cycle the oldest queued row of each free reach bank is written, so
several banks can be written in one cycle and the writes to one row stay in
order. With random destinations three of the four banks are free in every
cycle. A row is written only in a slot where no read uses its bank, so a
lookup never reads a row in the cycle it is written. A lookup that is
already past edge 2 when its row is written has seen the old row.

Software table accesses use free slots the same way. A reach read takes a
free slot of its bank, and while it waits it also keeps the queue off that
bank, so that the slot decision of table access stays off the queue's write
path. A queued row whose wait has run out (below) goes before a reach read
of its bank, and the read takes the next free slot. The queue flags such a
row from its registers alone, so the slot decision still stays off the write
path. There is only one weight macro, which every lookup reads, so a weight
access takes a slot with no lookup, as a pointer access does. A pointer
access needs the pointer file's read and write ports and enters the pipeline
at edge 1 as an operation in a slot with no header (see below). Under full
header load these slots come from the 32-cycle rule.

A bank that all lookups use would never be free, so the wait must be
bounded. Each bank counts the cycles that its oldest queued row has waited
in the bank's head register, and the software request counts its own wait
for its slot. A count that reaches 29 (``STARVE_CYCLES`` - ``FORCE_LEAD``)
asks for a forced slot, and the pipe lowers ``hdr_ready`` for one cycle. The
free slot reaches the macros three cycles after the request, so the row or
the request is served by its 32nd cycle of waiting. A request is not
repeated in the cycle after one was made, because the slot already on its
way serves it. In the forced slot every macro is free, and every waiting row
and request is served, except a software reach read whose bank has a row at
the limit. That read asks again two cycles later and is served by its 34th
cycle. Every count that was served starts again. With every lookup on one
bank, a message that changes every row took 8,207 cycles in the ``one_bank``
run, 256 rows of the busy bank at one every 32 cycles and a few cycles to
start.

A pipe's next table request must follow ``tab_done`` by at least two
cycles. With ``tab_done`` in cycle t, ``tab_valid`` may come in cycle t + 2
at the earliest. The interface keeps this rule, although with the starving
row served first the pipeline model also passes with no gap. The top's
table access registers ``tab_done`` on the way in and ``tab_valid`` on the
way out and passes each request through the AXI side in between, so its next
request reaches the pipe in cycle t + 7 at the earliest.

Only the oldest row of a bank is counted. A bank with many queued rows still
takes one row every 32 cycles while all lookups use it. Two banks cannot both
be busy for the same 32 cycles, because each lookup uses one bank. The queue
therefore takes at most one forced slot in 32 cycles. The software request
takes at most one more, because a request asks only after 29 cycles of
waiting and the next one starts after it has finished. A forced slot that a
reach read yields to a row of its bank is the queue's. At most two of any 32
slots are forced, and lookups keep at least 30 of 32 (94%), well above the
74% that full link load needs. Counting every queued row instead would let a
busy bank with 16 queued rows take half of the slots.

Credits and queue depth
~~~~~~~~~~~~~~~~~~~~~~~

The broadcast is credit based, and a pipe never refuses a row. The engine
keeps a credit count for each pipe, starting at QUEUE_DEPTH, spends one
credit of every pipe for each row that it sends, and sends only when every
count is above zero. A pipe returns one credit (a ``bc_credit`` pulse) for each
broadcast row that it has written, at most one a cycle, so rows written in
the same cycle return their credits one after another. Software table
requests never touch the queue or the credits, because a software request
holds its own register in the partition. That keeps the count exact.

The queue keeps the oldest row of each bank in a head register, from which
it is written, and the younger rows in one array of 15 entries shared by the
four banks and linked in arrival order for each bank. One row a cycle moves
up from the array into the head register of its bank, and a row whose bank
has nothing else waiting goes straight to the head register. One bank alone
can therefore hold all 16 credited rows.

The credit round trip R is the time from sending a row to sending again on
the credit that the row returns, when the row is written at once:

======  ====================================================
Edge    Step
======  ====================================================
0       engine output register loaded, credit spent
1       pipe input register
2       row in the head register of its bank
3       row written into its reach bank, credit owed
4       ``bc_credit`` output register
5       engine input register
6       credit count updated
7       next row sent on that credit
======  ====================================================

R is 7 cycles, and we allow 8 so that one register stage can be added on the
way. At the pipe's ports the shortest time from ``bc_valid`` to its
``bc_credit`` is 4 cycles. To sustain one row a cycle the engine needs R credits of each pipe in
flight. On top of these, the queue keeps 8 entries for rows that wait for a
busy bank, which gives QUEUE_DEPTH = R + 8 = 16. With random lookups a bank is
busy in a quarter of the cycles. A row then waits k cycles or more with a
probability of 4^-k, and a row of a given bank arrives every fourth cycle.
Eight spare entries therefore cover a wait of about eight cycles in one bank,
or shorter waits in several at once, which happens about once in 4^8 = 65,536
rows a bank. Only then does the broadcast pause, and no row is ever lost.

Pointer read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~

A mode-1 lookup reads its pointer row at edge 2, and the pointer register at
edge 3 takes the destination's byte, incremented. The same edge writes the
incremented byte back into the pointer file through the collar, with a byte
mask. The lookup directly behind reads the file at that same edge, gets the
old row, and so takes its pointer from the pointer register instead when its
destination matches (a full 10-bit compare). A lookup two behind reads the
written row. The forwarding is one 10-bit compare, a select and an 8-bit
increment in one cycle, as the specification asks.

A software pointer access is an operation in a slot with no header, and runs
through the same stages. A pointer write writes all eight bytes at edge 3,
and a mode-1 lookup directly behind it that falls in that row takes its
pointer from the written data. A pointer read returns the row at edge 3,
with the byte of a mode-1 lookup directly ahead replaced by its incremented
value. So software sees and changes the pointers in order with the lookups.
Under full header load the slot comes from the 32-cycle rule.

Reachability engine
-------------------

The link layer sends each link's 1,024-bit message as eight consecutive
128-bit beats with the link number on every beat and ``rm_last`` on the
eighth. Beat k carries destinations 128k to 128k + 127. A message is applied
only when it is complete. The error rules, stated in full in the interface
document, come down to two cases. A misplaced or missing ``rm_last`` drops
the message and counts an error. A beat with another link number drops the
partial message, counts an error and starts a new message with itself as the
first beat, so a good message right after a cut one is kept.

Column rewrite and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine applies a message of link L with its row sequencer. For each row
of the four master banks at once, it reads the row, replaces bit L and
writes the row back, which takes two cycles a row and 512 cycles for the 256
rows. Each row whose bit changed is sent to the four pipes as a full row
write of 138 bits (10 of destination and 128 of row), in destination order,
so consecutive rows go to different banks. A row whose bit did not change is
not sent.

A software write of a master row is a request to the same sequencer. It is
performed between two row updates, never between a row's read and its
write-back, and its row is always broadcast, whatever it changed. So a pipe's
copy can never keep a bit that software cleared in the master, and the order
on the bus is the order of the writes to the master. A software master read
also goes through the sequencer and sees the row before or after each
update.

The engine holds one message at a time. Its ``rm_ready`` comes from a flop
and is 0 from the eighth beat of a message until the application ends. That
is when the master rewrite is complete and all credits are back, and so each
changed row has been written in all four pipes. At that point MSG_COUNT
counts the message and link L's keepalive age restarts. The next message's
rows can only follow after that. ``rm_ready`` is also 0 in reset, during the
256-cycle clear of the master table and while the engine's registered
``bist_hold`` is 1. A table request that arrives during the clear is held
until it ends, and one that meets the registered ``bist_hold`` is refused at
once.

Message rate
~~~~~~~~~~~~

A message that changes C rows takes at least the 512 cycles of the master
rewrite and at least C cycles on the broadcast bus, which carries one row a
cycle, and at most 512 + C cycles if the two never overlap. The pipeline fill
and the last credit add about 16 cycles, and the eight beats take at least 8
cycles more, during which ``rm_ready`` is 1.

With random lookups the rows flow at the bus rate, as derived for the queue.
In the testbench (its ``tables`` run at 16 groups), with the application
time counted as in the interface document (Reachability messages), a message
that changed no row took 518 cycles, and one that changed every row 1,040 to
1,043. With the eight beats that is 2.1 M and 1.07 M messages a second, or
one round of all 128 links in 67,300 to 134,500 cycles (60 to 120 us).

When every lookup of a pipe uses one bank, that bank takes one row every 32
cycles under the 32-cycle rule. Rows for it pile up in the queue until they
hold all 16 credits. From then on, each 32 cycles free one credit for a row
of the busy bank, and the rows of the other three banks that follow it in
destination order are written at once and return their credits within
3R = 24 cycles, and the pace holds. A message that changes C0 rows of the busy
bank (at most 256) therefore takes about 32 x C0 cycles, and about 8,200
when it changes all of them (8,207 in the ``one_bank`` run), or 137 k
messages a second. If the
rows of the busy bank come late in the message, the rewrite reaches the first
of them up to 512 cycles after the start. The bench checks the measured
application time against these bounds:

======================  ================================================
Lookups                 Application time
======================  ================================================
random destinations     at least max(512, C), at most 512 + C + 64
all on one bank         at least max(512, 32 x C0), at most
                        512 + max(C, 32 x C0) + 64
======================  ================================================

Keepalive
~~~~~~~~~

The engine keeps a 12-bit age for each link, counted in ticks of
KA_PRESCALE + 1 cycles and saturating at 4,095. A link is alive while its
age is below KA_TIMEOUT, and it is up (``link_up``) while it is alive and its
synchronized ``link_status`` is 1. The age restarts only when a message of
that link has been applied in full, with all credits back. A link thus never
comes up over a stale column in any pipe. When the age reaches KA_TIMEOUT
the link is marked expired and its age stops, which stands for an age of
4,095. Raising KA_TIMEOUT later then cannot bring the link back without a new
message. After reset and after an MBIST run every link is expired, and so
down until its first message. The engine sends
``link_up`` to the four pipes through registers.

The lowest safe timeout follows from the longest gap between two applied
messages of one link. Let I be the longest interval at which the link layer
sends a link's messages, and M the longest time that the engine spends on
one message (beats and application). Link L's next message can wait behind a
message of every link before it is applied, and the gap is at most
G = I + 128 x M. Because the first tick after a restart comes anywhere within
one tick period, a link stays up for at least (KA_TIMEOUT - 1) x
(KA_PRESCALE + 1) cycles, and software must set

   (KA_TIMEOUT - 1) x (KA_PRESCALE + 1) > I + 128 x M.

For M we take the upper bounds of the table above plus the eight beats,
which is 8 + 512 + 1,024 + 64 = 1,608 cycles with random lookups and
8 + 512 + 8,192 + 64 = 8,776 with all lookups on one bank. 128 x M is then
205,824 or 1,123,328 cycles (0.18 or 1.0 ms). For example, with I = 112,500
cycles (100 us) and a tick of 1,024 cycles, the timeout must be at least 312
ticks with random lookups and 1,208 with one busy bank. A timeout of 10,000
cycles, which covers one message, would drop each healthy link for most of
every round. The reset values (a tick of 1,024 cycles and 4,095 ticks, or
4.19 M cycles and 3.7 ms) are safe for any I up to 2.7 ms even with one busy
bank.

Link drain
----------

Release 1.1 added a drain mask with one bit a link, so that software can
take a link out of the lookups before maintenance without touching its
reachability or waiting for its keepalive to expire. Release 1.1 made the
change at the top alone, as an ECO on the routed top of release 1.0.1.
From release 1.2 the drain mask is ordinary RTL of the top, taken in from
release 1.1, and every level is built with it.

The mask is applied where the engine's ``link_up`` bus enters the top. A new
module, ``flu_link_drain``, holds the 128 drain flops and an AND gate for
each link, and the four pipes take ``link_up`` and not drained in place of
``link_up``. The pipes register it at their input as before, so no path
crosses a partition boundary without a register and no cycle is added to
the lookup. The AXI side still reads LINK_UP from the engine's own bus.

LINK_DRAIN0 to LINK_DRAIN3 (0x050 to 0x05C) are core-domain registers like
KA_PRESCALE. Reads and writes both go through the core side of table
access, which carries out one request at a time, so a read that follows a
write's response always returns the new mask. The core side returns the
selected word on its read data, so only 32 bits come back to the AXI side,
and the 4 to 1 word select stands beside the drain flops.

We reset the mask with ``rst_n`` alone, as KA_PRESCALE and KA_TIMEOUT are.
The mask is a setting of the lookups, which an AXI reset leaves running, so
an AXI reset must not bring a drained link back into use under traffic. A
core reset returns every table and setting of the lookups to its reset
value and leaves every link down until its first message, and software
has to set up the weights and pointers again after it anyway.

A write of the mask must not reach a header that was taken before its
response, and must reach every header taken shortly after it. The AXI side
gives the write response at an ``aclk`` edge A and drops the request at the
same edge, whatever ``s_axi_bready`` does, while the core side waits in its
done state for the request to fall. A header taken at edge t enters the
pipe's input register at edge t + 1 + k, where k is the time it waits in
the header station (at most 2, since the result port has no ready and
nothing stalls a header after the station). The pipe's ``link_up``
register loads in every cycle, and the header's eligible register two
edges after entry uses what that register took one edge after entry, so
the header uses the drain flops' value from edge t + 1 + k. The core side therefore holds the
write for two more cycles after the request falls and loads the drain flops
at edge A + 3. Headers taken up to edge A - 1 then meet the old mask even
after two cycles of waiting, and headers taken from edge A + 2 meet the new
one. A write made at the first edge after the request falls would already
reach a header taken at edge A - 1 that waits, which is before its response.

During the hold the core side keeps the request's address and data in the
registers that held them from the start, and it returns to its idle state
and can take a new request only at the load edge. A read that follows
the response is therefore carried out after the load.

The drain flops and the two-bit hold count are full scan and join the top's
two chains, 65 a chain, which keeps the chains equal at about 861 flops,
well under the limit of 1,800.

In release 1.1, ``make eco`` at commit b0fd319 built the top from the
1.0.1 final database. ``flow/eco_patch.py`` found the registers and
partition pins whose function changed and copied their cones into the
routed database, and the drain flops stood on the north strip just above
the ten micrometres where the buses turn into the partitions' pins
(runs/eco_link_drain_b4fe7a2.rst). The scripts of that ECO stay in
``flow/`` for a later one. From release 1.2 the drain logic is placed and
routed with the rest of the top.

Resets
------

Every register resets synchronously. ``rst_n`` passes a two-flop
synchronizer at the top and then one register stage at the entry of each
partition, and ``aresetn`` passes a two-flop synchronizer in the ``aclk``
domain. These reset synchronizers are the only flops with an asynchronous
input.

A core reset alone resets the stations, the pipes, the engine, the MBIST
controller, the core-domain registers (KA_PRESCALE, KA_TIMEOUT, LINK_DRAIN
from release 1.1, and MBIST_CTRL) and the core side of table access. Lookups, queued rows,
messages and an MBIST run in progress are lost, and the tables are
initialized after the release. The AXI slave keeps working. It answers
SLVERR for the core-domain registers and the table access while the core is
in reset, and the sticky STATUS[0] flag stays set through the reset and the
288-cycle wait for the table initialization after it, until software clears
it. While it is set, every TAB_CMD access and every row-buffer read ends with
SLVERR, so a row that was half written into a row buffer before the reset is
never committed.

An AXI reset alone returns the AXI slave, STATUS[0] (to 1) and TAB_TARGET
to their reset values while lookups go on. Link-up, the keepalive settings and the
MBIST settings are unchanged because they live in the core domain. A table
request that has reached the core finishes there, and the core side of
table access drops its response. A later request never gets a stale
response. With both resets the block starts from its reset state.

The minimum lengths follow from what each reset must clear. The pins are
asynchronous, and a two-flop synchronizer can see a fall one edge late and a
rise one edge early, so a pulse of P cycles is active inside for at least
P - 1 edges. The partition register delays both ends of the core reset by one
edge and costs no length.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - What is cleared
     - What it needs
     - Active edges
   * - lookup pipeline, write queue, stations, reassembly, sequencer,
       credit counts, MBIST controller (``rst_n``)
     - one edge, because every control register resets synchronously and a
       data register behind a cleared valid bit needs no reset
     - 1 ``clk``
   * - macros (``rst_n``)
     - nothing, because a write in flight completes and the initialization
       after the release overwrites every row
     - 0
   * - AXI domain seeing a core reset, to set STATUS[0], answer SLVERR and
       end a table transaction that waits for the core
     - an ``aclk`` edge, which comes at every other ``clk`` edge
     - 2 ``clk``
   * - registers on both sides of a partition boundary (broadcast, credits,
       table and BIST buses)
     - both sides reset within one edge of each other, and an input register
       that copies the sender's cleared valid instead of being reset needs
       one edge more
     - 2 ``clk``
   * - AXI slave and AXI-domain registers (``aresetn``)
     - one edge
     - 1 ``aclk``
   * - core side of table access seeing an AXI reset, to drop the response
       of a request in flight
     - one ``aclk`` edge, which is also a ``clk`` edge
     - 1 ``aclk``

So ``rst_n`` needs at least 2 + 1 = 3 ``clk`` cycles and ``aresetn`` at
least 1 + 1 = 2 ``aclk`` cycles. We specify 8 ``clk`` cycles and 8 ``aclk``
cycles, which keeps more than a factor of two for a slow edge at the pin and
for register stages that the RTL or the flow may add on a reset path. Both
clocks must run while a reset is asserted. The reset reaches all logic
within 4 edges of the pin falling. After ``rst_n`` rises the top leaves
reset at the third or fourth edge and the partitions one edge later, the
initialization takes 256 cycles, and the stations take headers again about
260 cycles after the release. Table accesses are sent from 288 cycles after
the top leaves reset.

MBIST
-----

The controller runs one March C- over all 32 macros at once at 1.125 GHz:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
with solid backgrounds. That is 10 operations an address and 2,560 commands
for 256 rows, one a cycle. The pointer files take the same command stream and
ignore rows 128 and above. They see the March on their 128 rows. The
commands go to the five partitions over a pipelined bus with registers on
both sides of every boundary, and each collar compares its read data one
cycle after the read and reports the failing row.

A run is started and read over AXI4-Lite (MBIST_CTRL, MBIST_STATUS,
MBIST_CYCLES), and the sequence of hold, drain, March and initialization is
stated in the interface document. The drain keeps the collars from switching
under a lookup and keeps a broadcast row from before the run from landing in
a table cleared after it. The run takes:

=====================================================  ==================
Step                                                   Cycles
=====================================================  ==================
stations stopped and empty, hold, every partition      about 30
idle for 4 cycles, on an idle block
rest of a message application, under traffic           up to about 1,600
collars switched to test                               8
March C-                                               2,560
last compares, collars switched back                   24
initialization wait and idle check                     about 295
total, idle block                                      about 2,920
total, worst case under traffic                        about 4,500
=====================================================  ==================

The specification's limit is 20,000 cycles, which leaves a factor of four.
No lookup runs during the drain. Queued rows are then written at once, and
an application in progress ends within 512 + C + 64 cycles. The controller
records the first failure (macro 0 to 31 and row), and the run always goes
to the end.

Scan
----

Scan is full scan with synchronous resets, inserted after synthesis. Each
level has its own chains, which start and end at its own scan ports: 4 a
pipe, 4 in the engine and 2 at the top, 22 in all. A chain holds at most 1,800
flops and is within 10% of the other chains of its level. The flop counts
below are from synthesis at 16 groups (the pipe's 5,561 flops in run
``levels_placed_cfa44aa`` and again after the return to 16 groups).

==========  ============================================================  =========  =========
Level       Main registers                                                Flops      A chain
==========  ============================================================  =========  =========
pipe        write queue (4 heads and 15 entries of 136 bits), pipeline    5,561      about
            registers, input and output registers, row buffer and                    1,390
            control
engine      reassembly 1,024, ages 128 x 12, link registers 256, rewrite  4,770      about
            and broadcast, table and control                                         1,190
top         stations, synchronizers 256, AXI and table access, MBIST      1,592      about 800
            controller and bus
==========  ============================================================  =========  =========

Four chains hold up to 7,200 flops in a partition, so the chain counts in
``rtl/flu_pkg.sv`` hold with room to spare. No chain ends on the first stage
of a synchronizer.

In test mode every collar replaces the macro's read data, so that scan sees
no macro. A 256x128 collar passes its own write data straight through. The
pointer file's collar passes its write data through a register, and its read
data in test mode is the write data of the previous cycle. The register is
needed because the pointer read-modify-write feeds the read data back into
the write data within one cycle, and a direct bypass would close a
combinational loop.

Floorplan
---------

All five partitions stand in one row, with strips of top-level logic around
them. The engine sits in the middle, so that the broadcast and ``link_up`` reach
every pipe within about 293 um (from the engine's centre to the far edge of
``u_pipe0`` or ``u_pipe3``).

::

    north edge: rm_ and link_status over the engine
    +-------+-------------------------------------------------------+
    |       |  north strip: synchronizers, message station, buses   |
    |       +---------+---------+---------+---------+---------+-----+
    | west  |  pipe0  |  pipe1  | engine  |  pipe2  |  pipe3  |     |
    | strip |         |         |         |         |         |     |
    | AXI,  |         |         |         |         |         |     |
    | MBIST |         |         |         |         |         |     |
    |       +---------+---------+---------+---------+---------+-----+
    |       |  south strip: header and result stations, per pipe   |
    +-------+-------------------------------------------------------+
    south edge: hdr0_ and res0_ to hdr3_ and res3_ under their pipes,
    clk at the centre

The 256x128 macro is 16.72 x 84.0 um (1,404 um2) and the 128x64 macro 8.36
x 33.6 um (281 um2). Each partition's core is sized at the floorplan for 52%
utilization (cells, taps and macros over the core area) from its synthesized
netlist, and all partitions have the same height H, which holds two 84 um
macros above each other and a band of logic. The top is then built around
them: a west strip of 30 um for the AXI block, MBIST and test, channels of
just under 10 um, a south strip of 12 um for the stations, a north strip of
25 um and an east margin of 10 um. Each partition's origin lies on a
multiple of 0.432 um, where the pitches of M3 (36 nm) and M5 (48 nm) and the
site (54 nm) meet, so that its pins are on the top's tracks. The rows of the
top stop two sites short of each partition.

We choose H so that the top comes nearest 2.5:1. With the core areas of the
first synthesis at 52% (pipe 23,900 um2, engine 18,020 um2) and the strips
above, each partition die 2.16 um larger than its core, the top is

    width = 30 + 4 x 10 + 10 + 5 x 2.16 + (4 x 23,900 + 18,020) / H = 90.8 + 113,620 / H

    height = 12 + 25 + 2.16 + H = 39.2 + H

and width = 2.5 x height gives 2.5 H^2 + 7.2 H - 113,620 = 0, so H = 211.7 um.
The cores are 211.95 um tall (785 rows), the pipe's 112.75 um wide and the
engine's about 85 um. The top then comes out at about 627 x 251 um, or
2.50:1. At the old height of 204.66 um the wider 16-group pipes would have
given 2.65:1.

The outlines at the RTL freeze, with the measured areas, are given under
RTL freeze below.

Macros keep orientation R0 or MY, because their pins are on M4, which is
horizontal, along one 84 um edge, and a macro blocks M1 to M4, so only M5
and M6 cross it. In a pipe the four reach banks fill the north half as two
facing pairs: bank 0 on the west edge and bank 1 in the centre face each
other across the west channel, and banks 2 and 3 likewise across the east
channel, with banks 1 and 2 back to back in the centre. The first half of
the bank mux sits in each channel between the pins of its two banks, so the
512 read bits become 256 before they leave the north half. The south half is
the hub (input register, pointer logic, compaction and result register),
open from the centre pair down to the header and result pins. The two
weight macros stand at its west and east edges facing it, and the pointer
file stands in the east column between ``u_weight1`` and bank 3, also facing
the hub.

::

    north edge: broadcast, link_up, table, BIST and scan pins
    +-------+---------------+-------+-------+---------------+-------+
    | reach0|  west channel | reach1| reach2|  east channel | reach3|
    |  ->   |  bank mux 0/1 |  <-   |  ->   |  bank mux 2/3 |  <-   |
    +-------+---------------+-------+-------+---------------+-------+
    |                                                       |point.|
    +-------+                 hub                           +-------+
    |weight0|  eligible, weigh, prefix, scale, search       |weight1|
    |  ->   |  input and result registers near the south    |  <-   |
    +-------+-------------------------------------------------------+
    south edge: hdr_ and res_ pins, clk at the centre

This replaces the 8-group floorplan, in which the reach banks filled the
west and east columns from the north edge down and the weight macro stood
in the centre column. There the west and east halves of the logic met only
under the weight macro, global routing was 171 tracks over its derated
capacity at that macro's corner, and the south band of the pipe stayed
nearly empty. In the new floorplan the hub is as wide as the pipe between
the weight macros, and both channels open into it. The placer still packs
the channel mouths under the centre pair, so a partial blockage (30% at
most) covers the 10.8 um band under the north macros, and the pipe is
placed at a target density of 0.40 so that the hub spreads into the south
half. Global route still ended over its adjusted capacity in the east
channel's mouth alone, where the pointer file's routes join those of
banks 2 and 3, so the centre pair stands 2.16 um west of the middle and the
east channel is 4.3 um wider than the west one (15 tracks over, from 32; a
shift of 4.32 um gave 45, the excess following bank 2's pin edge). In the
engine the four banks
stand in two columns facing a central channel, and its logic band is at the
north edge, where all its ports are. Each macro gets a halo only for its pin
access, and the channel beside each pin edge keeps room for the hold
buffers (see Timing).

Over a partition the top has only M7, which is vertical. The buses along the
row therefore run in the north strip on M2, M4 and M6. The busiest cut is
between ``u_pipe0`` and ``u_pipe1``: the broadcast and ``link_up`` to
``u_pipe0`` (267), the table and BIST command buses (63) and the table and
BIST returns of the four partitions further east (4 x 47), about 520
signals. A 15 um strip has about 416 + 312 + 234 = 962 horizontal tracks at
the pitches of 36, 48 and 64 nm, but the global router derates them for the
cells, pins and rails in the strip, and at 15 um it left 104 edges short of
tracks, worst over the engine where every bus meets. At 25 um none is short.

A pipe has about 470 signal pins, 380 of them on its north edge (broadcast,
``link_up``, table and BIST buses) and 83 on its south edge (headers and
results). The engine has about 720, almost all on its north edge, which at
85 um has about 2,360 M3 tracks. The pin pitch is not a limit.

Clock tree
----------

Each partition builds its own tree from its clock pin. The pipe's registers
are clocked 218.8 ps after its pin at SS on average, the engine's 160.3 ps
after (189 and 142 ps before the clock gates of release 1.2), which the
partitions' timing views give as the insertion delay of the pin.
Port budgets count from the mean clock arrival, so what binds at the ports
is the skew of the port registers from that mean, 30 ps on this kit, and
every register in the design, in the partitions too, should be clocked at
about the same time.

The top's registers sit in thin strips with the partitions between them, and
the tree builder alone ran its branches back and forth across the die, with
its registers 241 ps apart. The top's clock is therefore a trunk laid by a
script (``flow/clock_trunk.tcl``). A root buffer sits at ``clk`` in the
middle of the south edge. One column buffer stands at the foot of each
channel and feeds the south tap of its part of the south strip and a riser
up the channel to the north tap of its part of the north strip. Each
partition's clock pin gets a feed buffer of its own, the pipes' from the
root along the south strip and the engine's from the nearest riser. Long
wires get a repeater every 90 um, since a 173 um wire alone cost 100 ps at
SS. The tree builder then grows the local trees under the taps, and the
branches are balanced at SS by delay buffers ahead of each tap or feed, a
partition counting its pin arrival plus its insertion delay. After balancing
every branch is within 20 ps of the latest (about 410 ps at SS).

The AXI domain is clocked through the test clock mux, which chooses ``aclk``
in the functional modes and ``clk`` in test mode. In the functional modes the
``aclk`` branch is balanced with the rest. The test clock comes off the
nearest riser and reaches the AXI registers 65 to 72 ps after the mean of
the other registers, with the AXI tree built flat. It sets no target for the
balance, because it serves only the test modes. The AXI inputs, whose budgets
count from the mean arrival, get that lateness in buffers (four BUFx2 each),
which the functional modes take from the 888 ps that ``aclk`` leaves them,
and the hold repair of the shift and capture modes takes up the rest.

On extracted wires the balance held less well than on the estimates: in
the flat run of 8930d67 the pipes were clocked up to 44.5 ps after the
top's registers at SS, and at 16 groups (7c40b3b) the trunk's branches lay
75 ps apart once routed. So the top has a balance stage of its own on the
routed database (``flow/clock_balance.tcl``, stage ``10_balance``, between
detailed routing and the ECO). It extracts the wires and measures each
branch's mean late arrival at SS: for a group of the top's registers at the
registers under its tap, for a partition at its clock pin plus the
insertion delay from its view. The target is the earliest arrival that
every branch can reach by taking off its own delay buffers. Each branch
then gets delay buffers added ahead of its first buffer, or taken off its
delay chain, to come within half a buffer (about 9 ps) of that target, and
only the changed nets are routed again, the other cells held in place
while the new buffers are legalized. The ``aclk`` branch is left where the
trunk set it: in the functional modes it clocks the AXI domain, whose
crossings with ``clk`` were closed on that arrival, and taken 19 ps earlier
the read-data paths from ``clk`` to ``aclk`` missed setup by 25 ps. In the
release build the branches lay 83.8 ps apart before the stage (316.7 to
400.5 ps at SS) and 27.2 ps after it (354.3 to 381.5 ps, the AXI domain
apart), and flat timing put every partition's registers 1.7 to 9.2 ps
after the top's at SS and 6.5 to 18.0 ps at FF (runs/signoff_release.rst).

Clock gating
------------

Release 1.1 clocked every one of its 28,738 flops (4 x 5,561 in the
pipes, 4,772 in the engine and 1,722 at the top, counted in the
synthesized netlists) in every cycle, and with the tree that drives them
this was most of the cell power. In the 1.1 workload run a pipe's cells
drew 37.5 mW, 33.4 mW of it internal power, and leaked 0.05 mW
(runs/signoff_b0fd319.rst). Most
registers load far less often than that. The pipeline stages after the
input register carry a header only when one was taken, the broadcast write
queue loads an entry only when a row arrives, and the row buffers, the
message buffer, the keepalive ages, the register block and the MBIST state
change only on their own events. From release 1.2 such groups sit behind
clock gates.

Every gate is an instance of ``flu_clock_gate``, a wrapper over the kit's
integrated clock gate (ICGx2, LVT). Its latch is open while ``clk`` is low
and holds ``enable`` or ``test_enable`` through the high phase, and the
gated clock is ``clk`` AND the latch, so it cannot glitch. The
``test_enable`` of every gate is the level's ``scan_en``.

A group's enable is the condition under which any of its registers can
change, with the synchronous reset included where the group has one. That
reset is always the core reset, ``rst_n`` after its synchronizer, and the
AXI groups have none. The data groups without a reset in their enable have
no reset in their logic either (stage data, queue rows, row buffers, the
message buffer, the keepalive ages), and each is read only behind a flag
that does reset. A link's expired flag, for example, resets to expired, and
only a message for the link clears it and restarts its age, so an age left
from before a reset is never used. The
registers keep their next-state logic, so a gate changes no value that
reaches a port. Inside, a stage register now keeps its last value while no
header passes instead of loading whatever stood in front of it, which no
output shows, because each stage's data is qualified by its valid bit. The
enable must reach the gate before the clock, and the gate is clocked
earlier than its flops by the subtree behind it (60 to 100 ps), so every
enable comes from a flop through at most three gate levels, mostly the
valid flop of the stage before.

Left ungated, with the reason:

- Port registers with tight budgets. The header stations take ``hdrN_``
  311 ps after the pin and cannot also carry an enable, the message station
  has 489 ps, and the partitions' input and output registers carry the
  boundary budgets. They stay on the free tree. The AXI registers behind
  the ``s_axi_`` ports, which have 888 ps, and the engine's message and
  error counters, which drive its outputs and load once a message, are
  gated. The sign-off's clock check holds every port register, gated or
  not, within 30 ps of the mean arrival.
- The registers at the SRAM read paths (the pipe's eligible and weight
  registers at edge 3) and the pointer read-modify-write loop, whose
  timing is the design's tightest, and the SRAMs' own clock pins.
- Synchronizers and reset synchronizers, valid bits and small control
  state, for which a gate costs more than it saves, and registers that load
  in nearly every cycle (the engine's prescaler, the top's core-side copy
  of the request and its read data, the BIST ports' copies).
- The engine's expired flags and credit counters, whose load conditions
  are deep, and the six 256x128 collars, which the pipe and the engine
  share and whose compare registers are small.

That leaves 980 of a pipe's 5,561 flops ungated (82.4% gated), 1,028 of
the engine's 4,772 (78.5% gated) and 1,324 of the top's 1,722 (23.1%
gated), 78.2% of the design's flops behind a gate.

The gated groups by level:

======  ============================================  =====================================  =====
Level   Registers                                     Enable                                 Flops
======  ============================================  =====================================  =====
pipe    header fields at edges 2 and 3 (two gates)    valid of the stage before              76
pipe    operands at edges 4 and 5 (two gates)         valid of the stage before              32
pipe    carry line to the search, edges 4 to 7        valid of the stage before              856
        (four gates)
pipe    group shares, sums, offsets and prefixes,     valid of the stage before              522
        edges 4 to 7 (four gates)
pipe    partial products of the selector, edge 6      valid of edge 5                        56
pipe    group and link search, edges 8 and 9          valid of the stage before              108
        (two gates)
pipe    write queue entries (15 gates)                the row is written into that entry     2,040
pipe    head row of each reach bank (4 gates)         a row enters or moves up in the bank   544
pipe    queue links and list state (two gates)        a row arrives, or reset or a list      152
                                                      is not empty
pipe    table request                                 a request is taken                     48
pipe    table row buffer                              reset, a held buffer write or a read   128
                                                      return
pipe    pointer collar's compare                      reset, BIST enabled or a compare       19
                                                      pending
engine  message buffer, eight beats                   a beat is taken                        1,024
engine  row slots of the broadcast                    a slot captures a row                  1,024
engine  keepalive ages, 128 links                     prescaler tick or a restart            1,536
engine  table row buffer                              a row load, a request or a held        128
                                                      buffer
engine  message and error counters (two gates)        a message applied or dropped, or       32
                                                      reset
top     link drain mask                               LINK_DRAIN write or reset              128
top     core side of table access                     a request executes or waits, or reset  108
top     MBIST controller                              reset, start, a run or the table       77
                                                      initialization after it
top     AXI write address and data (``aclk``)         address or data taken                  43
top     AXI read address and data (``aclk``)          address taken, held or answered        42
======  ============================================  =====================================  =====

Gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

The placer puts each gate beside its flops, since its output net reaches
only them. In a partition the tree builder then builds a subtree below each
gate and balances it with the free branches. An SRAM's clock pin is hung on
a free branch only (``flow/clock_tree.tcl``): behind a gate it would stop
whenever the gate's enable is low. At the top the scripted trunk lists the
gated nets to the tree builder, which grows a tree under each of them, on
the core clock or on the AXI clock after the test clock mux.

Each gate's enable is checked against the rising edge of its clock, as a
setup and a hold check of the cell, in every mode at SS and FF.

Hold and the gated trees
~~~~~~~~~~~~~~~~~~~~~~~~

Below its gate each group of flops has a branch of its own. A path between
two branches sees the skew between them and the derates of both below the
point where they part, where a path between two flops of one leaf sees
neither. With the gates of release 1.2 a pipe needed 6,956 hold buffers
against 2,633 at release 1.1. ``make hold-classes`` sorts each level's hold
buffers by the path they sit on, and its figures for 1.1 and 1.2
(``runs/hold_b0fd319.rst``, ``runs/hold_1181c20.rst``) chose the changes of
release 1.3:

* Scan order. Half of a pipe's hold buffers sat on shift paths (3,413 of
  6,956), nearly all between two branches. ``flow/scan_stitch.tcl`` now
  takes the flops of one branch after another within each half stripe,
  with chains as before (four of 1,390 a pipe, none across a boundary).
* SRAM clocks. The macros' one timing view asks 50 ps of hold at every
  corner, which the 1.2 pipe met with 2,234 buffers on macro inputs, their
  clock pins being later than the registers that feed them. Each SRAM's
  clock buffer is now fed from higher up its free branch, so that the SRAM is
  clocked ahead of its leaf's registers by ``MACRO_CLOCK_ADVANCE`` (40 ps in a
  pipe, 80 ps in the engine, at SS). The advance is bounded by the setup of
  the macro inputs, which kept 95 to 114 ps in a pipe and 148 to 180 ps in
  the engine at 1.2 with their hold buffers in.
* Hold repair. A partition repairs hold on the global routes only, where
  the wires are known, with 5 ps in hand. Repaired after the tree as well,
  on placement estimates with 10 ps in hand, it padded paths that the routes
  did not need padded. The repair may use the kit's delay cells, HB1xp67 to
  HB4xp67, which the platform bars with every fractional drive. The top
  keeps its repair after the tree and takes HB1xp67 alone, because its header
  inputs sit within a few ps of setup at SS, where a larger cell is too
  coarse a step.
* Setup. The partitions repair setup to 110 ps at SS (``SETUP_MARGIN``),
  which holds their release 1.1 margins. The hold trim of the top
  (``flow/hold_trim.tcl``) counts paths under 30 ps as failing and passes
  over a buffer that drives a port buffer, which the remove command keeps.
* The top's gates. At the top the gates hang in the local trees below the
  taps, and at 1.2 their groups came 76 to 80 ps after the free registers of
  their own tap at SS. The top's balance stages (``flow/balance_branches.tcl``)
  move each gate's clock pin up its branch to the net that brings its
  registers level with the free ones. The AXI groups cannot go above the
  test clock mux, whose output feeds the whole AXI domain.

In the partitions the gates stay where the placer puts them, a few um from
the centroid of their flops, and the tree builder balances their subtrees
with the free tree.

Power of the trees. The chain order cost power that release 1.3 did not
win back (runs/power_attempts_1ba586f.rst). It leaves the registers where
1.2 had them, but the placement repair moves some gates, and the tree
builder then built a pipe's tree 22 ps later with 349 buffers against 301.
The part of the tree with no gate above it toggles in every cycle, and
there 118 buffers draw 1.077 mW against 91 and 0.919 mW at 1.2; the
buffers behind the gates draw about 0.44 mW in both. Two switches, both
off in the release, rebuild the attempts that were made on it:
``CLOCK_GATE_PLACE`` (centroid or box) moves each gate to its registers
before the tree is built, and ``POWER_PRICE`` has placement, placement
repair and the tree price power in area. Neither brought the block to
1.2's power, and each cost hold buffers or the top's setup, so they stay
off. In the workload the gated subtrees matter little: power follows the
always-toggling part, so a tree with fewer buffers can still draw more
(the gates at the middle of their bounding box gave 319 buffers and 56.55
mW a pipe against 349 and 56.53 mW).

Modes
~~~~~

=========  =============================================================
Mode       The gates
=========  =============================================================
func       follow their enables, ``scan_en`` is 0
mbist      as in func. The MBIST controller's and the collars' groups
           are enabled while a run is active
shift      ``scan_en`` is 1, which opens every gate, so every chain shifts
           in every cycle
capture    ``scan_en`` is 0 and the gates follow their enables, which come
           from scanned flops, so a capture loads what the functional
           logic would load
=========  =============================================================

In shift the timers carry the clock through every gate, whose test enable
is held at 1, so the chains through gated registers are timed at SS and FF
like the others. Capture is timed by ``make capture-timing`` at SS and FF,
with the AXI domain on the test clock through the mux, which ``test_mode``
selects.

Power figures
~~~~~~~~~~~~~

The gain can be derived from release 1.1's own power. Measured by
``make power`` on the 1.1 layouts (TT, typical parasitics), a pipe's cells
drew 11.1 mW in the workload run and 10.5 mW while idle, of which 3.0 mW
was the clock network and 7.5 mW the registers, nearly all of it their
clock pins. A gated register's clock pin and the subtree behind its gate
stay still in every cycle that the gate is closed, so with 82% of a pipe's
flops gated and their gates closed while the pipe is idle, the registers'
share should fall to about a fifth and the tree's to about a half, which
gives some 3 mW a pipe instead of 10.5 mW, and a block's cells about a third
of their idle power. In the workload run a pipe carries a header in about a
quarter of its cycles, so the stage registers' gates stay closed most of
the time there too.

The release 1.2 layouts gave, by the same script, with macros apart:

=========  ==============  ==============  ==============  ==============
Level      workload, 1.1   workload, 1.2   idle, 1.1       idle, 1.2
=========  ==============  ==============  ==============  ==============
pipe       11.10 mW        4.41 mW         10.50 mW        2.38 mW
engine     9.64 mW         4.09 mW         8.86 mW         2.36 mW
top        4.79 mW         4.08 mW         4.02 mW         3.30 mW
all        58.84 mW        25.81 mW        54.88 mW        15.18 mW
=========  ==============  ==============  ==============  ==============

Release 1.3 draws, by the same script, 26.45 mW in the workload run and
16.01 mW idle (pipe 4.58 and 2.57 mW, engine 4.01 and 2.31 mW, top 4.13 and
3.44 mW): each pipe's clock network draws more, with 349 tree buffers
against 301, and the release misses 1.2's figures by 0.6 and 0.8 mW
(runs/signoff_1ba586f.rst).

The gates are closed in 85.7% of a pipe's gated flop cycles in the
workload run and in all of them while idle (engine 89.0% and all, top
99.4% and all). What the gating cannot reach is the trunk and the
subtrees of the free registers, the port registers, and the macros, whose
power is the specification's fixed assumption.

Power
-----

Partitions route M1 to M6 and have their supply pins on M6. The top routes
signals up to M7 and puts power on M7 straps every 5.4 um and an M8/M9 mesh
of 2 um straps every 12.5 um, the widest the rules allow. The mesh is fed from a bump array that we assume at a pitch of
50 um for each rail, with the VSS rows 25 um off the VDD rows and each bump
a 16 um pad over one M9 strap of its net. The sign-off's drop analysis takes
feed points every 4 um along that strap under each pad
(``signoff/flu_top.power.toml``, written by ``flow/power_sources.py`` from
the top's layout). The static drop of 3% per rail is split as 1.0% inside a
partition and 2.0% at the top, because the drops of the two levels add, and
``make ir-split`` holds the sign-off's figures to that split.

The macro powers are those of the specification: 4 mW for each pipe
256x128, 2 mW for each engine 256x128 and 2 mW for each 128x64. A pipe's
macros draw 5 x 4 + 2 = 22 mW and the engine's 8 mW, 96 mW for the block.
A pipe macro draws about 5.7 mA at 0.7 V, and 1.0% of the supply is about 7
mV, so the partition's M5 and M6 straps run over the macros at a tight pitch.
The cell power is taken from the activity of the workload run once the
design is placed.

Spare cells
-----------

Every level carries spare cells, so that a later fix of a few gates can be
made in the metal layers alone. They are placed after global placement by
``flow/spare_cells.tcl``, about 1% of the level's standard cells, in groups
of six on a regular grid over the free core area, which the script finds
from the core box and the macros' and partitions' outlines. A group holds an
inverter (INVx2), a NAND2, a NOR2, an AO22 (a 2:1 mux with the group's
inverter on its select), a scan flop (SDFHx1, so that a fix that uses it
can join a chain) and a tie-low cell, which ties every input of the group,
the flop's clock too. The outputs are left open.
The spares are placed after the scan chains are stitched, so no chain
reaches them, and their logic cells and tie nets are held with
``set_dont_touch`` and their places fixed after the first legalization, so
no repair resizes, removes or moves them. The flops stay free of
``dont_touch``, which would stop the tree builder, and no tree reaches them
because their clock pins are tied.

The spare cells are counted apart from every size figure in this document
and in the run records, and the hand-off lists each with its cell and place
(``LEVEL/spare_cells.txt``, the spare-cell map).

Threshold voltage
-----------------

The cells are LVT, the main flavour, and SLVT where the repairs need the
speed (2.1% of the design's cells at release 1.1, against the limit of
28%). RVT was weighed against the leakage that it would save, which is
small on this kit even beside the gated design's switching power.
``make leakage`` gave, on the release 1.2 layouts, with macros apart:

=========  ==========  ==========  ==================  ==================
Level      TT, LVT     SS, LVT     TT, all RVT         SS, all RVT
           and SLVT    and SLVT    (same netlist)      (same netlist)
=========  ==========  ==========  ==================  ==================
pipe       0.043 mW    0.395 mW    0.004 mW            0.054 mW
engine     0.033 mW    0.319 mW    0.003 mW            0.046 mW
top        0.058 mW    0.419 mW    0.002 mW            0.030 mW
=========  ==========  ==========  ==================  ==================

At TT, where the power is judged, a pipe's cells draw 4.41 mW in the 1.2
workload run, so even a pipe made all of RVT would save 0.039 mW, under 1%
of its cells' power and under 0.1% of the pipe's 56.4 mW with its macros,
and the whole block would save about 0.25 mW of 254.7 mW. At SS the
saving is about eight times as large, but power is not judged there. An
RVT cell is about a quarter slower than its LVT twin at SS (BUFx2 70.3
against 54.6 ps, INVx2 54.5 against 44.0 ps, at the same slew and load in
the kit's Liberty), and the pipe's reach read and the top's header inputs
have no such margin. So RVT is not used. ``make leakage`` reads each
level's final netlist with the kit's Liberty at TT and SS, and with every
cell read as its RVT twin for the last two columns.

Timing
------

Every budget is at 888.9 ps with 27 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% OCV. In ASAP7 at SS we count on 10 to 13 gate levels
between flops, or about 55 to 70 ps a level with its wire, in the 741 ps
left after clock-to-output, setup, uncertainty and OCV.

==============  =========================================================
Interface       Budget inside the block
==============  =========================================================
south           888.9 - 578 = 311 ps from pin to flop (``hdrN_``) and from
                flop to pin (``hdrN_ready``, ``resN_``). After the uncertainty
                284 ps are left for the buffer, a wire of at most about 50 um
                and the setup, so the port registers sit in the south strip
                under their pins
north           888.9 - 400 = 489 ps (``rm_``)
AXI             1,777.8 - 890 = 888 ps of the ``aclk`` period (``s_axi_``)
link status     asynchronous, bounded by a maximum delay of one period to the
                first synchronizer flop
resets          asynchronous at the pins, bounded in the same way
==============  =========================================================

The reach read (edge 2 to edge 3) is the longest path in a pipe. The macro
access is 218 ps in the kit's model, which is characterized at the typical
corner only, and 229 ps with the 5% derate. That leaves about 610
ps, or 9 to 11 levels, for the wire from the bank, the collar output mux, the
first mux half in the channel, the wire to the hub, the second mux half and
the link-up mask: about 5 levels and two wires of about 100 um. These figures
rest on the typical-only SRAM model and are estimates until the placed
timing at SS is read.

The weight read (edge 2 to edge 3) has the same access and the collar
mux, then the half of the row for d[0] and the macro for d[1], into the
weights register in the hub. The weight macros face the hub from its west
and east edges, so the wire is up to about 60 um, and the path is shorter
than the reach read.

The pointer loop (edge 2 to edge 3) has the same access and then the select,
the 8-bit increment and the collar input mux into the file's write port,
whose setup is 50 ps. That leaves about 580 ps for about 7 levels. The
broadcast and ``link_up`` buses run up to about 293 um between the engine's
output registers and the pipes' input registers, with repeaters and a whole
cycle.

Both macros need 50 ps of hold on every input at every corner, because the
model has one corner. With the 8 ps hold uncertainty a short path from a
flop misses it, and we expect hold buffers on nearly all macro inputs, an
estimate that rests on the same model: 6 x 138 + 144 =
972 inputs in a pipe (address, enables and data of each macro) and
4 x 138 = 552 in the engine. The room for them is kept in the channels
beside the pin edges.

Timing exceptions of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's constraints hold eleven exceptions in the three sign-off modes
(func, mbist and shift) and two more that only the capture analysis reads.
Every exception has a written reason in the constraints, and the table gives
it in short. Line numbers refer to the top's constraint file as frozen at
RTL freeze. Endpoint counts are the same in func and mbist, so they share a
column. A dash means that the line is not read in that mode.

=====  ======================================  ===============================  =====  =====  =======  ==========================================
Line   Exception                               What it covers                   func,  shift  capture  Written reason
                                                                                mbist
=====  ======================================  ===============================  =====  =====  =======  ==========================================
42     ``set_sense -stop_propagation``,        the test clock mux output,       330    330    330      The mux is built glitch free with a
       the unselected clock                    which clocks the 110 registers                          consensus term, through which the timer
                                               of the AXI domain (D, SI and                            would pass the unselected clock on to the
                                               SE of each)                                             AXI domain
46     ``set_sense -positive``, the            the same mux output              0      0      0        The file is read for each mode in one
       selected clock                                                                                  session, and a sense stays set until it
                                                                                                       is set again
60     ``set_case_analysis 0 scan_en``         SE of the top's 1,592            1,599  -      -        Test controls are static in every mode
                                               registers, ``scan_en`` of the
                                               five partitions,
                                               ``scan_out[20]`` and
                                               ``scan_out[21]``
61     ``set_case_analysis 0 test_mode``       ``test_mode`` of the five        5      -      -        Test controls are static in every mode
                                               partitions, and the select of
                                               the test clock mux
52     ``set_case_analysis 1 scan_en``         SE of the top's 1,592            -      1,597  -        Test controls are static in every mode
                                               registers, ``scan_en`` of the
                                               five partitions
53     ``set_case_analysis 1 test_mode``       as line 61                       -      5      -        Test controls are static in every mode
56     ``set_case_analysis 0 scan_en``         as line 60                       -      -      1,599    Capture holds test_mode with scan_en low,
                                                                                                       so the AXI domain runs on clk while the
                                                                                                       flops load D
57     ``set_case_analysis 1 test_mode``       as line 61                       -      -      5        as line 56
75     ``set_case_analysis 0`` on the          ``scan_out[0]`` to               20     -      20       Each partition gates its scan_out with
       partitions' 20 scan outputs             ``scan_out[19]``                                        scan_en, so outside shift they are 0, and
                                                                                                       the functional modes would otherwise time
                                                                                                       the chains' ends across the die
145    ``set_max_delay 888.9`` from            the first stages of the 128      128    128    128      The status is asynchronous and enters 128
       ``link_status``                         link-status synchronizers                               two-flop synchronizers. One core period
                                                                                                       keeps the wire to each first stage short
146    ``set_false_path -hold`` from           as line 145                      128    128    128      Hold has no meaning for an asynchronous
       ``link_status``                                                                                 input
150    ``set_max_delay 888.9`` from            the first stages of the core     2      2      2        Both resets are asynchronous and reach
       ``rst_n`` and ``aresetn``               and AXI reset synchronizers                             only their reset synchronizers, bounded
                                                                                                       like the link status
151    ``set_false_path -hold`` from           as line 150                      2      2      2        as line 150
       ``rst_n`` and ``aresetn``
=====  ======================================  ===============================  =====  =====  =======  ==========================================

Line 78 takes the partitions' scan outputs out of case analysis in shift
again and is not an exception. The constraints use no multicycle path, no
minimum delay and no disabled arc.

The path exceptions (lines 145 to 151) cover 128 + 128 + 2 + 2 = 260
endpoints in each mode. Summed over the three sign-off modes this gives 780,
and lines 42, 46, 52, 53, 60, 61, 75, 145, 146, 150 and 151 are the eleven
exceptions read in those modes. Both figures agree with the exceptions
section of the top's sign-off report (11 exceptions, 780 excepted endpoints).
The report counts endpoints for the path exceptions alone, so the endpoints
held by case analysis and the registers behind the clock mux do not appear
in its 780.

Endpoints that no written reason covers
.......................................

The count above found one: ``scan_out[20]`` and ``scan_out[21]``, the ends
of the top's own chains, are held at 0 by ``scan_en`` outside shift through
the gate in front of them, while the comment on the scan ports said that
they were timed as plain pins. The comment now says that every scan output
is 0 outside shift, and why. Every other excepted endpoint is named by its
reason.

How the endpoints were counted
..............................

We read the top's routed netlist from the sign-off run of 8930d67 (8 groups; the constraints are unchanged at 16) with the
partitions' SS timing views and the top's SS parasitics into OpenSTA, one
session a mode, with the top's constraints as the sign-off reads them. Only
SS was run.

* For the maximum delays we counted the distinct endpoints of all setup
  paths from the ports (``find_timing_paths -from`` with one path an
  endpoint). The worst path from ``rst_n``, ``aresetn`` and
  ``link_status[5]`` was reported in the maximum delay's path group. For
  the hold false paths we checked that no hold path from the ports is left,
  and took the endpoints in the ports' fanout (``get_fanout
  -endpoints_only``), which are the same 128 and 2 pins.
* For case analysis we took the endpoints in the fanout of each pin that the
  timer holds at a constant (``sta::pin_sim_logic_value``), since these lose
  every path. Endpoints that only lose some paths through a mux select are
  not counted. For ``test_mode`` these are the clock pins of the 110 AXI
  registers, which keep the clock that the mux selects.
* For the clock sense we counted the registers in the fanout of the clock
  mux output and their data pins.

The flat timing runs read the partitions as netlists, and line 75 skips them
there, because the partitions are then hierarchical. A flat session in func
at SS showed all 22 scan outputs at 0 from ``scan_en`` alone, with no path
to any of them.

Weight groups
-------------

``WEIGHT_GROUPS`` (G) sizes the design. It must divide the 128 links into
equal groups and may be 8, 16 or 32. The weight memory holds 1,024 x 4G bits,
which is one 256x128 macro for G = 8 (four destinations a row), two for
G = 16 and four for G = 32 (one destination a row). A pipe then has 6, 7 or 9
macros and the block 28, 32 or 40. G also sets the group multipliers, the
prefix sums and the two searches.

The specification's function gives each pipe 4 bits for each of 16 link
groups, two destinations a row, in two 256x128, and its size counts 28
256x128 and 4 128x64, so G = 16. The cell counts cannot decide between the
values. With each pipe counted four times, the first synthesis gives these
counts (standard cells without taps):

=====  ===========  ===========  ===========  =============  ======
G      Pipe         Engine       Top          Total          Macros
=====  ===========  ===========  ===========  =============  ======
8      21,199       24,655       4,850        114,301        28
16     22,712       24,655       4,850        120,353        32
=====  ===========  ===========  ===========  =============  ======

Both totals are within 4% of the specification's 116,000, which is less
than synthesis settings alone move. The placed counts, with the tree,
repair buffers and taps, are not what the estimate counts. The engine's
24,655 cells against the 18,000 estimated is a correction of the planned
size, not a reason to reduce the weights.

The block was first built at G = 8, and runs up to commit 8930d67 are at 8
groups. A review of the hand-off (finding R3-1 in the design review)
showed that only G = 16 gives the specification's macros, so
``rtl/flu_pkg.sv`` sets G = 16 after the first freeze. The weight memory
map, the MBIST macro numbers, the reference model, the lookup vectors and
every bench run follow from the package. ``bist_fail_macro`` of a pipe stays
3 bits wide for its 7 local macros, and the global macro number 5 bits wide.

RTL freeze
----------

The RTL is frozen again at commit c6062d1, which set 16 weight groups; its
``rtl/`` and ``macros/`` are those of every later commit. The first freeze
at 8 groups (8930d67) is kept in runs/signoff_8930d67.rst. From here on an
RTL change needs a reason from a report, a review or a failing test, and is
made as an ECO on the frozen database. The figures below are from the
build of ``make signoff`` from a clean checkout of 8cf9da4 and its sign-off
runs (runs/signoff_release.rst); the layout changes after c6062d1 are in
the flow alone. Figures that involve the macros rest on their typical-only
views.

=================  ===========  ============  ============  ============  ===================
Level              Synthesized  Placed and    Cell area     Macro area    Die
                   cells        routed cells
=================  ===========  ============  ============  ============  ===================
``flu_pipe``       22,705       26,525        3,993 um2     8,708 um2     114.912 x 214.11 um
``flu_engine``     24,655       26,146        3,775 um2     5,618 um2     87.048 x 214.11 um
``flu_top``        4,864        15,873        1,796 um2     117,053 um2   626.832 x 251.37 um
=================  ===========  ============  ============  ============  ===================

Placed and routed cells leave out fill, decap and tap cells. The top's macro
area is that of its five partitions, and its cells include the trunk, the
repeaters of the chain ends and the buffers of the ECO (1,348 at this
build).

The partitions' cores were sized for 52% utilization at the floorplan
(cell area 3,569 um2 in the pipe and 3,611 um2 in the engine, with the
macros), and after the tree, repair and ECO the cells and macros fill
53.1% (pipe) and 52.2% (engine) of the core. The common height of 211.95
um is derived under Floorplan. The top's outline follows from them:
626.832 x 251.37 um, 2.49:1, with channels of 9.72 to 9.936 um between the
partitions. The die areas are held by a goal in each level's
configuration: 24,604 um2 (pipe), 18,638 um2 (engine) and 157,567 um2
(top).

Verification
------------

The specification and the reference model come first. The reference model
in Python implements the lookup function, the pointer rule, the message rules
and the keepalive above. The top-level testbench is written from the
specification and the interface document by someone other than the RTL's
authors, is self-checking, and tests the partitions where they stand. Its
runs are chosen with ``+test=NAME``:

=============  ================================================================
Run            What it does
=============  ================================================================
workload       full header load with random destinations on four pipes and
               reachability updates going on, no software table access in the
               measured window, prints ``FIGURE lookups_per_cycle`` and
               ``FIGURE latency_cycles``
lookup         directed lookup cases and vectors from the reference model
pointer        mode-1 cells to one destination at gaps of 0 to 3 slots,
               software pointer accesses during mode-1 traffic, and a pointer
               access under full header load. Then every header goes to one
               destination with bit 7 clear, and a read of the row that
               differs in bit 7 alone must not show that destination's pointer
messages       malformed and cut messages, a cut message followed at once by a
               good one, and beats with idle gaps in which the stream carries
               random link numbers, last flags and data with ``rm_valid`` low
keepalive      timeout, and a return with a changed column. All 128 links
               sending in turn at the lowest safe timeout, with no link
               falling, then ``LINK_UP`` read three ticks after the tick is
               shortened, with every link still up, and every link going down
               at a short timeout
tables         weight, pointer and reach accesses during traffic with a
               full-rate broadcast, every pipe's copy compared with the master,
               and a software master write that clears a bit followed by a
               message
mbist          a run started with traffic and queued rows in flight, prints
               ``FIGURE mbist_cycles``
mbist_fault    MBIST run in turn with a stuck bit in a pipe-2 weight macro, the
               pipe-0 pointer file and an engine bank, each found with its
               macro number and address, then a bit stuck at 0 in all 28
               macros at once, which must name macro 0, and then no fault
reset_core     core reset alone in mid-traffic at the minimum length, at each
               word of a row access, right after a weight row write, and
               accesses in the first cycle after the reset and after the
               initialization
reset_axi      AXI reset alone in mid-traffic and at each cycle of an
               AXI-to-core transfer, and an access in the first cycle after
reset_both     both resets together at the minimum length from a random start
               state
one_bank       every lookup on one bank with updates going on, loading each
               pipe alone in turn, measuring the message application time
               against the bounds above, then a message whose changed rows all
               lie in the busy bank, with master row reads and rewrites during
               it. Changed rows of one bank must reach each pipe in
               destination order. Pipe 0 is then loaded alone on bank 2 and
               on bank 3, with 48 changed rows in that bank, so that each of
               those banks has its own 32-cycle count measured
=============  ================================================================

``FIGURE lookups_per_cycle`` is the number of headers taken on all four ports
over the cycles of the measured window, 4.0 at one lookup a cycle a pipe.
``FIGURE latency_cycles`` is the largest latency seen, counted as in the
interface document.

Extra benches of the same tops run in the sign-off's coverage and mutants
checks, which a release does not count. The pipe's and the engine's own
benches test the table bus and the MBIST idle rule at their pins.
``flu_pipe_queue_tb`` fills a pipe's write queue to its last array entries,
once with rows held in the initialization and once with rows of one bank
under full header load, and then looks up and reads back every row.
``flu_pipe_starve_tb`` holds every lookup of a pipe on one reach bank,
queues rows of that bank now and then and sends reach reads of it back to
back. It checks that at most two slots in any 32 cycles are forced and that
every row is written by its 32nd cycle of waiting. At the
top, ``flu_axi_tb`` drives the AXI4-Lite channels with the address and data
in either order or together and with both responses held, and checks the
order of a table access against a read of the same word. It also makes each
kind of TAB_CMD and TAB_DATA access under a target above 4 and checks that
it is refused and leaves every row buffer and table as it was.
``flu_mbist_reset_tb`` cuts MBIST runs by a core reset in the drain, the
March and the initialization, resets the core with the controller idle
after a run, and cuts a run by an AXI reset. ``make bench-gaps-bad`` shows
each of the four failing on a patched copy of the RTL.

Two small Murphi models check the protocols, and ``make model`` runs them
outside CI. The messages model follows the link stream, the engine's
reassembly and row sequencer, the broadcast with its credits, the pipes'
write queues, table access and the MBIST hold, drain and initialization,
with two links, two pipes, two destinations in different banks, messages of
two beats (one destination each) and a queue of two entries. It checks that
the credit count never exceeds the free entries, that each pipe's copy
equals the master once the credits are back, that rows of one destination are written in
order, that a link's age restarts only then, and that every message and table
request finishes. The pipeline model follows one pipe cycle by cycle through
edges 1 to 3, with its write slots, its queue, the pointer read-modify-write
with its forwarding and the software pointer access, and checks that every
mode-1 lookup and every software access sees the pointer in order, and that
a queued row is written by its forced slot. It found that a table request
right after ``tab_done`` could starve a queued row while the read went
first, which gave the two-cycle rule under Write slots. The models leave out
the lookup arithmetic, the data beyond one bit a link and destination, and
the March itself, which the testbench covers. Each counterexample that they
find becomes a testbench case.
