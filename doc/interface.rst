Doily-FLU interface
===================

This page states what is seen at the ports and registers of ``flu_top`` and
at the ports of its two partitions, ``flu_pipe`` and ``flu_engine``. Widths
and codes are defined once in ``rtl/flu_pkg.sv``.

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

A header is taken in a cycle where ``hdrN_valid`` and ``hdrN_ready`` are both
1. Each taken header gives exactly one result on ``resN_*``, in order, with
``resN_valid`` high for one cycle. The result port has no ready.

Register map
------------

Byte addresses on ``s_axi_*``. Reads of an unlisted address return 0 with
OKAY. A write with ``s_axi_wstrb`` other than 4'hF is not performed and
gets SLVERR.

=======  ===============  ====  ======================================================
Offset   Name             Type  Fields
=======  ===============  ====  ======================================================
0x000    ID               RO    0x464C5501
0x004    CONFIG           RO    [7:0] weight groups, [15:8] pipes, [23:16] write queue depth
0x008    STATUS           RW    [0] core reset seen (sticky, write 1 to clear), [1] MBIST
                                running, [2] core in reset
0x010    KA_PRESCALE      RW    [15:0] keepalive tick period in ``clk`` cycles, minus 1
0x014    KA_TIMEOUT       RW    [11:0] ticks after which a silent link is down
0x020    LINK_UP0..3      RO    link-up mask, links 32w to 32w+31 at 0x020 + 4w
0x030    LINK_STATUS0..3  RO    synchronized ``link_status``, 32 links a word
0x040    MSG_COUNT        RO    [15:0] messages applied, wraps
0x044    MSG_ERRORS       RO    [15:0] messages dropped, wraps
0x080    TAB_CMD          WO    [9:0] row address, [13:12] table, [16] 1 write row, 0 read row
0x084    TAB_TARGET       RW    [2:0] 0 to 3 pipe, 4 engine
0x090    TAB_DATA0..3     RW    row buffer of the target, bits 32w+31 to 32w at 0x090 + 4w
0x0C0    MBIST_CTRL       WO    [0] write 1 to start a run
0x0C4    MBIST_STATUS     RO    [0] running, [1] done, [2] failed, [12:8] failing macro,
                                [23:16] failing address
0x0C8    MBIST_CYCLES     RO    [15:0] cycles of the last run, from start to done
=======  ===============  ====  ======================================================

KA_PRESCALE, KA_TIMEOUT and MBIST_CTRL are core-domain registers, reset by
``rst_n`` alone. An access to them, to TAB_CMD or TAB_DATA, or to the
MBIST registers while the core is in reset gets SLVERR.

Table access
------------

Tables by target and table code:

======  =======  ==============  =========  =====================================
Target  Table    Name            Row addr   Row contents
======  =======  ==============  =========  =====================================
0-3     0        reach copy      dest       bit i = destination reaches link i; read only
0-3     1        weights         dest       weights of dest and dest ^ 1; group g of the
                                            even destination at bits 4g+3:4g, of the odd
                                            one at 64+4g+3:64+4g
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
A write to a read-only table, an unknown target or table gets SLVERR.

Partition ports
---------------

Every partition input and output except ``scan_*``, ``test_mode`` and the
``bist_*`` bypass controls is registered inside the partition.

``flu_pipe``:

==================  =====  =====  ====================================================
Port                Dir    Width  Meaning
==================  =====  =====  ====================================================
``clk``, ``rst_n``  in     1      core clock, synchronized reset (active low)
``hdr_valid``       in     1      header from the top's station
``hdr_ready``       out    1      from a flop
``hdr_data``        in     48
``res_valid``       out    1      result to the top's station
``res_data``        out    32
``bc_valid``        in     1      broadcast row write from the engine
``bc_dest``         in     10
``bc_row``          in     128
``bc_credit``       out    1      one pulse for each broadcast row written
``link_up``         in     128    link-up mask from the engine
``tab_valid``       in     1      one-cycle table request
``tab_cmd``         in     2      0 buffer write, 1 buffer read, 2 row read, 3 row write
``tab_table``       in     2      0 reach, 1 weights, 2 pointers
``tab_addr``        in     10     destination
``tab_word``        in     2      row buffer word
``tab_wdata``       in     32
``tab_done``        out    1      one-cycle completion
``tab_err``         out    1      with ``tab_done``: request refused
``tab_rdata``       out    32     with ``tab_done``: buffer word
``bist_hold``       in     1      stop taking headers and table requests
``bist_idle``       out    1      no lookup, queued row or table request in flight
``bist_en``         in     1      collars in test
``bist_op``         in     2      0 none, 1 write, 2 read
``bist_addr``       in     8      row; the pointer file ignores rows 128 and above
``bist_data``       in     1      data background, replicated to the row width
``bist_init``       in     1      one-cycle start of the table initialization
``bist_fail``       out    1      one-cycle compare failure
``bist_fail_macro`` out    3      local macro: 0-3 reach banks, 4-5 weights, 6 pointers
``bist_fail_addr``  out    8
``test_mode``       in     1      macro read bypass
``scan_en``         in     1
``scan_in``         in     4
``scan_out``        out    4
==================  =====  =====  ====================================================

``flu_engine`` has ``clk``, ``rst_n``, the ``rm_*`` stream from the top's
message station, ``link_status`` (synchronized, 128), ``cfg_prescale`` (16)
and ``cfg_timeout`` (12) from the core-domain registers, the broadcast
outputs ``bc_valid``, ``bc_dest``, ``bc_row`` and the inputs
``bc_credit[3:0]``, one a pipe, ``link_up`` (out, 128), ``msg_count`` and
``msg_errors`` (out, 16 each), the same ``tab_*`` and ``bist_*`` ports as
the pipe (local macros 0 to 3 are master banks 0 to 3), ``test_mode``,
``scan_en`` and ``scan_in``/``scan_out`` of 4 chains.

Global MBIST macro numbers are 7p plus the local number for pipe p, and 28
plus the bank for the engine.
