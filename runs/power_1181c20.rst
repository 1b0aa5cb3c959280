Power of release 1.2 against release 1.1 (1181c20)
==================================================

Release 1.2 puts 78% of the design's flops behind clock gates. This record
compares its power with release 1.1's, by the sign-off's power check and by
``make power``, which simulates the routed netlists of every level together
on a bench run and reads the activity with the typical parasitics of each
level's sign-off run into OpenSTA at TT. The two releases were measured by
the same script on the same two runs: the workload run of the locked
testbench (``+test=workload``, the whole run, 11,749.6 ns) and the idle
bench ``tb/flu_idle_tb.sv`` (after reset and a short table load, 10,000
cycles with every input held still, 3,472.5 to 12,352.5 ns). Release 1.1
was measured on its own layouts and RTL (the ECO top of b0fd319 with the
1.0.1 partitions). Every figure rests on the macros' typical-only views and
on the specification's macro powers, so they are estimates.

Sign-off
--------

The sign-off's power check on the workload run, from the whole runs that
renewed runs/signoff.csv (and the release run, which gave the same):

=========  ===========  ===========  ======
Level      1.1          1.2          Change
=========  ===========  ===========  ======
pipe       63.53 mW     56.35 mW     -11.3%
engine     31.18 mW     25.19 mW     -19.2%
top        290.10 mW    254.69 mW    -12.2%
=========  ===========  ===========  ======

The goal of the top's configuration, at most 275 mW, is met. The top's
figure holds the four pipes and the engine with their macros (4 x 26 mW
and 8 mW of the specification's powers, and the macros' own Liberty power).

Standard cells by level and group
---------------------------------

``make power``, macros apart, mW (each group with its leakage):

=========  ========  =====  ========  =======  =====  =======  ======  =====
Run        Level     clock  registers combin.  cells  leakage  macros  total
=========  ========  =====  ========  =======  =====  =======  ======  =====
workload   1.1 top   1.587  2.497     0.702    4.786  0.033    0       4.79
workload   1.2 top   1.329  1.977     0.773    4.080  0.095    0       4.08
workload   1.1 pipe  3.003  7.572     0.524    11.10  0.046    51.16   62.26
workload   1.2 pipe  1.400  2.386     0.623    4.409  0.051    51.16   55.57
workload   1.1 eng.  2.411  6.356     0.873    9.640  0.033    20.66   30.30
workload   1.2 eng.  1.086  2.101     0.898    4.086  0.036    20.66   24.75
idle       1.1 top   1.587  2.402     0.031    4.020  0.036    0       4.02
idle       1.2 top   1.328  1.880     0.092    3.300  0.101    0       3.30
idle       1.1 pipe  3.003  7.466     0.031    10.50  0.047    51.11   61.61
idle       1.2 pipe  0.949  1.398     0.034    2.381  0.053    51.11   53.49
idle       1.1 eng.  2.411  6.420     0.027    8.858  0.035    20.62   29.48
idle       1.2 eng.  0.871  1.455     0.031    2.357  0.039    20.62   22.98
=========  ========  =====  ========  =======  =====  =======  ======  =====

The macros column is their Liberty power with the specification's fixed
power added, as the sign-off counts them. The standard cells of all levels
(four pipes):

===========================  ========  ========  ======
Standard cells, all levels   1.1       1.2       Ratio
===========================  ========  ========  ======
workload                     58.84 mW  25.81 mW  43.9%
idle                         54.88 mW  15.18 mW  27.7%
===========================  ========  ========  ======

The idle target, at most half of release 1.1's, is met (``make
idle-power-target``)::

    PASS power idle: standard cells 15.179 mW
    PASS idle power of the standard cells: 15.18 mW, 27.7% of release 1.1's 54.88 mW (at most 50%)

Report lines
------------

