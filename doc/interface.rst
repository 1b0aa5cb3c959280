Doily-FLU interface
===================

Doily-FLU takes cell headers on four valid/ready ports on the south edge
and returns one result for each on the port beside it. Reachability messages
and the link status come in on the north edge, and software reaches the
registers and the tables through an AXI4-Lite slave on the west edge. Inside,
``flu_top`` holds four ``flu_pipe`` partitions and one ``flu_engine``, whose
ports are also given here. Widths and codes are defined once in
``rtl/flu_pkg.sv``, and the plan derives the figures quoted here.

Top-level ports
---------------

=====================  =====  =========  ==========  ==========================================
Port                   Dir    Width      Clock       Meaning
=====================  =====  =========  ==========  ==========================================
``clk``                in     1                      core clock, 888.9 ps
``rst_n``              in     1          async       core reset, active low
``aclk``               in     1                      AXI clock, ``clk`` divided by two
``aresetn``            in     1          async       AXI reset, active low
``hdrN_valid``         in     1          ``clk``     header valid, N = 0 to 3
``hdrN_ready``         out    1          ``clk``     header ready, from a flop
``hdrN_data``          in     48         ``clk``     header, layout below
``resN_valid``         out    1          ``clk``     result valid
``resN_data``          out    32         ``clk``     result, layout below
``rm_valid``           in     1          ``clk``     reachability beat valid
``rm_ready``           out    1          ``clk``     reachability beat ready
``rm_link``            in     7          ``clk``     link that the message describes
``rm_last``            in     1          ``clk``     eighth beat of a message
``rm_data``            in     128        ``clk``     beat k: destinations 128k to 128k+127
``link_status``        in     128        async       link layer's status, 1 = link good
``s_axi_awvalid``      in     1          ``aclk``    AXI4-Lite write address
``s_axi_awready``      out    1          ``aclk``
``s_axi_awaddr``       in     12         ``aclk``
``s_axi_wvalid``       in     1          ``aclk``    AXI4-Lite write data
``s_axi_wready``       out    1          ``aclk``
``s_axi_wdata``        in     32         ``aclk``
``s_axi_wstrb``        in     4          ``aclk``    anything but 4'hF gives SLVERR
``s_axi_bvalid``       out    1          ``aclk``    AXI4-Lite write response
``s_axi_bready``       in     1          ``aclk``
``s_axi_bresp``        out    2          ``aclk``    OKAY (0) or SLVERR (2)
``s_axi_arvalid``      in     1          ``aclk``    AXI4-Lite read address
``s_axi_arready``      out    1          ``aclk``
``s_axi_araddr``       in     12         ``aclk``
``s_axi_rvalid``       out    1          ``aclk``    AXI4-Lite read data
``s_axi_rready``       in     1          ``aclk``
``s_axi_rdata``        out    32         ``aclk``
``s_axi_rresp``        out    2          ``aclk``    OKAY (0) or SLVERR (2)
``scan_en``            in     1                      scan shift enable
``test_mode``          in     1                      test mode: AXI domain on ``clk``, macro bypass
``scan_in``            in     22                     chain inputs
``scan_out``           out    22                     chain outputs
=====================  =====  =========  ==========  ==========================================

Scan chains 0 to 15 belong to the pipes (chains 4p to 4p+3 to pipe p),
16 to 19 to the engine and 20 and 21 to the top.

Clocks and resets
-----------------

``aclk`` has half the frequency of ``clk``, and each rising edge of ``aclk``
coincides with a rising edge of ``clk``. The block relies on this and has no
synchronizer between the two domains. In functional operation ``test_mode``
and ``scan_en`` are 0.

Both resets are asynchronous at the pins and are synchronized inside. Both
clocks must run while either reset is asserted, because every register
resets synchronously. The minimum assertion lengths are:

============  ===================  ==================================================
Reset         Minimum length       Resets
============  ===================  ==================================================
``rst_n``     8 ``clk`` cycles     everything in the ``clk`` domain: stations, pipes,
                                   engine, MBIST controller, core-domain registers,
                                   core side of table access
``aresetn``   8 ``aclk`` cycles    the AXI4-Lite slave and the AXI-domain registers
                                   (STATUS[0] and TAB_TARGET)
============  ===================  ==================================================

A shorter pulse may or may not be seen. Either reset may be asserted and
released at any time, alone or with the other, and in any order.

Header and result
-----------------

=========  ==============  ==============================================
Bits       Header field    Meaning
=========  ==============  ==============================================
[9:0]      destination     destination module, 0 to 1,023
[25:10]    flow hash
[27:26]    mode            0 hash, 1 rotating pointer, 2 and 3 reserved
[34:28]    source link
[47:35]    cell tag
=========  ==============  ==============================================

