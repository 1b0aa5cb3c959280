Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` ran from a clean
clone of b0fd319 (a folder beside the project, so that the lock is
compared). It built the three levels of release 1.0.1 from synthesis to
GDS, made the link-drain ECO of the top on the routed 1.0.1 top (``make
eco``), ran the whole sign-off of flu_pipe, flu_engine, flu_top and the
ECO top (``signoff/flu_top_eco.toml``) with the release bars and the record
check against runs/signoff.csv, and then every own check on both tops. It
took 8,496 s, most of it the two tops' DRC. Excerpts of each report and
of the own checks are in runs/signoff_b0fd319/. Every timing, power and IR
figure rests on the macros' typical-only views, so all of them are
estimates.

The ECO top's rows of runs/signoff.csv were written before this run by a
whole run with ``--record`` on the layout of dbdcdb7, which is the same
ECO layout (runs/eco_record_dbdcdb7/flu_top_eco.txt). That run passed
every check it judged, with the lock not applicable there, since its
checkout stood outside the project's own folder.

A first release run from a clean clone of 544f5b4 judged the ECO top alone.
The list of configurations in mk/signoff.mk was expanded when the file was
read, before the levels were defined by a file included after it, so it
held only ``flu_top_eco``. That run was stopped during the ECO top's DRC.
b0fd319 expands the list when the recipe runs, and this run judged all
four.

Results
-------

============================  ==============  ==============  ==============  ==============
Figure                        flu_pipe        flu_engine      flu_top         ECO top
============================  ==============  ==============  ==============  ==============
verdict (release bars)        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                 29              29              30              31
die area                      24,604 um2      18,638 um2      157,567 um2     157,567 um2
setup at SS                   +98.5 ps        +159.2 ps       +16.4 ps        +3.6 ps
hold (at FF)                  +8.4 ps         +8.7 ps         +8.4 ps         +8.4 ps
IR drop VDD / VSS             0.41 / 0.38 %   0.40 / 0.38 %   1.78 / 1.75 %   1.78 / 1.75 %
power                         63.5 mW         31.2 mW         289.8 mW        290.1 mW
mutants, all / control        96.7 / 85 %     93.3 / 90 %     100 / 85 %      100 / 95 %
coverage, lines / branches    100 / 98.8 %    100 / 98.6 %    99.3 / 98.1 %   99.5 / 98.4 %
============================  ==============  ==============  ==============  ==============

Every recorded figure came out equal to runs/signoff.csv, to its rounding.
The ECO top's worst setup path at SS is a table read from ``u_pipe3`` to
``u_core_access.rdata_q[2]`` (+3.6 ps), which no ECO cell drives. Its
frozen check found 0 changes to ports, pins, pin order, outline, placement
and clock tree against the 1.0.1 top, beyond the 130 new clock sinks and
the 250 swept gates that it lists as exceptions, and every goal of the
ECO passed:

===========================  ===============  ==========
Goal                         Bound            Measured
===========================  ===============  ==========
cells added                  at most 1,362    1,207
cells moved                  0                0
nets rerouted                at most 3,400    2,905
drain latency                2 cycles         2 cycles
===========================  ===============  ==========

Own checks, 24 of 24 passed: layout of every level to GDS and the ECO of the
top to GDS, and on each top:

======================  ===================================  ===================================
Check                   release 1.0.1 top                    ECO top
======================  ===================================  ===================================
scan shift              every level, 30 chains, 38,941       the top's 22 chains with those of
                        flops, of which the top's 22,        its partitions, 28,738 flops (its
                        28,608                               own two hold 861 each)
MBIST on the routed     3,824 cycles, fault run fails        3,824 cycles, fault run fails
netlists                as it must                           as it must
four-state              17 control outputs known             17 control outputs known
SLVT share              top 1.4 %, design 1.9 %              top 3.3 %, design 2.1 %
IR split                VDD 2.19 %, VSS 2.13 %               VDD 2.19 %, VSS 2.13 %
flat timing             SS setup +10.9 ps, FF hold +8.4 ps,  SS setup +9.8 ps, FF hold +8.4 ps,
                        partitions within 18.0 ps of the     engine to pipe +34.4 ps at SS,
                        top's clock                          partitions within 16.3 ps
capture timing          setup 4,059.9 ps at SS, hold         setup 3,932.4 ps at SS, hold
                        +41.2 ps at SS and +16.7 ps at FF    +39.2 ps at SS and +15.4 ps at FF
floorplan checks        each level                           ECO top, chains 861 and 861
======================  ===================================  ===================================

Open items stay in signoff/pending: the global route's excess over the
adjusted capacity (pipe 15 and top 21 tracks, and 207 tracks after the
ECO's incremental route, all with free tracks and clean detailed routing),
and the eleven mutants that survive at the release bars.

Rebuild and hand-off
--------------------

The GDS of flu_pipe, flu_engine and the 1.0.1 top from this clone are
byte for byte those of the release build of 1.0.1, and the ECO top's final
DEF is the one whose figures were recorded from dbdcdb7.

``make handoff`` then ran in the same clone at fe0dd69, which differs from
b0fd319 only in the manifest's wording of the sign-off runs (382 s). It
wrote the views of 1.0.1 to ``build/handoff`` (81 files, 606 MB) and those
of 1.1 to ``build/handoff_eco`` (81 files, 631 MB). In both the partitions'
GDS are the same files, and the manifest of 1.1 names the ECO top's
sign-off run::

    sign-off run of flu_pipe: PASS (flu_pipe, release bars), build/signoff/flu_pipe, 2026-12-25 07:14 UTC
    sign-off run of flu_engine: PASS (flu_engine, release bars), build/signoff/flu_engine, 2026-12-25 07:24 UTC
    sign-off run of flu_top: PASS (flu_top_eco, release bars), build/signoff/flu_top_eco, 2026-12-25 08:34 UTC
