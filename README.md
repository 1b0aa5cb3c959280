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
specification's size of 16 weight groups. This is release 1.2, in which 78%
of the flops sit behind clock gates.

![flu_top routed, with the five partitions as blocks](runs/flu_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the release run of 1.2: `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8` on a clean clone of
1181c20, recorded in [runs/signoff_1181c20.rst](runs/signoff_1181c20.rst)
with short excerpts of each level's report in runs/signoff_1181c20/, and
from the power record [runs/power_1181c20.rst](runs/power_1181c20.rst).
Every timing and power figure rests on the macros' typical-only views and
the specification's macro powers, so these are estimates.

| Target | Specification or goal | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.9 ps, WNS >= 0 | pipe +61.0 ps, engine +151.4 ps, top +22.4 ps | release run, sign-off |
| Hold at SS, TT and FF | >= 0 | pipe +6.9 ps, engine +9.4 ps, top +6.5 ps (all at FF) | release run, sign-off |
| Flat timing across the levels | met, partitions clocked within 30 ps of the top | met: SS setup +20.9 ps (`hdr0_data[46]` to its station), hold +15.1 ps at SS and +6.5 ps at FF; partitions 0.1 to 4.8 ps before the top at SS and 3.1 to 12.5 ps after it at FF in func | release run, `make flat-timing` |
| Workload power | at most 275 mW (release 1.2 goal) | 254.7 mW (290.1 mW at 1.1); pipe 56.4 mW, engine 25.2 mW each with macros | release run, sign-off `power` |
| Idle power of the standard cells | at most half of 1.1's (54.88 mW) | 15.18 mW (27.7%) | release run, `make power`, `make idle-power-target` |
| Flops behind a clock gate | - | pipe 82.4%, engine 78.5%, top 23.1%, design 78.2% of 28,738; closed in 85.7%, 89.0% and 99.4% of their cycles in the workload run, all while idle | release run, `make power` |
| Throughput | 4.0 lookups a cycle (4.5 G/s) | 4.000 | release run, bench `+test=workload` |
| Latency, header in to result out | at most 14 cycles | 11 | release run, bench `+test=workload` |
| Drain latency | 2 cycles | 2 | release run, bench `+test=one_bank +drain=latency` |
| March C- over every macro | at most 20,000 cycles | 3,825 with traffic in flight, 32 macros; 3,824 on the routed netlists | release run, bench `+test=mbist`; `make mbist-netlist` |
| Size | about 116,000 placed cells, 28 256x128 and 4 128x64 | 121,263 synthesized standard cells (4 x 22,761 + 24,748 + 5,471); 31,832 a pipe, 28,914 engine and 17,945 top placed and routed (no fill, taps or spares); spares apart: 240 a pipe, 252 engine, 84 top | release run |
| Outlines | frozen at RTL freeze, top about 2.5:1 | unchanged: pipe 114.912 x 214.11 um, engine 87.048 x 214.11 um, top 626.832 x 251.37 um (2.49:1); goals `die_area_um2` met | release run |
| Top's routed ECO | at most 200 cells added or resized | 0 (7 hold buffers taken off) | release run, `make flow-targets` |
| Global-route WNS at SS against the sign-off's | within 15 ps | +21.4 ps against +22.4 ps | release run, `make flow-targets` |
| Global route before detailed routing | no overflow | **missed**: pipe 29 tracks and top 1,153 tracks over the adjusted capacity after the repair's incremental route, all with free tracks; engine none; 0 router violations | release build, `groute` logs |
| Static IR drop | 1.0% partition, 2.0% top, 3% per rail | pipe 0.41%, engine 0.30%, top 1.58% (VDD) and 1.55% (VSS); per rail 1.99% and 1.93% | release run, `ir`; `make ir-split` |
| Scan chains | at most 1,800 flops, within 10% | pipe 3 x 1,390 and 1 x 1,391, engine 4 x 1,193, top 2 x 861 flops (22 chains at the top's scan ports) | release run, `make scan-shift` |
| Scan shift through every chain | passes | passes: the top's 22 chains with all 28,738 flops, and each partition's chains alone, shifted and traced in list order on the routed netlists, with every clock gate open | release run, `make scan-shift` |
| No unknown control output after reset | four-state run passes | passes: 17 control outputs (40 bits) known after the resets, RTL and routed netlist | release run, `make four-state` |
| SLVT share | at most 28% | pipe 1.6%, engine 0.5%, top 16.6%, design 3.0% | release run, `make slvt-share` |
| Scan capture timing | met | met: SS setup 3,947.6 ps and hold +33.1 ps, FF setup 4,430.6 ps and hold +14.2 ps, on the routed top with its trees | release run, `make capture-timing` |
| Routing, DRC, LVS | clean | every level: 0 router violations, DRC and LVS pass (DRC on sampled windows) | release run, sign-off |
| Mutants | 85% of all, 70% of control | pipe 93.3% / 90%, engine 90% / 90%, top 100% / 95%, by the top's bench, which a release counts alone; 6 survivors, each listed in [signoff/pending](signoff/pending) | release run, sign-off |
| Coverage | 90% of lines and branches | lines / branches: pipe 100% / 97.5%, engine 100% / 98.6%, top 99.5% / 97.6% | release run, sign-off |

## Release 1.2

Release 1.2 is commit 1181c20. It is a full build of every level from the
committed files on the frozen outlines, for power:

- Clock gates at every level through one wrapper, `flu_clock_gate`, over
  the kit's integrated clock gate, with `scan_en` as the test enable: 39 in
  a pipe, 6 in the engine and 5 at the top, over 78.2% of the design's
  28,738 flops (doc/plan.rst, Clock gating).
- The link drain of release 1.1 is ordinary RTL of the top, and the ECO's
  patches and configuration have left the build. The testbench is the one
  of the 1.1 release run, which the specification's lock now holds.
- The top's repair before routing sees the corners that the sign-off
  judges, its clock trunk is balanced on the global routes before their
  hold repair, and hold padding that costs setup is trimmed there. The
  routed ECO now changes no cell (it changed 2,232 at 1.0.1), and the
  flow's global-route WNS lies 1.0 ps from the sign-off's
  ([runs/top_repair_5f24bdc.rst](runs/top_repair_5f24bdc.rst)).
- Spare cells at every level, about 1% of the cells in groups of six,
  listed in the hand-off.
- The threshold-voltage choice is stated with each level's leakage at TT
  and SS: RVT would save under 0.1% of the block's power, so LVT stays.

The plan's new sections were reviewed by a reviewer given the requirements
and those sections alone (doc/design_review.rst, G-1 to G-11, and R5-1 to
R5-5 from a reading of 1.0.1 and 1.1).

`make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8` from a
clean clone of 1181c20 gave **SIGNOFF PASS on flu_pipe, flu_engine and
flu_top** under the release bars, with the record check against
runs/signoff.csv, which whole `--record` runs on the same layouts had
renewed, and every own check passed in the same run (20 passed, 0 failed,
5,404 s). The record is [runs/signoff_1181c20.rst](runs/signoff_1181c20.rst)
and the power record [runs/power_1181c20.rst](runs/power_1181c20.rst).
`make handoff` wrote the 1.2 views from that run.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Workload power (sign-off) | 290.1 mW | 254.7 mW |
| Pipe and engine, each with macros | 63.5 mW, 31.2 mW | 56.4 mW, 25.2 mW |
| Standard cells, all levels, workload (`make power`) | 58.84 mW | 25.81 mW |
| Standard cells, all levels, idle (`make power`) | 54.88 mW | 15.18 mW |
| Flops behind a gate | 0 | 78.2% |
| Setup at SS, pipe / engine / top | +98.5 / +159.2 / +3.6 ps | +61.0 / +151.4 / +22.4 ps |
| Hold at FF, pipe / engine / top | +8.4 / +8.7 / +8.4 ps | +6.9 / +9.4 / +6.5 ps |
| Top's routed ECO, cells added or resized | 2,232 at 1.0.1 (1,207 by the 1.1 ECO) | 0 |
| Placed cells, pipe / engine / top | 26,525 / 26,146 / 15,873 + 1,207 | 31,832 / 28,914 / 17,945, spares apart |
| Cell area, pipe / engine / top | 3,993 / 3,775 / 1,925 um2 | 4,478 / 4,021 / 2,097 um2 |
| SLVT share, design | 2.1% | 3.0% |
| IR drop per rail, VDD / VSS | 2.19% / 2.13% | 1.99% / 1.93% |
| Global route, top (after repair) | 207 tracks (ECO's incremental route) | 1,153 tracks (270 after the first routes) |

The pipe's setup margin fell from +98.5 ps to +61.0 ps. Its worst path
runs from the group shares to the total (`u_weigh.share_4` to
`u_weigh.total`), both behind their own gates, and the tree builder left
the capture branch 45 ps earlier than the launch branch (187 against 232 ps
at SS). The gated subtrees also cost hold buffers: a pipe holds 6,956,
against 2,633 at 1.1, which is most of its 5,300 more cells. The top's
share of SLVT rose to 16.6% of its own cells with the repairs on the header
inputs.

Open items, each in [signoff/pending](signoff/pending):

- Global route ends over its adjusted capacity at the pipe (29 tracks) and
  the top (1,153 tracks after the repair's incremental route), with free
  tracks on every edge and clean detailed routing. A fourth attempt at the
  north strip, by routing layers for the engine's buses, did not lower it.
- Six mutants survive the release draw, each within the check's bars and
  listed with its reason or with none found.
- Weaknesses found on the way: the testbench never takes the AXI write
  address and data in different cycles, and a run gate of the MBIST
  controller without its reset term passes every run. Since the release,
  extra benches of the top (`flu_axi_tb`, `flu_mbist_reset_tb`) cover
  both, which a release does not count; the power script's
  activity leaves 3.9% of a pipe's pins without a value (nets unknown for
  the whole window, counted as still); a spare flop's clock pin is tied, so
  a fix that uses one also needs a tap on a leaf of the tree.

### Building the earlier releases

Each release builds from its own commit. From a clean checkout:

    git checkout 430d167    # release 1.0.1
    make signoff SIGNOFF_FLAGS=--release
    make handoff

    git checkout b0fd319    # release 1.1: 1.0.1, then the ECO top
    make signoff SIGNOFF_FLAGS=--release
    make handoff            # 1.0.1 in build/handoff, 1.1 in build/handoff_eco

Release 1.1 built the drain as an ECO on the routed 1.0.1 top
([runs/eco_link_drain_b4fe7a2.rst](runs/eco_link_drain_b4fe7a2.rst),
[runs/signoff_b0fd319.rst](runs/signoff_b0fd319.rst)); release 1.0.1 is
recorded in [runs/signoff_430d167.rst](runs/signoff_430d167.rst) and
release 1.0 in [runs/signoff_release.rst](runs/signoff_release.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks on every level and its mutants on the top, then the flow's CI part:
the pipe through placement with its checks, the floorplan and scan check
with its bad-input case, equivalence of the placed pipe with its RTL, the
flow targets' bad inputs, and the early sign-off of every level.
A run from a clean clone with an empty HOME took 629 s at 6e93da5 (4
passed, 0 failed).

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
| `make bench-gaps-bad` | the AXI4-Lite, MBIST reset and write-queue benches in the simulator, passing on the RTL and failing on each of six patched copies |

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