From the release run's ``make power`` (build/power/idle/power.txt and
build/power/workload/power.txt)::

    workload
    level         clock  register  combin.    cells  leakage    macro macro+fix    pins  annot.  clock
    top           1.329     1.977    0.773    4.080   0.0945    0.000     0.000   48404 100.00%   1594
    u_pipe0       1.400     2.386    0.623    4.409   0.0510   25.156    51.156  119777  96.14%   1209
    u_pipe1       1.399     2.386    0.623    4.408   0.0510   25.156    51.156  119777  96.14%   1209
    u_pipe2       1.399     2.387    0.624    4.411   0.0510   25.156    51.156  119777  96.14%   1209
    u_pipe3       1.399     2.387    0.624    4.410   0.0510   25.156    51.156  119777  96.14%   1209
    u_engine      1.086     2.101    0.898    4.086   0.0364   12.659    20.659  123498  97.72%   1146
    standard cells, all levels: 25.805 mW
    total as the sign-off counts it: 251.087 mW

    idle
    level         clock  register  combin.    cells  leakage    macro macro+fix    pins  annot.  clock
    top           1.328     1.880    0.092    3.300   0.1007    0.000     0.000   48404 100.00%   1594
    u_pipe0       0.949     1.398    0.034    2.381   0.0531   25.112    51.112  119777  96.14%   1209
    u_pipe1       0.949     1.398    0.034    2.380   0.0531   25.112    51.112  119777  96.14%   1209
    u_pipe2       0.949     1.398    0.034    2.380   0.0531   25.112    51.112  119777  96.14%   1209
    u_pipe3       0.949     1.398    0.034    2.380   0.0531   25.112    51.112  119777  96.14%   1209
    u_engine      0.871     1.455    0.031    2.357   0.0394   12.620    20.620  123498  97.72%   1146
    standard cells, all levels: 15.179 mW
    total as the sign-off counts it: 240.248 mW

Gating
------

Flops behind a gate, and the share of those flops' clock cycles in which
the gate was closed. The script counts the spare flops (40 a pipe, 42 in
the engine and 14 at the top), which no gate reaches, among the flops:

=======  =====  =====  =====  ==============  ==========
Level    Flops  Gated  Share  Closed, workload Closed, idle
=======  =====  =====  =====  ==============  ==========
top      1,736  398    22.9%  99.4%           100.0%
pipe     5,601  4,581  81.8%  85.7%           100.0%
engine   4,814  3,744  77.8%  89.0%           100.0%
=======  =====  =====  =====  ==============  ==========

Without the spares, 82.4% of a pipe's flops, 78.5% of the engine's and
23.1% of the top's are gated, 78.2% of the design's 28,738.

What the gating cannot reach
----------------------------

- The clock trunk and the subtrees of the free registers: the top's clock
  network still draws 1.33 mW while idle (1.59 mW at 1.1), since only 23%
  of its flops are gated and its trunk feeds every partition, and a pipe's
  0.95 mW (3.00 mW at 1.1).
- The port registers, which stay on the free tree for their budgets: the
  header, message and result stations (803 flops) and each partition's
  input and output registers (980 free flops a pipe, 1,028 in the engine).
- Registers that load in nearly every cycle, such as the engine's
  prescaler and the top's core-side request copy, and small control state.
- The macros, whose power is the specification's fixed assumption.

The top's combinational power rose a little (0.70 to 0.77 mW in the
workload run) with its repair buffers, and its leakage with its cells, but
both are small beside the clock.

What was not checked
--------------------

- The activity comes from the simulator's four-state run of the routed
  netlists. Nets that stay unknown for the whole window, registers never
  loaded after reset, count as still. The pins with activity from the run
  are 96.1% in a pipe and 97.7% in the engine (95.7% and 97.6% at 1.1),
  against the 95% that the script asks, as the sign-off's check does. The
  partitions' register and combinational figures may be low by what those
  pins would draw.
- 1,192 drivers have no parasitics in the timer, almost all the open
  outputs of the spare cells (116 at 1.1, unloaded adder outputs).
- Glitch power is left out, as the runs have no cell delays.