=========  ==============  ==============================================
Bits       Result field    Meaning
=========  ==============  ==============================================
[12:0]     cell tag        copied from the header
[19:13]    source link     copied from the header
[26:20]    chosen link     0 unless the status is 0
[28:27]    mode            copied from the header
[30:29]    status          0 routed, 1 no route, 2 reserved mode
[31]       parity          even parity: XOR of bits 31 to 0 is 0
=========  ==============  ==============================================

The chosen link and the status follow the lookup function of the plan.
Status 3 never occurs. A header with mode 2 or 3 gets status 2 and chosen
link 0 and changes no table.

A header is taken in a cycle where ``hdrN_valid`` and ``hdrN_ready`` are both
1. The sender may withdraw or change a header that has not been taken. Each
taken header gives exactly one result on ``resN_*``, in the order the
headers were taken on that port, with ``resN_valid`` high for one cycle. The
result port has no ready, and ``resN_data`` is only meaningful while
``resN_valid`` is 1.

Latency is counted in ``clk`` edges, from the edge that takes the header to
the edge that loads its result into the result station, so a testbench that
samples both ports on rising edges sees ``resN_valid`` at latency + 1 edges
after the edge where it saw the header taken. The latency of a header that
passes its station without waiting is 11. A header that waits in the header
station while the pipe takes no header is later by the cycles it waits,
which is at most 2, so every latency lies between 11 and 13 and never
exceeds the specification's limit of 14.

``hdrN_ready`` is 1 in every cycle except:

* while the core is in reset, and while the tables are initialized after
  it (about 260 cycles from the release),
* from the start of an MBIST run until the initialization after it ends,
* for each slot that the pipe keeps free of headers for a queued row or a
  software table access that would otherwise wait more than 32 cycles (the
  32-cycle rule of the plan).

At the pins each such slot shows as ``hdrN_ready`` 0 for one cycle, one
cycle after the pipe's slot, so ``hdrN_ready`` is never 0 in two consecutive
cycles and at most twice in any 32 under this rule. Under full load with
random destinations and no software table access the rule almost never
fires, so each port takes one header a cycle.

Reachability messages
---------------------

A beat is taken in a cycle where ``rm_valid`` and ``rm_ready`` are both 1. A
message is eight beats of one link, in order, with ``rm_last`` on the eighth
and only on the eighth. Bit j of beat k says whether destination 128k + j is
reachable through link ``rm_link`` (1 reachable). Beats of different
messages never interleave.

The engine counts beats from the first beat of a message and applies these
rules to each beat taken:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - beat 1 to 7 of link L, ``rm_last`` 0
     - kept
   * - beat 8 of link L, ``rm_last`` 1
     - message complete, applied
   * - beat 1 to 7 with ``rm_last`` 1
     - message dropped, one error, the next beat is a first beat
   * - beat 8 with ``rm_last`` 0
     - message dropped, one error, and later beats of link L are discarded up
       to and including the next one with ``rm_last``
   * - beat of another link while a message of L is collected
     - partial message dropped, one error, and this beat is the first beat of
       a new message
   * - beat of another link while beats of L are discarded
     - no error, and this beat is the first beat of a new message

A beat of another link that carries ``rm_last`` both cuts the message in
progress and is itself a wrong first beat, so it counts two errors. Every
dropped message adds one to MSG_ERRORS, and every applied message adds one to
MSG_COUNT when its application ends.

Applying a message sets bit L of every destination's row in the master table
to the message bit and sends every row whose bit changed to the four pipes.
The application ends when the last changed row has been written in all four
pipes and the master rewrite is complete. At that point link L's keepalive
age restarts. A message that changes no row still takes the 512 cycles of
the master rewrite.

The engine holds one message at a time. ``rm_ready`` falls after a message's
eighth beat is taken and stays 0 until that message's application ends. At
most three more beats are taken in that time, and they wait in the message
station (two) and the engine's input register (one). ``rm_ready`` is also
0 while the core is in reset, during the 256 cycles in which the master table
is cleared, and from the start of an MBIST run until the initialization after
it ends. The application time is counted from the ``clk`` edge that takes
the eighth beat to the first edge at which ``rm_ready`` is sampled 1, and the
plan derives its bounds. In the testbench at 16 weight groups it was 518
cycles for a message that changed no row and 1,040 to 1,043 cycles for one
that changed every row, with random lookups (``tables`` run), and 8,207
cycles for one that changed every row with every lookup on one bank
(``one_bank`` run).

Link status and link-up
-----------------------

