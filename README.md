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
specification's size of 16 weight groups.

![flu_top routed, with the five partitions as blocks](runs/flu_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is at 16 weight groups and 32 macros since c6062d1, after a
first freeze at 8 groups (8930d67, runs/signoff_8930d67.rst), and the RTL
is otherwise as frozen there. The pipe has a new floorplan for its seven
macros, and every partition is 211.95 um tall, which gives a top of
626.832 x 251.37 um (2.49:1). Each level's configuration holds its die area
as a goal.

Every level is routed to GDS at 16 groups, and whole sign-off runs were
made on the layouts of 7c40b3b (runs/signoff_16groups.rst). None of them
gives SIGNOFF PASS yet: the pipe failed its IR drop and two port buffers,
the engine only a goal whose limit was written below the rounded figure,
and the top its IR drop. Each of these has a fix committed after the runs
and seen to pass with `signoff run --only` on a build of it, and the whole
runs and a `make signoff` from a clean checkout are still to be made. Flat
timing on these runs misses by 13.2 ps of setup on a header input and
clocks `u_pipe2` 34.6 ps after the top's registers at SS (30 ps allowed).
Of the project's own checks, scan shift, the MBIST runs on the routed
netlists, the four-state run and the SLVT share pass at 16 groups, the IR
split fails with the two IR misses, and the capture analysis was not run. The
design is therefore **not signed off**. What is open stands in
[signoff/pending](signoff/pending).

## Targets and results

Figures are from the whole sign-off runs at 16 groups
(runs/signoff_16groups.rst) unless the row names another run. Every timing
and power figure rests on the macros' typical-only views and the power of
the specification's macro figures, so these are estimates. Rows marked 8
groups are from the make signoff run of 8930d67 and have not been measured
again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.9 ps, WNS >= 0 | pipe +76.2 ps, engine +154.2 ps, top +5.5 ps | sign-off at 16 groups |
| Hold at SS and FF | >= 0 | pipe +8.8 ps, engine +8.6 ps, top +8.5 ps | sign-off at 16 groups |
| Flat timing across the levels | met | fails: SS setup -13.2 ps (`hdr0_data[43]` to its station), `u_pipe2` clocked 34.6 ps after the top at SS; hold met (SS +22.9 ps, FF +8.5 ps) | `make flat-timing` on the runs at 16 groups |
| Throughput | 4.0 lookups a cycle (4.5 G/s) | 4.000 | bench `+test=workload` |
| Latency, header in to result out | at most 14 cycles | 11 | bench `+test=workload` |
| March C- over every macro | at most 20,000 cycles | 3,825 with traffic in flight, 32 macros | bench `+test=mbist` |
| Size | about 116,000 placed cells, 28 256x128 and 4 128x64 | 120,353 synthesized standard cells (4 x 22,712 + 24,655 + 4,850), 28 256x128 and 4 128x64 | synthesis at 16 groups |
| Top outline | about 2.5:1, channels at most 10 um | 626.832 x 251.37 um (2.49:1), channels 9.72 to 9.936 um | layout of 7c40b3b |
| Partition utilization | 52% | 52.0% at the floorplan (pipe 114.912 x 214.11 um, engine 87.048 x 214.11 um) | floorplan |
| Global route before detailed routing | no overflow | engine none; pipe 21 and top 174 tracks over the derated capacity, all with free tracks; 0 router violations | layout of 7c40b3b |
| Static IR drop | 1.0% partition, 2.0% top, 3% per rail | pipe 1.14% (VSS), top 2.02% (VDD) in the whole runs; after the fixes pipe 0.41% and top 0.41% with `--only` | sign-off at 16 groups |
| Scan chains | at most 1,800 flops, within 10% | pipe 4 x 1,390 or 1,391 | floorplan check at 16 groups |
| MBIST on the routed netlists | passes | passes, 3,824 cycles, fault-injection run too | `make mbist-netlist` at 16 groups |
| Scan shift through every chain | passes | passes: 30 chains, 38,941 flops, routed netlists | `make scan-shift` at 16 groups |
| No unknown control output after reset | four-state run passes | passes: 17 control outputs known, RTL and routed top | `make four-state` at 16 groups |
| SLVT share | at most 28% | pipe 1.3%, engine 0.6%, top 5.0%, design 1.5% | `make slvt-share` at 16 groups |
| Scan capture timing | met | not run at 16 groups (SS hold +40.8 ps, FF +11.0 ps at 8 groups) | `make capture-timing` |
| Routing, DRC, LVS | clean | every level: 0 router violations, DRC and LVS pass (DRC on sampled windows) | sign-off at 16 groups |
| Mutants | 85% of all, 70% of control | pass on every level | sign-off at 16 groups |
| Coverage | 90% of lines and branches | pass on every level | sign-off at 16 groups |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks on every level and its mutants on the top, then the flow's CI part:
the pipe through placement with its checks, the floorplan and scan check
with its bad-input case, equivalence of the placed pipe with its RTL, and
the early sign-off of every level. A run from a clean clone with an empty
HOME took 10 min 4 s at a6caf59 (4 passed, 0 failed).

`make signoff` builds every level from the sources to GDS, runs the
sign-off command on the pipe, the engine and then the top, and then the
project's own checks, and counts what passed. `make handoff` collects the
hand-off views from those runs into `build/handoff`: the top GDS with its
partitions, each partition's GDS, LEF and Liberty, netlists and SPEF at each
corner, SDC by mode and corner, the partition budgets, the collar map, the
chain lists and the flat timing reports, with a manifest of their runs and
commit (`handoff-bad` shows its generators fail on bad inputs). Other targets:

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
| tb/ | the self-checking testbench of the top |
| model/ | Python reference model, vector generator, Murphi models |
| constraints/ | SDC of each level by mode (func, mbist, shift) |
| flow/ | floorplan, grid, scan, placement, clock tree and routing stages |
| tools/ | make include and scripts of the tools, their versions |
| signoff/ | sign-off configurations, the specification's limits, open items |
| tests/cases/ | the project's own test inputs |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, integration notes, design review |
