Whole sign-off runs of both partitions
======================================

Both partitions were rebuilt from synthesis to GDS after the row-buffer fix
(3d0ef7f) and run through the whole sign-off command: ``flu_pipe`` with the
macro models of 73096be, ``flu_engine`` with those of ccb4cbd. Each run took
about 7.5 minutes on the machine's cores, and both wrote their figures to
runs/signoff.csv with ``--record``.

=================  ==================  ==================
Figure             flu_pipe            flu_engine
=================  ==================  ==================
verdict            FAIL (gatesim)      FAIL (mutants)
checks passed      26                  26
setup slack        +36.9 ps            +164.5 ps
hold slack         +8.3 ps             +9.2 ps
port skew          11.1 ps             7.5 ps
clock skew         21.1 ps             12.9 ps
static IR drop     0.88% (limit 1.0)   0.40% (limit 1.0)
power              55.4 mW             31.1 mW
placed cells       24,643              25,984
die                21,398 um2 (53.5%)  18,629 um2 (52.5%)
DRC                0 markers           0 markers
coverage           100% lines, 98.8%   100% lines, 98.6%
                   branches            branches
mutants            pass                21 of 30, 85% asked
=================  ==================  ==================

The macros' timing views are typical only, so slacks and power rest on an
estimate for the SRAMs.

The pipe's one failing check is gate simulation of the MBIST fault run on
the synthesized and final netlists::

    fail synth/test=mbist_fault: fails from seed1, seed2, seed3, ones:
    BENCH FAIL cycle 3315: MBIST passed with a stuck bit in the second
    weight macro of pipe 2

Gate simulation flattens the netlist and renames its instances
(``\u_u_weight0.u_mem.u_macro``), so the macro model never found the
instance that the bench named, and no fault was injected. The models now
look for each part of the path in turn (ccb4cbd). The engine's run already
had that model and passes gate simulation, including its fault runs.

The engine's mutation draw leaves nine survivors over all modules, most of
them in the keepalive ages of single links and the sequencer's slot order:
its bench is the top's, which exercises a few links' ages and little of the
two-slot overlap. The engine stays open on them (signoff/pending).