``link_status`` is asynchronous and each bit passes a two-flop
synchronizer. A link is up (LINK_UP) while it is alive and its synchronized
status is 1. It is alive while its keepalive age, in ticks of KA_PRESCALE + 1
cycles, is below KA_TIMEOUT. When a link's age reaches KA_TIMEOUT the link
is marked expired and its age stops, so the link stays down until its next
message is applied even if KA_TIMEOUT is raised later. After a core reset
and after an MBIST run every link is expired and stays down until its first
message.

A change of ``link_status`` reaches the lookups within 8 cycles, and a change
of a link's alive state within 6. A header taken more than 8 cycles after
either change sees it, and a header taken before it does not.

Link drain
----------

From release 1.1, software can take a link out of the lookups at once, for
example before maintenance, without waiting for its keepalive to expire.
Bit b of LINK_DRAINw drains link 32w + b. Every pipe treats a drained link
exactly as a link that is down, so step 1 of the lookup function uses
link-up and not drained. A destination whose reachable links are all down
or drained gets status 1 (no route) and chosen link 0 in modes 0 and 1,
and a mode-1 header of it still advances the pointer. Modes 2 and 3 are
unchanged. Reachability messages, the keepalive ages, LINK_UP and
LINK_STATUS go on as before, and LINK_UP still shows the link-up state
from the keepalive, without the drain. A link whose bit is cleared is used
again as soon as the write takes effect, if it is up.

Timing is counted in ``clk`` cycles from the edge at which a write's
response is given, the ``aclk`` edge at which ``s_axi_bvalid`` rises. A
header taken more than 1 cycle after the write's response sees the new
mask, and a header taken before the response does not. A header taken at
the edge of the response or at the next one may see either, depending on
the cycles it waits in the header station. Exactly, a header taken at edge
t whose latency is 11 + k (k cycles of waiting in its station) sees the new
mask if t + k is at least A + 2, where A is the edge of the response, and
the old mask otherwise. In each pipe the change happens
once in the order of its headers, so once a header has seen the new mask
every later header of that port does too. The response does not wait for
``s_axi_bready``.

LINK_DRAIN accesses, reads included, pass through the core side of table
access with the table accesses and the other core-domain register writes,
one at a time in the order their AXI transactions were taken, with the tie
rules of two table accesses. A read that starts after a write's response
returns the written value, unless a core reset came in between. During an
MBIST run, its drain phase included, LINK_DRAIN reads and writes get OKAY
and are performed as above, and the mask holds through the run and after it.

For example, let links 3, 20 and 40 be the links that are up and reach
destination 5, with a weight above 0 in each of their groups. A write of
0x00100008 to LINK_DRAIN0 drains links 3 and 20. Every header of
destination 5 taken 2 or more cycles after the response then chooses link
40, and a later write of 0x00000000 brings links 3 and 20 back.

LINK_DRAIN belongs to the core domain and is reset by ``rst_n`` alone. A
core reset clears it, like every other setting of the lookups, and a
LINK_DRAIN access in progress when the core enters reset gets SLVERR and
is not performed, unless its response has already been given. After the
reset every link is down until its first message, and the weights are 1
in every group, so a link carries traffic again once its message has been
applied. Software that keeps a link drained across a core reset writes
LINK_DRAIN again as soon as the core registers answer OKAY (see Ports
during each reset), before it sets up the weights. No link can come up
before its first message has been applied, and the application ends at
least 512 ``clk`` cycles after the master initialization.

An AXI reset leaves LINK_DRAIN unchanged, except that a write in progress
may or may not be performed, as for any register write. If it is, it takes
effect 3 ``clk`` cycles after the reset reaches the AXI slave, well within
the reset's minimum length, so the first access after the reset sees the
final value.

Register access
---------------

The AXI4-Lite slave takes a write address and its data in either order or
together, any number of ``aclk`` cycles apart. ``s_axi_awready`` is 0 from
the cycle after the address is taken until the write response has been
taken, and ``s_axi_wready`` likewise from the cycle after the data is
taken, so the slave holds one address and one data word and can take the
second of them while the first waits. Each write gets exactly one response,
which comes only after both are in. The slave takes one read at a time in
the same way, with ``s_axi_arready`` at 0 from the cycle after the address
is taken until the read response has been taken. A read and a write can be
in progress together, and the order in which they are performed is free,
except where both are table accesses, LINK_DRAIN accesses or writes of
KA_PRESCALE, KA_TIMEOUT or MBIST_CTRL, which are ordered as stated under
Where requests meet. Software that needs an order waits for the first
response before it starts the second. A response stays on the bus until it
is taken, however long ``s_axi_bready`` or ``s_axi_rready`` stays 0, and
``s_axi_bresp``, ``s_axi_rdata`` and ``s_axi_rresp`` do not change while
it waits. Address bits [1:0] are ignored.

