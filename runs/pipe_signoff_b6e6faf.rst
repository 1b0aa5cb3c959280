Pipe sign-off pass
==================

The whole sign-off run of ``flu_pipe`` at b6e6faf (``signoff run
signoff/flu_pipe.toml --record``, 8 minutes) ends in::

    SIGNOFF PASS flu_pipe: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The layout is the one of the run before (rebuilt at 3d0ef7f, unchanged
since). The earlier run failed only gate simulation of the MBIST fault run,
because the macro model did not find the fault's instance in the flattened,
renamed netlist. With the models of ccb4cbd the fault lands, and gate
simulation passes from three random starts and from all ones on the
synthesized and the final netlists. The bench of b6e6faf adds fault runs in
the pipe-0 pointer file and an engine bank.

==================  ================  ================
Figure              Run of ccb4cbd    Run of b6e6faf
==================  ================  ================
gatesim             fail (2 items)    24 of 24
mutants             pass              pass
setup slack         +36.9 ps          +36.9 ps
hold slack          +8.3 ps           +8.3 ps
static IR drop      0.88%             0.88%
clock slew          45 ps             45 ps (limit 60)
port skew           11.1 ps           11.1 ps (limit 30)
==================  ================  ================

The SRAM views are typical only, so the slacks and the macro power
(44.2 of 55.4 mW) are estimates. The record check had nothing to compare,
since this run wrote runs/signoff.csv.
