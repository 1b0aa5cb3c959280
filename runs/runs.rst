Runs
====

Placed figures are at SS with ideal clocks and placement parasitics, and
the macros have typical-only views, so all of them are estimates. Slacks
are in ps.
Hold is read before any clock tree. Overflow is the placer's final density
overflow, and area is the die with the utilization of the core in brackets.
Synthesized and placed give the standard cells without tap cells, and SLVT
is their share of the placed cells. Routed rows give the sign-off's slack
where a sign-off ran and the flow's extraction at SS otherwise, overflow
is the global route's excess over its derated capacity in tracks, and DRC
is the count that the detailed router leaves.

=========================  ==========  ===========  ========  =========  ========  =========  =====  ========  ===  ===========================  ===========  ======  ====
Run                        Level       Stage        WNS func  WNS mbist  TNS func  TNS mbist  Hold   Overflow  DRC  Area (um2)                   Synthesized  Placed  SLVT
=========================  ==========  ===========  ========  =========  ========  =========  =====  ========  ===  ===========================  ===========  ======  ====
`pipe_placed_7f265f4`_     flu_pipe    placed       +55.7     +55.7      0         0          +11.9  0.0999    -    24,773 (52.3%)               -            -       -
`pipe_equivalence`_        flu_pipe    equivalence  -         -          -         -          -      -         -    -                            -            -       -
`top_bringup`_             flu_top     placed       +103.1    +103.1     0         0          +18.8  0.0995    -    144,315 (stand-in engine)    -            -       -
`levels_placed_4d40a21`_   flu_pipe    placed       +51.4     +51.4      0         0          +11.8  0.0982    -    24,767 (52.3%)               -            -       -
`levels_placed_4d40a21`_   flu_engine  placed       +131.9    +131.9     0         0          +9.2   0.0992    -    18,658 (52.0%)               -            -       -
`levels_placed_4d40a21`_   flu_top     placed       +136.3    +136.3     0         0          +14.9  0.0992    -    151,958 (79.5% with blocks)  -            -       -
`levels_placed_cfa44aa`_   flu_pipe    placed       +49.2     +49.2      0         0          +11.9  0.0991    -    24,625 (52.2%)               22,552       23,655  1.2%
`levels_placed_cfa44aa`_   flu_engine  placed       +131.9    +131.9     0         0          +9.2   0.0992    -    18,658 (52.0%)               24,608       25,017  0.7%
`levels_placed_cfa44aa`_   flu_top     placed       +150.9    +150.9     0         0          +17.8  0.0993    -    151,319 (79.4% with blocks)  4,808        8,949   1.2%
`top_stations`_ (6733e72)  flu_top     placed       -33.1     -33.1      -33.1     -          +18.6  -         -    -                            -            -       -
`top_stations`_ (region)   flu_top     placed       +122.1    +122.1     0         0          +17.8  -         -    -                            -            -       -
1574f7e, clean             flu_pipe    placed       +49.2     +49.2      0         0          +11.9  0.0991    -    24,625 (52.2%)               22,552       23,655  1.2%
1574f7e, clean             flu_engine  placed       +156.9    +156.9     0         0          +8.7   0.0990    -    18,658 (52.0%)               24,655       25,071  0.1%
1574f7e, clean             flu_top     placed       +122.1    +122.1     0         0          +17.8  0.0929    -    151,319 (79.4% with blocks)  4,864        8,343   0.7%
`levels_placed_2841554`_   flu_pipe    placed       +64.6     +64.6      0         0          +11.9  0.0986    -    21,398 (52.2%)               21,209       21,956  2.2%
`levels_placed_2841554`_   flu_engine  placed       +70.7     +70.7      0         0          +9.2   0.0993    -    18,629 (52.0%)               24,655       25,026  0.6%
`levels_placed_2841554`_   flu_top     placed       +99.0     +99.0      0         0          +15.2  0.0884    -    136,566 (78.5% with blocks)  4,850        8,561   0.2%
`routed_ccda214`_          flu_pipe    signoff      +47.1     -          0         -          +7.0   142 tr    0    21,398 (53.6%)               21,209       -       -
`routed_ccda214`_          flu_engine  routed       +219.7    -          0         -          -0.7   0         0    18,629 (52%)                 24,655       -       -
`signoff_ccb4cbd`_         flu_pipe    signoff      +36.9     +36.9      0         0          +8.3   -         0    21,398 (53.5%)               21,199       24,643  -
`signoff_ccb4cbd`_         flu_engine  signoff      +164.5    +164.5     0         0          +9.2   -         0    18,629 (52.5%)               24,655       25,984  -
`pipe_signoff_b6e6faf`_    flu_pipe    signoff      +36.9     +36.9      0         0          +8.3   -         0    21,398 (53.5%)               21,199       24,643  -
`top_mutants_3d0ef7f`_     flu_top     mutants      -         -          -         -          -      -         -    -                            -            -       -
`flat_timing_21afd23`_     flu_top     flat         -14.9     -14.9      -41.5     -41.5      -97.9  -         -    -                            -            -       -
`top_routed_aab32ec`_      flu_top     routed       +1.1      -          0         -          +9.6   0         0    142,558                      -            -       -
`scan_shift_d55b8cd`_      all         scan shift   -         -          -         -          -      -         -    -                            -            -       -
`four_state_d55b8cd`_      flu_top     four-state   -         -          -         -          -      -         -    -                            -            -       -
`engine_mutants_c258bdf`_  flu_engine  mutants      -         -          -         -          -      -         -    -                            -            -       -
`signoff_8930d67`_         flu_pipe    signoff      +45.0     +45.0      0         0          +8.2   -         0    21,398 (53.6%)               21,199       24,890  1.1%
`signoff_8930d67`_         flu_engine  signoff      +163.6    +163.6     0         0          +8.6   -         0    18,629 (52.5%)               24,655       25,990  0.9%
`signoff_8930d67`_         flu_top     signoff      +22.3     +22.3      0         0          +9.0   -         0    142,558 (75.4% with blocks)  4,850        14,029  0.2%
`signoff_8930d67`_         all         flat         +6.2      +6.2       0         0          +8.2   -         -    -                            -            -       -
`pipe_floorplan_16`_       flu_pipe    groute       +56.4     -          0         -          +26.3  10 tr     -    24,604 (52.0%)               22,712       -       -
`signoff_16groups`_        flu_pipe    signoff      +76.2     +76.2      0         0          +8.8   21 tr     0    24,604 (52.0%)               22,705       -       1.3%
`signoff_16groups`_        flu_engine  signoff      +154.2    +154.2     0         0          +8.6   0         0    18,638 (52.0%)               24,655       -       0.6%
`signoff_16groups`_        flu_top     signoff      +5.5      +5.5       0         0          +8.5   174 tr    0    157,567                      4,864        13,737  5.0%
`signoff_16groups`_        all         flat         -13.2     -13.2      -214.4    -214.4     +8.5   -         -    -                            -            -       -
`signoff_release`_         flu_pipe    signoff      +98.5     +98.5      0         0          +8.4   15 tr     0    24,604 (53.1%)               22,705       26,525  2.3%
`signoff_release`_         flu_engine  signoff      +159.2    +159.2     0         0          +8.7   0         0    18,638 (52.2%)               24,655       26,146  0.6%
`signoff_release`_         flu_top     signoff      +16.4     +16.4      0         0          +8.4   21 tr     0    157,567                      4,864        15,873  1.4%
`signoff_release`_         all         flat         +10.9     +10.9      0         0          +8.4   -         -    -                            -            -       -
`pipe_mutants_8179ba9`_    flu_pipe    mutants      -         -          -         -          -      -         -    -                            -            -       -
`pipe_idle_48aed25`_       flu_pipe    mutants      -         -          -         -          -      -         -    -                            -            -       -
`engine_idle_b90a73c`_     flu_engine  mutants      -         -          -         -          -      -         -    -                            -            -       -
`signoff_430d167`_         all         signoff      +16.4     +16.4      0         0          +8.4   21 tr     0    157,567                      4,864        15,873  1.4%
`eco_link_drain_b4fe7a2`_  flu_top     ECO signoff  +3.6      +3.6       0         0          +8.4   207 tr    0    157,567                      5,462        -       -
`signoff_b0fd319`_         flu_pipe    signoff      +98.5     +98.5      0         0          +8.4   15 tr     0    24,604 (53.1%)               22,705       26,525  2.3%
`signoff_b0fd319`_         flu_engine  signoff      +159.2    +159.2     0         0          +8.7   0         0    18,638 (52.2%)               24,655       26,146  0.6%
`signoff_b0fd319`_         flu_top     signoff      +16.4     +16.4      0         0          +8.4   21 tr     0    157,567                      4,864        15,873  1.4%
`signoff_b0fd319`_         all         flat         +10.9     +10.9      0         0          +8.4   -         -    -                            -            -       -
`signoff_b0fd319`_         flu_top     ECO signoff  +3.6      +3.6       0         0          +8.4   207 tr    0    157,567                      5,462        -       -
`signoff_b0fd319`_         all (ECO)   flat         +9.8      +9.8       0         0          +8.4   -         -    -                            -            -       -
`top_repair_5f24bdc`_      flu_top     groute       +21.4     +21.4      0         0          +19.3  1,153 tr  -    157,567                      5,471        -       -
`signoff_1181c20`_         flu_pipe    signoff      +61.0     +61.0      0         0          +6.9   29 tr     0    24,604 (52.1%)               22,761       31,832  1.6%
`signoff_1181c20`_         flu_engine  signoff      +151.4    +151.4     0         0          +9.4   0         0    18,638 (52.0%)               24,748       28,914  0.5%
`signoff_1181c20`_         flu_top     signoff      +22.4     +22.4      0         0          +6.5   1,153 tr  0    157,567                      5,471        17,945  16.6%
`signoff_1181c20`_         all         flat         +20.9     +20.9      0         0          +6.5   -         -    -                            -            -       -
`power_1181c20`_           all         power        -         -          -         -          -      -         -    -                            -            -       -
`hold_b0fd319`_            all (ECO)   hold class   -         -          -         -          -      -         -    -                            -            -       -
`hold_1181c20`_            all         hold class   -         -          -         -          -      -         -    -                            -            -       -
`hold_1ba586f`_            all         hold class   -         -          -         -          -      -         -    -                            -            -       -
`signoff_1ba586f`_         flu_pipe    signoff      +144.3    +144.3     0         0          +7.9   39 tr     0    24,604 (52.1%)               22,761       27,039  7.5%
`signoff_1ba586f`_         flu_engine  signoff      +160.3    +160.3     0         0          +7.7   1 tr      0    18,638 (52.0%)               24,748       26,756  1.6%
`signoff_1ba586f`_         flu_top     signoff      +26.2     +26.2      0         0          +7.4   736 tr    0    157,567                      5,486        17,651  17.8%
`signoff_1ba586f`_         all         flat         +25.5     +25.5      0         0          +7.4   -         -    -                            -            -       -
`power_attempts_1ba586f`_  flu_pipe    routed (2)   +128.4    -          0         -          +7.6   -         -    -                            -            -       -
`power_attempts_1ba586f`_  flu_top     routed (2)   +8.5      -          0         -          +7.7   -         -    -                            -            -       -
`power_attempts_1ba586f`_  flu_pipe    routed (3)   +134.1    -          0         -          +7.6   -         -    -                            -            -       -
`power_attempts_1ba586f`_  flu_top     routed (3)   +21.1     -          0         -          +6.1   -         -    -                            -            -       -
`signoff_b554824`_         flu_pipe    signoff      +144.3    +144.3     0         0          +7.9   39 tr     0    24,604 (52.1%)               22,761       27,039  7.5%
`signoff_b554824`_         flu_engine  signoff      +160.3    +160.3     0         0          +7.7   1 tr      0    18,638 (52.0%)               24,748       26,756  1.6%
`signoff_b554824`_         flu_top     signoff      +26.2     +26.2      0         0          +7.4   736 tr    0    157,567                      5,486        17,651  17.8%
`signoff_b554824`_         all         flat         +25.5     +25.5      0         0          +7.4   -         -    -                            -            -       -
`signoff_96b39a9`_         flu_pipe    signoff      +130.2    +137.5     0         0          +5.8   36 tr     0    24,604 (52.1%)               22,533       27,792  7.9%
`signoff_96b39a9`_         flu_engine  signoff      +160.3    +160.3     0         0          +7.7   1 tr      0    18,638 (52.0%)               24,748       26,756  1.6%
`signoff_96b39a9`_         flu_top     signoff      +27.9     +27.9      0         0          +7.9   821 tr    0    157,567                      5,486        17,340  14.8%
`signoff_96b39a9`_         all         flat         +26.6     +26.6      0         0          +5.8   -         -    -                            -            -       -
=========================  ==========  ===========  ========  =========  ========  =========  =====  ========  ===  ===========================  ===========  ======  ====

