Top stations under their pipes
==============================

At 6733e72 the top missed by 33.1 ps at SS, from a header station's ready
flop to its south pin, against +150.9 ps one commit earlier on the same
top RTL. The flop had been placed in the channel between the engine and
pipe 2, 170 um up from its pins, because its D input also reads the MBIST
hold and the pipe's ready::

  u_hdr_station3.in_ready/QN   68.2   at (359.8, 169.6)
  6 repeaters                 243.4
  hdr3_ready (out)            311.8   at (492.0, 0.0)      slack -33.1

Nothing in the floorplan held a station under its pipe, as the plan's
south strip has them. Each pipe's header and result stations now form a
group in an inclusive region of the south strip, under that pipe. Flat
synthesis names only the flops after their module, so the station modules
are kept whole in synthesis (``KEEP_MODULES``), and the scan swap puts
each new scan flop back into its old flop's group. A first try without
those two lost the gates and then the flops from the region, and missed
by 220 and 138 ps.

=================================  ========  ========  =====
Run                                WNS (ps)  TNS (ps)  Hold
=================================  ========  ========  =====
6733e72, no region                 -33.1     -33.1     +18.6
region, flops and modules free     -220.4    -2,597.9  +4.5
region, modules kept               -137.6    -292.0    +4.8
region, groups kept through scan   +122.1    0         +17.8
=================================  ========  ========  =====

The worst paths are now the south ports themselves, inside their 311 ps:
``u_res_station0.out_valid`` to ``res0_valid`` (+122.1) and ``hdr0_valid``
to ``u_hdr_station0.in_ready`` (+123.8).
