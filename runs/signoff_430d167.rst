Release 1.0.1 sign-off
======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 430d167
(a folder beside the project, so that the lock is compared) on 6 threads.
It built every level from synthesis to GDS, ran each level's whole
sign-off with the release bars and the record check against
runs/signoff.csv, and then every own check. It took 7,207 s, most of it
the top's DRC. Excerpts of each level's report and of the own checks are
in runs/signoff_430d167/. Every timing, power and IR figure rests on the
macros' typical-only views, so all of them are estimates.

A first run of 382772e, whose design, flow and top bench are the same,
passed the three levels' sign-off and five own checks and then lost the
last five (flat timing, capture timing and the floorplan checks) when the
build disk filled with copies of other work. Their logs stayed empty. The
disk was cleared and the release run was made again from a new clone.

Results
-------

============================  ==============  ==============  ==============
Figure                        flu_pipe        flu_engine      flu_top
============================  ==============  ==============  ==============
verdict (release bars)        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                 29              29              30
die area (goal of the         24,604 um2      18,638 um2      157,567 um2
specification's limits)
setup at SS                   +98.5 ps        +159.2 ps       +16.4 ps
hold (at FF)                  +8.4 ps         +8.7 ps         +8.4 ps
IR drop VDD / VSS             0.41 / 0.38 %   0.40 / 0.38 %   1.78 / 1.75 %
power                         63.5 mW         31.2 mW         289.8 mW
mutants, all / control        96.7 / 85 %     93.3 / 90 %     100 / 85 %
coverage, lines / branches    100 / 98.8 %    100 / 98.6 %    99.3 / 98.1 %
============================  ==============  ==============  ==============

Every figure that runs/signoff.csv records came out equal to it, to its
rounding, so the record was not renewed. Against release 1.0 only the
mutants moved: pipe 90 % to 96.7 % (all) and top 97 % to 100 % (all), with
the caught mutants and the eleven that survive at the release bars given
in runs/mutants_d1922f6.rst. The partitions' own benches at their pins
(extra benches, counted by ordinary runs but not at a release) are not in
these figures.

Own checks, 14 of 14 passed: layout of every level to GDS, scan shift (30
chains, 38,941 flops), MBIST and fault injection on the routed netlists
(3,824 cycles), four-state, SLVT share (design 1.9%), IR split (VDD 2.19%,
VSS 2.13%), flat timing (SS setup +10.9 ps, FF hold +8.4 ps), capture
timing (hold +41.2 ps at SS, +16.7 ps at FF) and the floorplan checks of
each level.

Open items stay in signoff/pending: the global route's excess of 15
tracks (pipe) and 21 tracks (top) over the adjusted capacity, with free
tracks on every edge, and the eleven mutants that survive at the release
bars.