.. _pipe_placed_7f265f4: pipe_placed_7f265f4.rst
.. _pipe_equivalence: pipe_equivalence.rst
.. _top_bringup: top_bringup.rst
.. _levels_placed_4d40a21: levels_placed_4d40a21.rst
.. _levels_placed_cfa44aa: levels_placed_cfa44aa.rst
.. _top_stations: top_stations.rst
.. _levels_placed_2841554: levels_placed_2841554.rst
.. _routed_ccda214: routed_ccda214.rst
.. _signoff_ccb4cbd: partitions_signoff_ccb4cbd.rst
.. _top_mutants_3d0ef7f: top_mutants_3d0ef7f.rst
.. _flat_timing_21afd23: flat_timing_21afd23.rst
.. _pipe_signoff_b6e6faf: pipe_signoff_b6e6faf.rst
.. _top_routed_aab32ec: top_routed_aab32ec.rst
.. _scan_shift_d55b8cd: scan_shift_d55b8cd.rst
.. _four_state_d55b8cd: four_state_d55b8cd.rst
.. _engine_mutants_c258bdf: engine_mutants_c258bdf.rst
.. _signoff_8930d67: signoff_8930d67.rst
.. _pipe_floorplan_16: pipe_floorplan_16.rst
.. _signoff_16groups: signoff_16groups.rst
.. _signoff_release: signoff_release.rst
.. _pipe_mutants_8179ba9: pipe_mutants_8179ba9.rst
.. _pipe_idle_48aed25: pipe_idle_48aed25.rst
.. _engine_idle_b90a73c: engine_idle_b90a73c.rst
.. _signoff_430d167: signoff_430d167.rst
.. _mutants_d1922f6: mutants_d1922f6.rst
.. _eco_link_drain_b4fe7a2: eco_link_drain_b4fe7a2.rst
.. _signoff_b0fd319: signoff_b0fd319.rst
.. _top_repair_5f24bdc: top_repair_5f24bdc.rst
.. _signoff_1181c20: signoff_1181c20.rst
.. _power_1181c20: power_1181c20.rst
.. _hold_b0fd319: hold_b0fd319.rst
.. _hold_1181c20: hold_1181c20.rst
.. _hold_1ba586f: hold_1ba586f.rst
.. _signoff_1ba586f: signoff_1ba586f.rst
.. _power_attempts_1ba586f: power_attempts_1ba586f.rst
.. _signoff_b554824: signoff_b554824.rst
.. _signoff_96b39a9: signoff_96b39a9.rst
.. _starve_e20bab6: starve_e20bab6.rst