Byte addresses on ``s_axi_*``. Reads of an unlisted address return 0 with
OKAY. A write with ``s_axi_wstrb`` other than 4'hF is not performed and
gets SLVERR. A write to a read-only or unlisted register is ignored and gets
OKAY, and a write-only register reads as 0.

=======  ===============  ====  ===========  ===================================================
Offset   Name             Type  Reset        Fields
=======  ===============  ====  ===========  ===================================================
0x000    ID               RO    0x464C5501
0x004    CONFIG           RO    0x00100410   [7:0] weight groups, [15:8] pipes, [23:16] write
                                             queue depth
0x008    STATUS           RW    0x00000001   [0] core reset seen (sticky, write 1 to clear),
                                             [1] MBIST running, [2] core in reset
0x010    KA_PRESCALE      RW    0x000003FF   [15:0] keepalive tick period in ``clk`` cycles,
                                             minus 1
0x014    KA_TIMEOUT       RW    0x00000FFF   [11:0] ticks after which a silent link is down
0x020    LINK_UP0..3      RO    0            link-up mask, links 32w to 32w+31 at 0x020 + 4w
0x030    LINK_STATUS0..3  RO                 synchronized ``link_status``, 32 links a word
0x040    MSG_COUNT        RO    0            [15:0] messages applied, wraps
0x044    MSG_ERRORS       RO    0            [15:0] messages dropped, wraps
0x050    LINK_DRAIN0..3   RW    0            drain mask, links 32w to 32w+31 at 0x050 + 4w,
                                             1 drained (from release 1.1)
0x080    TAB_CMD          WO                 [9:0] row address, [13:12] table, [16] 1 write
                                             row, 0 read row
0x084    TAB_TARGET       RW    0            [2:0] 0 to 3 pipe, 4 engine
0x090    TAB_DATA0..3     RW                 row buffer of the target, bits 32w+31 to 32w at
                                             0x090 + 4w
0x0C0    MBIST_CTRL       WO                 [0] write 1 to start a run
0x0C4    MBIST_STATUS     RO    0            [0] running, [1] done, [2] failed, [12:8]
                                             failing macro, [23:16] failing address
0x0C8    MBIST_CYCLES     RO    0            [15:0] cycles of the last run, from start to
                                             done
=======  ===============  ====  ===========  ===================================================

Bits outside a register's fields are ignored on write and read as 0.

KA_PRESCALE, KA_TIMEOUT, LINK_DRAIN and MBIST_CTRL are core-domain
registers, reset by ``rst_n`` alone. While the core is in reset, every
access to KA_PRESCALE, KA_TIMEOUT, LINK_DRAIN, MBIST_CTRL, TAB_CMD and
TAB_DATA and every read of MBIST_STATUS and MBIST_CYCLES gets SLVERR. A
write to MBIST_STATUS or MBIST_CYCLES is ignored with OKAY, as for any
read-only register. Writes to KA_PRESCALE and KA_TIMEOUT take effect within
4 cycles. They keep the ages. A lower KA_PRESCALE gives the tick period in
progress the new length, so it ends at once if it has already lasted that
long, and that period counts as a tick.

STATUS[0] is set by ``aresetn``, because the AXI domain cannot tell whether
the core was reset meanwhile. It is also set in every cycle in which the
core is in reset or in the 288 cycles of table initialization that start
when the core leaves reset, at the third or fourth ``clk`` edge after
``rst_n`` rises. A write of 1 clears it only when neither is the case, so
software that reads it back as 0 knows that the tables are ready. While
STATUS[0] is 1, every access to TAB_CMD (a write, or a read of this
write-only register) and every read of TAB_DATA ends with SLVERR and does
nothing. A write of TAB_DATA is still performed, after the initialization if
it arrives during it. STATUS[1] is 1 from the write to MBIST_CTRL until the
run and the initialization after it are done. STATUS[2] is 1 while the core
is in reset. Writes to STATUS[1] and STATUS[2] are ignored.

MBIST_CTRL starts a run when written with bit 0 set while no run is in
progress, and is ignored otherwise. The start clears MBIST_STATUS, which
then shows running. While a run goes on, MBIST_CYCLES shows the count so
far, and failed, the failing macro (0 to 31, numbered as in the partition
ports below) and the failing address are set at the first failing read. If
several macros fail in the same cycle the lowest number is kept. At the end
of the run, running falls and done rises. MBIST_CYCLES counts from the start
to done, including the drain before the March and the initialization after
it, and stops at 0xFFFF. The drain depends on the traffic, so the count
varies from run to run, but a run on an idle block, with no header, message
or table access in progress, always takes the same number of cycles (2,903
in the testbench at 16 weight groups). An AXI reset during a run leaves its
count unchanged.

