Four-state simulation after reset
=================================

We ran ``make four-state`` at d55b8cd. The bench starts ``flu_top`` with
every register and memory unknown, holds every input at an idle value
(no header, beat or AXI request, ``link_status`` 0, ``s_axi_bready`` and
``s_axi_rready`` 1, ``test_mode`` and ``scan_en`` 0) and applies the resets
at the minimum lengths of the interface document (Clocks and resets): 8
``clk`` cycles for ``rst_n`` and 8 ``aclk`` cycles for ``aresetn``. Both are
asserted from the start and released at their own lengths, then the core
reset is applied alone, then the AXI reset alone, then both together with
one release. Between them run 600 cycles (past the table initialization) and
400 cycles.

Each control output is checked at every ``clk`` cycle from the cycle after
its domain's reset first ends to the end of the run, 1,847 cycles:

======================================  =====  ===========  ====================
Output                                  Bits   Domain       Checked from
======================================  =====  ===========  ====================
``hdr0_ready`` to ``hdr3_ready``        4      ``clk``      cycle 9
``res0_valid`` to ``res3_valid``        4      ``clk``      cycle 9
``rm_ready``                            1      ``clk``      cycle 9
``s_axi_awready``, ``s_axi_wready``,    3      ``aclk``     cycle 17
``s_axi_arready``
``s_axi_bvalid``, ``s_axi_rvalid``      2      ``aclk``     cycle 17
``s_axi_bresp``, ``s_axi_rresp``        4      ``aclk``     cycle 17
``scan_out``                            22     both         cycle 17
======================================  =====  ===========  ====================

The RTL ran on ``rtl/`` with the macro models of ``macros/``. The netlist
run used the top's placed netlist with the routed pipe and engine netlists
under it and the kit's cell models, as in the scan shift run of the same
commit.

Results
-------

=======  ===========================================  ======
View     Result                                       Time
=======  ===========================================  ======
RTL      pass, no unknown control output, headers     0.3 s
         taken from cycle 262 after the first reset
netlist  fails, ``scan_out`` bits 1, 3, 5, 7, 9, 11,  1.3 s
         13 and 15 unknown in 1,839 of 1,847 cycles
=======  ===========================================  ======

Every other control output is known in the netlist too. The target prints::

    FAIL four-state rtl and netlist: 17 control outputs (40 bits), 1,847 cycles; rtl: pass; netlist: scan_out unknown in 1,839 cycles

Cause
-----

The RTL ties ``scan_out`` to 0, and stitching puts the QN of each chain's
last flop there instead. The unknown bits are chains 1 and 3 of every pipe,
which end on ``u_table.in_addr[3]`` and ``u_table.in_wdata[6]``. These are
the pipe's input registers of the table bus, which have no reset and load
``tab_addr`` and ``tab_wdata`` every cycle from the top's table access, whose
registers have no reset either. They stay unknown until the first table
request, so in functional operation the pins show whatever those registers
hold. The other chains end on registers that reset or that load known idle
inputs.

Nothing was changed here, because the chains are built by the flow's
stitching. Two fixes would do. The stitching can end each chain on a
register with a reset, as it already moves a synchronizer's first stage off
the end, or it can gate each ``scan_out`` with ``scan_en`` so that the pin is
0 in functional operation as in the RTL. The second also lets the
equivalence check compare ``scan_out`` with ``scan_en`` at 0. The check
fails until one of them is made.

Bad input
---------

``make four-state-bad`` applies ``tests/cases/four_state_bad`` to a copy of
the RTL, which takes the reset off ``b_valid`` in ``flu_axi_regs``. The run
failed as it must, with ``s_axi_bvalid`` unknown in 1,799 cycles.

What was not run
----------------

- The data outputs (``resN_data``, ``s_axi_rdata``) were not checked, since
  they are meaningful only with their valid, and no traffic was sent.
- The random two-state start of the bench's ``reset_both`` run was not
  used here, since every register starts unknown instead.
- The top's routed netlist does not exist yet, and the netlist run has no
  delays but the 50 ps of each flop.
