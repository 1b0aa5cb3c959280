Release 1.3 rebuilt at b554824
==============================

Release 1.3 is commit 1ba586f (runs/signoff_1ba586f.rst). The commits
after it add the power attempts' switches, off (``CLOCK_GATE_PLACE``,
``POWER_PRICE``), one fix to the top's branch balance, the records of the
attempts and a CI change. This run shows that the release comes out of
those commits unchanged, on a machine whose build folder was empty.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8`` ran from
a clean clone of b554824 in a folder beside the project, so that the lock
is compared. It built every level from synthesis to GDS, ran the whole
sign-off of flu_pipe, flu_engine and flu_top with the release bars and the
record check against runs/signoff.csv, and then every own check. It took
10,387 s on a machine about half as fast as the one of the release run
(4,872 s there). Excerpts of each report and of the own checks are in
runs/signoff_b554824/: the three sign-off logs as printed, the run's list
of results, and the PASS, FAIL and summary lines of each own check's log.
Every timing, power and IR figure rests on the macros' typical-only views,
so all of them are estimates.

Results
-------

- SIGNOFF PASS on flu_pipe (29 checks), flu_engine (29) and flu_top (30)
  with the release bars; lock 3 of 3 at every level.
- Record check: 19 of 19 at the pipe and at the engine, 21 of 21 at the
  top. Every figure that runs/signoff.csv holds came out equal, as in the
  release run: setup at SS +144.3 / +160.3 / +26.2 ps, hold +7.9 / +7.7 /
  +7.4 ps at FF, cell area 4,040.2 / 3,831.4 / 1,978.5 um2 with spares,
  workload power 255.35 mW.
- Own checks: 22 passed and 2 failed, the same as the release run with the
  same figures. The two failures are release 1.3's missed targets, listed in
  signoff/pending: ``make tree-targets`` (cell area without spares 4,009.3 /
  3,798.9 / 1,967.7 um2, workload power 255.4 mW) and ``make
  idle-power-target`` (16.01 mW against release 1.2's 15.18 mW). Hold
  buffers 2,059 / 414 / 4,773, branch spread 15.1 / 15.2 / 14.2 ps, flat
  timing +25.5 ps at SS and +7.4 ps of hold at FF, routed ECO 0 cells and
  global-route WNS +15.0 ps against +26.2 ps are those of the release.

What was not run
----------------

- ``make handoff`` was not run at this commit: the 1.3 views are those of
  the release run of 1ba586f, whose layouts this run rebuilt.
- The final DEFs of this run were not compared with the release run's,
  whose build folder was on the earlier machine; the equal sign-off and own
  check figures are what this record rests on. On the earlier machine,
  every level of 9e51627 rebuilt from global placement at 8 threads gave
  the release's final DEF and netlist (README, Release 1.3).
- DRC ran on 328 of the top's 1,638 windows, as the sign-off samples them.
- The flat timing of shift times only the free registers, as in the release
  run; the sign-off's own timing covers every register in shift.