Table access
------------

Tables by target and table code:

======  =======  ==============  =========  =====================================
Target  Table    Name            Row addr   Row contents
======  =======  ==============  =========  =====================================
0-3     0        reach copy      dest       bit i = destination reaches link i; read only
0-3     1        weights         dest       weights of the two destinations that share
                                            dest[9:1], destination k = dest[0] at bits
                                            64k+63:64k and its group g at bits
                                            64k+4g+3:64k+4g
0-3     2        pointers        dest       pointers of dest with bits [2:0] cleared to
                                            that plus 7, pointer k at bits 8k+7:8k
4       0        master table    dest       bit i = link i reports dest reachable
======  =======  ==============  =========  =====================================

A row is moved whole through the row buffer of the target partition. To
write a row, software sets TAB_TARGET, writes TAB_DATA0 to TAB_DATA3 and
then TAB_CMD with bit 16 set. To read, it writes TAB_CMD with bit 16 clear
and then reads TAB_DATA0 to TAB_DATA3. The write response to TAB_CMD comes
when the row has been read or written. A write of the master table goes
through the engine's row sequencer and is always broadcast to the four pipes.
A row command to a read-only or unknown table gets SLVERR, and so does any
access to TAB_CMD or TAB_DATA while TAB_TARGET is above 4. Such a refused
access changes neither a table nor a row buffer.

A pointer row has 64 bits, so a row write ignores TAB_DATA2 and TAB_DATA3 and
a row read sets them to 0. A weight row holds two destinations, and a write
changes both. For example, a row write with address 0x2B5 sets the weights
of destinations 0x2B4 and 0x2B5 and leaves 0x2B6 and 0x2B7, which lie in
another row. Group 3 of destination 0x2B5 is taken from bits 79:76, which are
bits 15:12 of TAB_DATA2. After a core reset the row buffers hold no defined
value until software writes their words or a row read loads them. An MBIST
run leaves the row buffers unchanged.

Every table access (a TAB_CMD write, or a read or write of TAB_DATA) is
performed alone, so a second one waits for the first to finish. Outside MBIST
and initialization, a row command finishes within 1,024 ``clk`` cycles, and
a TAB_DATA access within 32. A table access that arrives while STATUS[1] is 1
ends with SLVERR and does nothing. Writes of the tables change the lookups as
follows:

* A weight row write changes the weights of the next lookups of both its
  destinations, and a lookup in flight sees the old row or the new one.
* A pointer row write sets the eight pointers at one point in the order of
  that pipe's headers. Every mode-1 header before that point uses and
  advances the old pointers, and every one after it starts from the written
  value. A pointer row read returns the pointers at such a point.
* A master row write goes to all four pipes as a broadcast row. When no
  message is being applied, the pipes' copies match the master at the latest
  64 cycles after the write response. Otherwise they match once that
  message's application ends.

Test ports
----------

In shift mode ``scan_en`` and ``test_mode`` are both 1 and ``clk`` runs at
5.0 ns. ``scan_in`` and ``scan_out`` carry the chains, and the functional
outputs are meaningless. Capture has ``test_mode`` 1 and ``scan_en`` 0.
With ``test_mode`` 1 the AXI domain is clocked by ``clk`` through the test
clock mux, and the read data of each macro is replaced by data from its
write port: in the same cycle for a 256x128, and from the previous cycle,
through a register, for the pointer file. ``scan_out`` is 0 in the RTL,
because the chains are stitched after synthesis.

Ports during each reset
-----------------------

No port takes a transfer while the logic behind it is in reset. Each entry
starts at most 4 cycles of the clock of that port after the reset pin falls
and ends as stated.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Core reset (``rst_n``)
     - AXI reset (``aresetn``)
   * - ``hdrN_ready``
     - 0 until the table initialization ends
     - unchanged
   * - ``resN_valid``
     - 0, and lookups in flight give no result
     - unchanged
   * - ``rm_ready``
     - 0 until the master initialization ends
     - unchanged
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - unchanged, the slave keeps working
     - 0 until at most 3 ``aclk`` cycles after ``aresetn`` rises
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - responses as below
     - 0, and a transaction in progress gets no response
   * - LINK_UP, MSG_COUNT, MSG_ERRORS
     - read as 0
     - unchanged
   * - LINK_STATUS
     - the synchronized status, as always
     - unchanged
   * - KA_PRESCALE, KA_TIMEOUT, LINK_DRAIN, MBIST registers
     - SLVERR on every access, except a write to MBIST_STATUS or
       MBIST_CYCLES, which is ignored with OKAY, as for any read-only
       register
     - unchanged, keep their values
   * - TAB_CMD, TAB_DATA
     - SLVERR, and a table access in progress ends with SLVERR
     - a request already in the core finishes there and its response is
       dropped

