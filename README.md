# Doily-FLU

Doily-FLU is the cell forwarding lookup of a fabric element. For each 48-bit
cell header it picks one of the 128 egress links that reach the cell's
destination module, spreading traffic by per-destination link-group weights.
Four hardened lookup pipes (`flu_pipe`) take one header a cycle each, and a
reachability engine (`flu_engine`) rebuilds the master reachability table
from the link layer's messages and broadcasts changed rows to the pipes. The
top level (`flu_top`) holds the header and result stations, the AXI4-Lite
register block with indirect table access, the link-status synchronizers and
the MBIST controller. The target is ASAP7 at 1.125 GHz (888.9 ps) at the SS
corner, with 28 `fakeram_256x128` and 4 `fakeregfile_128x64` macros at the
specification's size of 16 weight groups. This is release 1.3.1: release
1.3, whose clock gates cover 78% of the flops, with one change in the pipe.
A queued row that has waited out the 32-cycle rule now goes before a
software reach read of its bank, and every level was laid out again.

![flu_top routed, with the five partitions as blocks](runs/flu_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the release run of 1.3.1: `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8` on a clean clone of
96b39a9, recorded in [runs/signoff_96b39a9.rst](runs/signoff_96b39a9.rst)
with short excerpts of each level's report and of the own checks in
runs/signoff_96b39a9/. Every timing and power figure rests on the macros'
typical-only views and the specification's macro powers, so these are
estimates.

| Target | Specification or goal | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.9 ps, WNS >= 0; release 1.3: pipe >= +98.5 ps, engine >= +159.2 ps (1.1's), top >= +22.4 ps (1.2's) | pipe +130.2 ps, engine +160.3 ps, top +27.9 ps | release run, sign-off |
| Hold at SS, TT and FF | >= 0 | pipe +5.8 ps, engine +7.7 ps, top +7.9 ps (all at FF) | release run, sign-off |
| Flat timing across the levels | met, partitions clocked within 30 ps of the top | met: SS setup +26.6 ps (`hdr0_data[44]` to its station), hold +17.0 ps at SS and +5.8 ps at FF; partitions 6.4 to 0.9 ps before the top at SS and 5.3 to 14.8 ps after it at FF in func | release run, `make flat-timing` |
| Hold buffers | at most release 1.1's: pipe 2,633, engine 593, top 4,802 | **missed** in the pipe: 2,855; engine 414, top 3,953 (1.3: 2,059, 414, 4,773) | release run, `make tree-targets` |
| Spread of branch arrivals within a clock | at most 30 ps at SS | **missed** at the top: 51.5 ps on `clk` and 38.1 ps on `aclk`; pipe 25.6 ps, engine 15.2 ps (1.3: 15.1, 15.2, 14.2 ps) | release run, `make tree-targets` |
| Cell area, spares apart | at most release 1.1's: 3,992.7 / 3,775.1 / 1,925.2 um2 | **missed** in the pipe and the engine: pipe 4,056.1, engine 3,798.9 um2; top 1,913.3 um2, met (1.3: 4,009.3, 3,798.9, 1,967.7) | release run, `make tree-targets` |
| Workload power | at most 254.7 mW (release 1.2's) | met: 254.66 mW; pipe 56.39 mW, engine 25.1 mW, each with its macros (1.3: 255.35 mW) | release run, sign-off `power`, `make tree-targets` |
| Idle power of the standard cells | at most half of 1.1's 54.88 mW, and at most 1.2's 15.18 mW | **missed** against 1.2: 15.57 mW (28.4% of 1.1's); workload 25.77 mW (1.3: 16.01 and 26.45 mW) | release run, `make power`, `make idle-power-target` |
| Flops behind a clock gate | 1.2's kept | pipe 4,581, engine 3,744 and top 398 flops behind a gate, as at 1.2 and 1.3, design 78.2% of the scan flops; closed in every idle cycle | release run, `make power` |
| Throughput | 4.0 lookups a cycle (4.5 G/s) | 4.000 | release run, bench `+test=workload` |
| Latency, header in to result out | at most 14 cycles | 11 | release run, bench `+test=workload` |
| Drain latency | 2 cycles | 2 | release run, bench `+test=one_bank +drain=latency` |
| March C- over every macro | at most 20,000 cycles | 3,825 with traffic in flight, 32 macros; 3,824 on the routed netlists | release run, bench `+test=mbist`; `make mbist-netlist` |
| Size | about 116,000 placed cells, 28 256x128 and 4 128x64 | 120,366 synthesized standard cells (4 x 22,533 + 24,748 + 5,486); 27,792 a pipe, 26,756 engine and 17,340 top placed and routed (no fill, taps or spares); spares apart: 240 a pipe, 252 engine, 84 top | release run |
| Outlines | frozen at RTL freeze, top about 2.5:1 | unchanged: pipe 114.912 x 214.11 um, engine 87.048 x 214.11 um, top 626.832 x 251.37 um (2.49:1); goals `die_area_um2` met | release run |
| Top's routed ECO | at most 200 cells added or resized | 0 | release run, `make flow-targets` |
| Global-route WNS at SS against the sign-off's | within 15 ps | **missed**: -1.7 ps against +27.9 ps (1.3: +15.0 against +26.2 ps) | release run, `make flow-targets` |
| Global route before detailed routing | no overflow | **missed**: a full global route of the final placement ends 69 tracks over the adjusted capacity in the pipe, 1 in the engine and 47 at the top; the flow's last incremental route reports 36, 1 and 821; all with free tracks, 0 router violations | release build, `global-route-full`, `groute` logs |
| Static IR drop | 1.0% partition, 2.0% top, 3% per rail | pipe 0.41%, engine 0.38%, top 1.58%; per rail 1.99% (VDD) and 1.93% (VSS) | release run, `ir`; `make ir-split` |
| Scan chains | at most 1,800 flops, within 10% | pipe 3 x 1,390 and 1 x 1,391, engine 4 x 1,193, top 2 x 861 flops (22 chains at the top's scan ports), each ordered by clock branch | release run, `make scan-shift` |
| Scan shift through every chain | passes | passes: the top's 22 chains with all 28,738 flops, and each partition's chains alone, shifted and traced in list order on the routed netlists | release run, `make scan-shift` |
| No unknown control output after reset | four-state run passes | passes: 17 control outputs (40 bits) known after the resets, RTL and routed netlist | release run, `make four-state` |
| SLVT share | at most 28% | pipe 7.9%, engine 1.6%, top 14.8%, design 7.6% | release run, `make slvt-share` |
| Scan capture timing | met | met: SS setup 3,894.3 ps and hold +39.3 ps, FF setup 4,396.2 ps and hold +14.2 ps | release run, `make capture-timing` |
| Routing, DRC, LVS | clean | every level: 0 router violations, DRC and LVS pass (DRC on sampled windows) | release run, sign-off |
| Mutants | 85% of all, 70% of control | pipe 93.3% / 90%, engine 90% / 90%, top 100% / 90%, by the top's bench, which a release counts alone; with the extra benches 6 survivors, each listed in [signoff/pending](signoff/pending) | release run, sign-off |
| Coverage | 90% of lines and branches | lines / branches: pipe 100% / 97.5%, engine 100% / 98.6%, top 99.5% / 97.6% | release run, sign-off |

## Release 1.3.1

Release 1.3.1 is commit 96b39a9. It changes one rule of the pipe's write
slots. Up to 1.3 a software reach read that waited for its bank kept the
write queue off that bank, so under full header load on one bank it could
take the slot forced for a queued row at its 32-cycle limit. The row was
then written in its 34th cycle and three slots in 32 cycles were forced.
Now the queue flags such a row from its registers, the row takes the slot,
and the read asks again and is served by its 34th cycle (doc/plan.rst,
Write slots and the 32-cycle rule). The run record is
[runs/starve_e20bab6.rst](runs/starve_e20bab6.rst).

- `tb/flu_pipe_starve_tb.sv` (`+test=starve`) holds every lookup of one pipe
  on reach bank 3, queues rows of that bank now and then and sends reach
  reads of it back to back. It checks at most two forced slots in any 32
  cycles and every row written by its 32nd cycle of waiting. It failed on
  the RTL of 1.3 with each of 20 seeds and passes on 1.3.1; it runs as an
  extra bench of the pipe and in `make bench-gaps-bad`, with the old order
  as its bad input (`tests/cases/starve_bad`).
- The pipeline model takes the same order and holds a row's wait to the
  shrunk 32nd cycle, which the old order breaks in 10 steps.
- The one-bank application time stays 8,207 cycles (bench `+test=one_bank`
  in the release run).

The change went through a new layout of every level, not an ECO, and no
other change was made to the RTL, constraints or flow. The pipe's netlist
came out 228 cells smaller, and the pipe and the top were placed, clocked
and routed anew; the engine's sign-off figures are those of 1.3. `make
signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8` from a clean
clone of 96b39a9 gave **SIGNOFF PASS on flu_pipe, flu_engine and flu_top** under the
release bars, with the record check against runs/signoff.csv, which whole
`--record` runs on the same layouts had renewed (final DEFs byte for byte
the same; 6,499 s). Counting the layout and the three sign-off runs, 21
passed and 3 failed, all three on project targets listed below: `make
flow-targets`, `make idle-power-target` and `make tree-targets`. The record
is [runs/signoff_96b39a9.rst](runs/signoff_96b39a9.rst), and `make handoff`
wrote the 1.3.1 views from that run. The new layout moved several figures
of the release 1.3 targets, both ways:

| Figure | Release 1.3 | Release 1.3.1 |
|---|---|---|
| Setup at SS, pipe / engine / top | +144.3 / +160.3 / +26.2 ps | +130.2 / +160.3 / +27.9 ps |
| Hold at FF, pipe / engine / top | +7.9 / +7.7 / +7.4 ps | +5.8 / +7.7 / +7.9 ps |
| Hold buffers, pipe / engine / top | 2,059 / 414 / 4,773 | 2,855 / 414 / 3,953 |
| Cell area without spares, pipe / engine / top | 4,009 / 3,799 / 1,968 um2 | 4,056 / 3,799 / 1,913 um2 |
| Branch spread at SS, pipe / engine / top | 15.1 / 15.2 / 14.2 ps (`aclk` 4.7 ps) | 25.6 / 15.2 / 51.5 ps (`aclk` 38.1 ps) |
| Workload power (sign-off) | 255.35 mW | 254.66 mW |
| Standard cells, idle (`make power`) | 16.01 mW | 15.57 mW |
| Global-route WNS at the top, against the sign-off's | +15.0 / +26.2 ps | -1.7 / +27.9 ps |

The top's gated groups are no longer levelled with its free registers, so
it carries fewer hold buffers on its input ports and meets its cell area,
and the workload power now meets release 1.2's, by 0.04 mW. The pipe carries about 800
more hold buffers into its macros' inputs.

Open items, each in [signoff/pending](signoff/pending). None of them was
worked on at 1.3.1, which changes nothing but the pipe's slot order:

- Hold buffers in the pipe (2,855 against 2,633): the paths from the write
  queue's head registers and the row buffer into the macros, whose clocks
  land later against those registers than the macros' 40 ps advance aims
  for.
- Spread of the branches at the top (51.5 ps on `clk`, 38.1 ps on
  `aclk`): the gated groups of the core access, the link drain and the
  MBIST controller came 96 to 103 ps after the free registers before their
  gates were moved up their branches, and the highest net a gate may use
  leaves them 38 to 52 ps late.
- The top's global-route slack at SS reads 29.6 ps under the sign-off's
  (at most 15 ps apart); its worst path on the flow's report was not looked
  into.
- Cell area, spares apart, misses release 1.1's in the pipe (by 1.6%, the
  hold buffers above) and in the engine (0.6%: the inverters that synthesis
  leaves in the gated engine). Three attempts are recorded for 1.3.
- Idle power of the standard cells misses release 1.2's by 0.39 mW (15.57
  against 15.18 mW). Three attempts are recorded for 1.3 in
  [runs/power_attempts_1ba586f.rst](runs/power_attempts_1ba586f.rst); the
  attempts' switches (`CLOCK_GATE_PLACE`, `POWER_PRICE`) are in the flow
  and off.
- Global route ends over its adjusted capacity at the pipe and the top,
  with free tracks on every edge and clean detailed routing; four attempts
  stand from earlier releases.
- Mutants that survive the release draw, each within the check's bars and
  listed with its reason.
- Weaknesses: the flat timing of shift mode times only the free registers,
  since the timer passes no edge through a clock gate whose test enable is
  held at 1 with the kit's library (the sign-off times all of them); the
  power script's activity leaves about 4% of a pipe's pins without a value;
  a spare flop's clock pin is tied; the reset term of the MBIST
  controller's clock gate shows only in a core reset with the controller
  idle (`flu_mbist_reset_tb`, `+test=core`), since in a run its run term
  holds the gate open, so the resets that cut a run do not test it; the
  bound of two forced slots in any 32 cycles is derived in the plan and
  tested with one busy bank (`flu_pipe_starve_tb`) and in the pipeline
  model at a shrunk size, and is not proved at full size.

## Release 1.3

Release 1.3 is commit 1ba586f. It keeps the function, outlines and clock
gates of release 1.2 and rebuilds every level for area in the clock trees
and the hold repair, each change chosen from the hold buffers' classes
(`make hold-classes`, runs/hold_b0fd319.rst and runs/hold_1181c20.rst) and
described in the plan (doc/plan.rst, Hold and the gated trees):

- Scan chains keep each clock branch's flops together. Half of a 1.2 pipe's
  hold buffers sat on shift paths between branches.
- Each SRAM is clocked ahead of its leaf's registers (40 ps in a pipe, 80 ps
  in the engine, at SS), which meets the macros' 50 ps of hold without
  delay cells on their inputs.
- A partition repairs hold on its global routes only, and hold may use the
  kit's delay cells (HB1xp67 alone at the top); the partitions repair setup
  to 110 ps at SS.
- The top's clock gates are moved up their branches so that their groups
  are clocked with the free registers (80 ps apart at 1.2), and its hold
  trim passes over buffers that the remove command keeps.
- The routed ECO judges the slew of `scan_en`'s tree as the sign-off does.
- The RTL changed in one place: a read of TAB_CMD while TAB_TARGET is above
  4 now gets SLVERR, as the interface specifies. The new AXI4-Lite bench
  found it.

Three benches of their own close test gaps of 1.2, as extra benches of the
sign-off's configurations, which its coverage and mutants checks run and
a release does not count: AXI4-Lite writes with address and data apart in
either order and late ready signals (`tb/flu_axi_tb.sv`), MBIST runs cut by
resets (`tb/flu_mbist_reset_tb.sv`), and the pipe's write queue filled to
its eleventh entry (`tb/flu_pipe_queue_tb.sv`, which catches pipe mutant
20). `make bench-gaps-bad` shows each failing on the weakened copy of the
RTL that it names.

`make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8` from a
clean clone of 1ba586f gave **SIGNOFF PASS on flu_pipe, flu_engine and
flu_top** under the release bars, with the record check against
runs/signoff.csv, which whole `--record` runs on the same layouts had
renewed (4,872 s). Of the own checks 22 passed and 2 failed, both on
targets of this release that were missed and are listed below:
`make tree-targets` (cell area at every level, workload power) and `make
idle-power-target` (idle power against release 1.2's). The record is
[runs/signoff_1ba586f.rst](runs/signoff_1ba586f.rst). `make handoff` wrote
the 1.3 views from that run. The commits after 1ba586f add the power
attempts' switches, off, and one fix to the top's branch balance, which
stopped on the attempts' partition views (a gate was moved above its
branch's head). With them every level, rebuilt from global placement at 8
threads, gives the release's final DEF and netlist. The same `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8` from a clean clone of
b554824, on another machine with an empty build folder, gave SIGNOFF PASS on
all three levels with every recorded figure equal, and the same 22 own
checks passed and 2 failed (10,387 s on a slower machine,
[runs/signoff_b554824.rst](runs/signoff_b554824.rst)).

| Figure | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Setup at SS, pipe / engine / top | +98.5 / +159.2 / +3.6 ps | +61.0 / +151.4 / +22.4 ps | +144.3 / +160.3 / +26.2 ps |
| Hold at FF, pipe / engine / top | +8.4 / +8.7 / +8.4 ps | +6.9 / +9.4 / +6.5 ps | +7.9 / +7.7 / +7.4 ps |
| Hold buffers, pipe / engine / top | 2,633 / 593 / 4,802 | 6,956 / 2,580 / 5,064 | 2,059 / 414 / 4,773 |
| Cell area without spares, pipe / engine / top | 3,993 / 3,775 / 1,925 um2 | 4,447 / 3,989 / 2,086 um2 | 4,009 / 3,799 / 1,968 um2 |
| Placed cells, spares apart, pipe / engine / top | 26,525 / 26,146 / 15,873 + 1,207 | 31,832 / 28,914 / 17,945 | 27,039 / 26,756 / 17,651 |
| Branch spread at SS, pipe / engine / top | one branch / one branch / 5.9 ps | 17.1 / 5.6 / 80.0 ps | 15.1 / 15.2 / 14.2 ps |
| Workload power (sign-off) | 290.1 mW | 254.7 mW | 255.4 mW |
| Standard cells, idle (`make power`) | 54.88 mW | 15.18 mW | 16.01 mW |
| Flops behind a gate | 0 | 78.2% | 78.2% |
| SLVT share, design | 2.1% | 3.0% | 7.7% |
| IR drop per rail, VDD / VSS | 2.19% / 2.13% | 1.99% / 1.93% | 2.00% / 1.93% |
| Top's routed ECO, cells | 2,232 at 1.0.1 (1,207 by the 1.1 ECO) | 0 | 0 |

The pipe's setup repair to 110 ps costs it about 53 um2 of cells and
doubles its SLVT cells (trials G and H of the hold record), a share of 7.5%
against 1.6% at 1.2.

### Building the earlier releases

Each release builds from its own commit. From a clean checkout:

    git checkout 1ba586f    # release 1.3
    make signoff SIGNOFF_FLAGS=--release
    make handoff

    git checkout 1181c20    # release 1.2
    make signoff SIGNOFF_FLAGS=--release
    make handoff

    git checkout 430d167    # release 1.0.1
    make signoff SIGNOFF_FLAGS=--release
    make handoff

    git checkout b0fd319    # release 1.1: 1.0.1, then the ECO top
    make signoff SIGNOFF_FLAGS=--release
    make handoff            # 1.0.1 in build/handoff, 1.1 in build/handoff_eco

Release 1.2 is recorded in [runs/signoff_1181c20.rst](runs/signoff_1181c20.rst)
and [runs/power_1181c20.rst](runs/power_1181c20.rst). Release 1.1 built the
drain as an ECO on the routed 1.0.1 top
([runs/eco_link_drain_b4fe7a2.rst](runs/eco_link_drain_b4fe7a2.rst),
[runs/signoff_b0fd319.rst](runs/signoff_b0fd319.rst)); release 1.0.1 is
recorded in [runs/signoff_430d167.rst](runs/signoff_430d167.rst) and
release 1.0 in [runs/signoff_release.rst](runs/signoff_release.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks on every level and its mutants on the top, and the flow's CI part:
the pipe through placement with its checks, the floorplan and scan check
with its bad-input case, equivalence of the placed pipe with its RTL, the
flow targets' bad inputs, and the early sign-off of every level. The top's
checks (8 cores) run beside the rest, which run one after the other (6
cores). Runs from a clean clone with an empty HOME: 605 s at 2d5c678 with
every step in turn (4 passed, 0 failed); on a slower machine 1,180 s at
375a9c4 with every step in turn, near the 20 minutes that CI may take, and
718 s at 19be2c6 with the top's checks beside the rest (4 passed, 0
failed); 446 s at 4dd3900, with the pipe's starvation bench in its coverage
run (4 passed, 0 failed). `make ci CI_ONLY=bogus CI_TOP_EXTRA=` shows it fail (1 passed, 3
failed).

`make signoff` builds every level from the sources to GDS, runs the
sign-off command on the pipe, the engine and the top, and then the
project's own checks, and counts what passed. `SIGNOFF_FLAGS` passes
`--release` or `--record` to each run, `SIGNOFF_CORES` sets its threads (6
unless given) and `THREADS` the layout tools' (6 unless given; the layouts
repeat exactly at a fixed count, and the release run used 8). `make
handoff` collects the hand-off views from those runs (`handoff-bad` shows
its generators fail on bad inputs). Other targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi protocol models and the Python reference model (outside CI; needs Debian's `rumur`) |
| `make synth`, `make place` | every level through synthesis, or through placement |
| `make flu_top-gds` | the top to GDS, building the partitions and their views first |
| `make bench` | the top's testbench on the RTL |
| `make scan-shift` | shift through every chain of every level on the routed netlists (`scan-shift-bad` shows it fail) |
| `make four-state` | the four-state run of the top, RTL and netlist, with no unknown control output after reset (`four-state-bad`) |
| `make slvt-share`, `make ir-split` | SLVT share per level and over the design, and the IR-drop split between the levels (`levels-bad`) |
| `make flat-timing` | the top timed flat on the sign-off runs' netlists and extracted wires, with each partition's mean clock arrival held within 30 ps of the top's (`flat-timing-bad`) |
| `make mbist-netlist` | the MBIST run and its fault-injection run on the routed netlists of every level (`mbist-netlist-bad`) |
| `make capture-timing` | scan capture timing of the routed top, AXI domain on `clk` (`LEVEL=flu_top capture-bad`) |
| `make pictures` | the layout pictures in runs/ |
| `make power` | power of the routed levels on the idle bench and the workload run, by level and group, with the clock gating figures (`power-bad`) |
| `make idle-power-target` | the idle power of the standard cells against release 1.1's (`idle-power-target-bad`) |
| `make flow-targets` | the top's routed ECO size and its global-route WNS against the sign-off's (`flow-targets-bad`) |
| `make leakage` | each level's cell leakage at TT and SS, as built and read as RVT |
| `make idle-bench` | the idle bench on the RTL in the simulator |
| `make bench-gaps-bad` | the AXI4-Lite, MBIST reset, write-queue and starvation benches in the simulator, passing on the RTL and failing on each of seven patched copies |
| `make hold-classes` | each level's hold buffers by the class of path they sit on, with their skew at FF and SS, and the branches' clock arrivals (`hold-classes-bad`; `HOLD_VIEWS` points at another build) |
| `make tree-targets` | release 1.3's targets: hold buffers, cell area, setup, branch spread and workload power (`tree-targets-bad`) |
| `make LEVEL=flu_top global-route-full` | a full global route of a level's final placement, beside the overflow of the flow's incremental route |
| `make clock-pictures` | pictures of the routed clock trees in runs/ |

The constraints set no limit on clock-path transitions, so the clock slew
is judged by the sign-off command's clocks check alone and no measurement
of our own is run. Build results go to `build/`, which a clean checkout
lacks, so every result is rebuilt from the committed files.

The project needs the machine's `signoff` command, which is its sign-off
(`signoff run signoff/LEVEL.toml`), and OpenSTA, Yosys, Verilator, OpenROAD,
KLayout and ImageMagick. Synthesis, placement and routing, simulation and
equivalence use the tools named in [tools/README.rst](tools/README.rst),
with their versions and the steps each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file: `flu_pkg.sv`, common wrappers, pipe, engine, top |
| macros/ | behavioural models of the two macros |
| tb/ | the self-checking testbench of the top, the partitions' benches, the idle bench for power |
| model/ | Python reference model, vector generator, Murphi models |
| constraints/ | SDC of each level by mode (func, mbist, shift) |
| flow/ | floorplan, grid, scan, placement, clock tree and routing stages |
| tools/ | make include and scripts of the tools, their versions |
| signoff/ | sign-off configurations, the specification's limits, open items |
| tests/cases/ | the project's own test inputs |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, integration notes, design review |