With both resets, every port behaves as in both columns, and the block starts
again from its reset state as soon as both are released.

A core reset alone ends every lookup, queued row, message and MBIST run in
the core, and the collars return to functional use. It leaves the AXI
domain running, sets STATUS[0], and keeps TAB_TARGET. After it, every table
is initialized, every link is down, KA_PRESCALE and KA_TIMEOUT are at their
reset values, LINK_DRAIN is 0, MSG_COUNT and MSG_ERRORS are 0, and
MBIST_STATUS and MBIST_CYCLES are 0, also when the reset found the controller
idle with the result of an earlier run. Headers are taken again about 260
cycles after ``rst_n`` rises, and table accesses are sent to the partitions
from about 290 cycles after it.

An AXI reset alone returns the slave, STATUS[0] (to 1) and TAB_TARGET (to 0)
to their reset values. Lookups, message application, keepalive, link-up,
the core-domain registers, the tables and an MBIST run in progress go on
unchanged. A register write that was in progress may or may not be performed,
and is performed whole if at all. A row command that was in progress is
performed whole or not at all. The first access after the reset gets a
correct response of its own.

An access in the first ``aclk`` cycle after ``rst_n`` rises still sees the
core in reset and gets SLVERR if it goes to a core-domain register or to
table access. From 8 ``aclk`` cycles after ``rst_n`` rises the core-domain
registers answer OKAY, and in between either answer can come. Row commands
and TAB_DATA reads get SLVERR until software has cleared STATUS[0], which it
can do only after the initialization. A weight or pointer written after that
is never overwritten by the initialization.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - lookup and a broadcast row write of the same row in one pipe
     - The lookup sees the whole old row or the whole new row. A row is
       written only in a cycle in which no lookup reads its bank, so a lookup
       that reads first sees the old row. Once a lookup of a destination has
       seen the new row, every later lookup of it in that pipe does too.
   * - two broadcast rows of one destination
     - written in the order they were sent
   * - mode-1 lookups of one destination, back to back or at any gap
     - Each one uses the pointer as advanced by every earlier mode-1 lookup
       of that destination in that pipe.
   * - mode-1 lookup and a software pointer access of the same row
     - ordered as slots in that pipe's pipeline, as stated under Table access
   * - lookup and a software weight write of the same row
     - The lookup sees the whole old row or the whole new row, for both
       destinations of the row.
   * - lookup and a change of link-up
     - as stated under Link status and link-up
   * - lookup and a LINK_DRAIN write
     - as stated under Link drain
   * - LINK_DRAIN write and a change of link-up of the same link
     - independent: a lookup uses the link only while it is up and not
       drained
   * - a LINK_DRAIN access or a write of KA_PRESCALE, KA_TIMEOUT or
       MBIST_CTRL, and a table access or another of these
     - One at a time, in the order their AXI transactions were taken, as for
       two table accesses. Such a register access is answered within 8
       ``clk`` cycles of being taken or, with an access ahead of it, of that
       access's response. Reads of KA_PRESCALE, KA_TIMEOUT and the MBIST
       registers, writes of MBIST_CTRL with bit 0 clear and accesses refused
       with SLVERR for their strobes, a core reset or STATUS[0] take no part
       in this order and are answered at once.
   * - software master write and a message applied at the same time
     - The write is performed between two row updates of the message, never
       between a row's read and its write-back, and is always broadcast. The
       master and every pipe end with the same row.
   * - software master read and a message
     - The read returns the row before or after the message's update of that
       row, never a mix.
   * - software reach read and a broadcast row write of the same row
     - The read returns the whole old row or the whole new row.
   * - two table accesses
     - One at a time, in the order their AXI transactions were taken. A write
       counts as taken when both its address and its data are in, and a
       write taken in the same cycle as a read goes first.
   * - AXI read and write at once, other than the pairs above
     - The order is free.
   * - MBIST start and traffic
     - the sequence below
   * - MBIST start and a table access
     - An access already passed to a partition finishes before the March
       starts, and one that arrives after the start gets SLVERR.
   * - MBIST start during a run
     - ignored
   * - core reset or AXI reset and a transfer in progress
     - as stated under Ports during each reset

An MBIST run starts with a drain and ends with an initialization, in this
order:

#. The controller first stops the stations. The top takes no more headers
   and beats (``hdrN_ready`` and ``rm_ready`` 0), and table access stops
   taking requests. No header or beat is taken after the edge at which the
   MBIST_CTRL write's response is given, until the run ends. Headers and
   beats already in a station are passed on, and the headers get their
   results within the latency. When the stations are empty the controller
   raises ``bist_hold``.
#. Each partition finishes its work and then raises ``bist_idle``. A pipe
   is idle with no lookup in flight, an empty write queue and no table
   request. The engine is idle with no beat waiting in its input register,
   no message being applied, no broadcast row waiting and all credits back.
   A message whose beats are only partly taken stays in the engine and is
   completed after the run.
#. The controller raises ``bist_en`` once every partition has been idle for 4
   consecutive cycles, and the March runs on all 32 macros.
#. ``bist_en`` falls, ``bist_init`` is pulsed, and every partition
   initializes its tables: master and reach copies cleared, pointers 0,
   weights 1 in every group, and every link down until its next message.
#. The controller releases ``bist_hold`` once 288 cycles have passed since
   ``bist_init`` and every partition has been idle for 4 consecutive cycles
   since then, and STATUS[1] falls. ``hdrN_ready`` and ``rm_ready`` rise
   together, at most 4 ``clk`` cycles after STATUS[1] falls.

No lookup reads a macro while it is in test, and no broadcast row from
before the run is written after it.

Partition ports
---------------

Every partition input and output is registered inside the partition except
``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, which are static
within a mode. No combinational path crosses a partition boundary.

``flu_pipe``:

====================  =====  =====  ====================================================
Port                  Dir    Width  Meaning
====================  =====  =====  ====================================================
``clk``, ``rst_n``    in     1      core clock, synchronized reset (active low)
``hdr_valid``         in     1      header from the top's station
``hdr_ready``         out    1      from a flop
``hdr_data``          in     48
``res_valid``         out    1      result to the top's station
``res_data``          out    32
``bc_valid``          in     1      broadcast row write from the engine
``bc_dest``           in     10
``bc_row``            in     128
``bc_credit``         out    1      one pulse for each broadcast row written
``link_up``           in     128    link-up mask from the engine
``tab_valid``         in     1      one-cycle table request
``tab_cmd``           in     2      0 buffer write, 1 buffer read, 2 row read, 3 row write
``tab_table``         in     2      0 reach, 1 weights, 2 pointers
``tab_addr``          in     10     destination
``tab_word``          in     2      row buffer word
``tab_wdata``         in     32
``tab_done``          out    1      one-cycle completion
``tab_err``           out    1      with ``tab_done``: request refused
``tab_rdata``         out    32     with ``tab_done``: buffer word
``bist_hold``         in     1      stop taking headers and table requests
``bist_idle``         out    1      no lookup, queued row or table request in flight
``bist_en``           in     1      collars in test
``bist_op``           in     2      0 none, 1 write, 2 read
``bist_addr``         in     8      row; the pointer file ignores rows 128 and above
``bist_data``         in     1      data background, replicated to the row width
``bist_init``         in     1      one-cycle start of the table initialization
``bist_fail``         out    1      one-cycle compare failure
``bist_fail_macro``   out    3      local macro: 0-3 reach banks, 4-5 weights (by dest[1]), 6 pointers
``bist_fail_addr``    out    8
``test_mode``         in     1      macro read bypass
``scan_en``           in     1
``scan_in``           in     4
``scan_out``          out    4
====================  =====  =====  ====================================================

``flu_engine``:

====================  =====  =====  ====================================================
Port                  Dir    Width  Meaning
====================  =====  =====  ====================================================
``clk``, ``rst_n``    in     1      core clock, synchronized reset (active low)
``rm_valid``          in     1      beat from the top's message station
``rm_ready``          out    1
``rm_link``           in     7
``rm_last``           in     1
``rm_data``           in     128
``link_status``       in     128    synchronized link status
``cfg_prescale``      in     16     KA_PRESCALE
``cfg_timeout``       in     12     KA_TIMEOUT
``bc_valid``          out    1      broadcast row write to the four pipes
``bc_dest``           out    10
``bc_row``            out    128
``bc_credit``         in     4      one a pipe
``link_up``           out    128    link-up mask to the four pipes
``msg_count``         out    16     MSG_COUNT
``msg_errors``        out    16     MSG_ERRORS
``tab_*``             both          as in ``flu_pipe``; table 0 is the master table
``bist_*``            both          as in ``flu_pipe``; local macros 0 to 3 are master
                                    banks 0 to 3
``test_mode``         in     1      macro read bypass
``scan_en``           in     1
``scan_in``           in     4
``scan_out``          out    4
====================  =====  =====  ====================================================

Global MBIST macro numbers are 7p plus the local number for pipe p, and 28
plus the bank for the engine, 0 to 31 in all. For example, the second weight
macro of pipe 2 is macro 19, and master bank 2 is macro 30.

Partition port rules
--------------------

These rules hold at the partition pins, so they are what the top and the
partitions rely on of each other.

Reset. Every partition's ``rst_n`` comes from the top's core reset
synchronizer, which holds it low for at least two consecutive ``clk`` cycles,
also when it catches a pulse at the pin on one edge only. The partition
registers it once more, which delays both ends by one cycle and keeps the
length.

Header and result. ``hdr_ready`` comes from a flop and is 0 during reset,
initialization, ``bist_hold`` and ``bist_en`` (as registered), and for the
slots of the 32-cycle rule. A queued row or a table request that has waited
29 cycles asks for such a slot, and it is served by its 32nd cycle of
waiting. A software reach read yields such a slot to a queued row of its
bank that has waited 29 cycles, and asks again two cycles later, so it is
served by its 34th cycle. A header is taken when ``hdr_valid`` and ``hdr_ready``
are both 1. Its result leaves on ``res_valid`` and ``res_data`` 10 cycles
later, the same for every header, because the pipe never stalls.

Messages. The engine's ``rm_ready`` comes from a flop. It is 0 in reset,
during the 256-cycle clear of the master table, while the registered
``bist_hold`` is 1, and from the eighth beat of a message until the message's
application ends, so one more beat can be taken in the cycle after the
eighth.

Broadcast. The engine sends one row in a cycle with ``bc_valid`` 1 and only
when it holds a credit of every pipe. It starts with 16 credits a pipe
(QUEUE_DEPTH) after reset and after an MBIST run. A pipe takes every row it
is sent, also during its initialization, and writes it after that. It pulses
``bc_credit`` once for every row written to its reach copy, at most once a
cycle, so rows written together return their credits in the following
cycles. The shortest time from ``bc_valid`` to its ``bc_credit`` is 4
cycles. Software table requests never use a credit. The engine sends no row
of a message before every credit of the previous message is back.

Link-up. ``link_up`` may change in any cycle and is used by lookups as
registered.

Table bus. The top sends a request to one partition at a time with a
one-cycle ``tab_valid`` and sends the next only after ``tab_done``. To a pipe
the next request must follow ``tab_done`` by at least two cycles (with
``tab_done`` in cycle t, ``tab_valid`` in cycle t + 2 or later). The top's table access leaves at least 7 cycles. The
partition takes ``tab_cmd``, ``tab_table``, ``tab_addr``, ``tab_word`` and
``tab_wdata`` in the cycle of ``tab_valid`` and ignores them in every other
cycle, also while it holds the request. A partition answers each request
with exactly one ``tab_done``, with ``tab_err`` 1 for a row command of an
unknown or, for a write, read-only table. A request answered with
``tab_err`` 1 changes neither a table nor the row buffer. A buffer read
returns the word on ``tab_rdata``, which is 0 for other requests. A request that arrives during initialization is held and served
after it. A request that meets the partition's registered ``bist_hold`` is
answered with ``tab_err`` 1, at once in the engine and in a pipe that is not
initializing, and in a pipe that is initializing when the initialization
ends. A request taken before ``bist_hold`` rose is finished normally, also
under the hold, and never waits for the hold to end, because ``bist_idle``
cannot rise while it is outstanding. The top's table access stops taking
requests before the hold rises and sends none under it. A request that
does meet the hold may leave a pipe's ``bist_idle`` at 1 in the second cycle
after its ``tab_valid``, before it is answered.

BIST bus. ``bist_hold`` and ``bist_en`` are levels. ``bist_idle`` is 1 only
while the registered ``bist_hold`` is 1 and the partition is drained and not
initializing. While ``bist_en`` is 1 the controller sends one command a cycle
on ``bist_op``, ``bist_addr`` and ``bist_data``. Each collar compares a read
one cycle after it, and the partition reports a failure on ``bist_fail``
with its macro and address a fixed number of cycles after the command
reached its pins, the same in every partition and at most 6, naming the
lowest local macro when several fail at once. ``bist_init``
is a one-cycle pulse sent after ``bist_en`` has fallen.

Reset. Each partition registers ``rst_n`` once more on entry. The top's
stations and MBIST bus registers take the core reset one edge earlier, so
``hdr_valid``, ``rm_valid``, ``bist_hold``, ``bist_en`` and ``bist_init``
are 0 at every edge at which a partition's registered reset is low.
