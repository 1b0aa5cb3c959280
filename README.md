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
corner, with 24 `fakeram_256x128` and 4 `fakeregfile_128x64` macros at the
chosen size of 8 weight groups.

![flu_top routed, with the five partitions as blocks](runs/flu_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at 8930d67 (doc/plan.rst, RTL freeze). Every level is
routed to GDS, the top with the routed partitions merged in, and `make
signoff` was run from a clean checkout of 8930d67
(runs/signoff_8930d67.rst). `flu_pipe` and `flu_engine` give SIGNOFF PASS.
The top passed every check of the design there and failed only `record`,
since runs/signoff.csv had no row for it yet, and a whole run of the top
with `--record` on the same build then gave SIGNOFF PASS. Every check of
the project's own passes but flat timing: its slacks are all met, while the
registers of `u_pipe1` are clocked 44.5 ps after the top's at SS against the
30 ps that the port budgets allow. The design is therefore **not signed
off**. What is open stands in [signoff/pending](signoff/pending) and in the
table below.

## Targets and results

Figures are from the sign-off run of 8930d67 unless the row names another
run. Every timing and power figure rests on the macros' typical-only views
and the power of the specification's macro figures, so these are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.9 ps, WNS >= 0 | pipe +45.0 ps, engine +163.6 ps, top +22.3 ps | sign-off |
| Hold at SS and FF | >= 0 | pipe +8.2 ps, engine +8.6 ps, top +9.0 ps | sign-off |
| Flat timing across the levels | met | slacks met (SS setup +6.2 ps, FF hold +8.2 ps); fails: `u_pipe1` clocked 44.5 ps after the top at SS, against 30 ps | `make flat-timing` |
| Throughput | 4.0 lookups a cycle (4.5 G/s) | 4.000 | bench `+test=workload` |
| Latency, header in to result out | at most 14 cycles | 11 | bench `+test=workload` |
| March C- over every macro | at most 20,000 cycles | 3,826 with traffic in flight | bench `+test=mbist` |
| Size | about 116,000 placed cells | 114,273 synthesized and 139,579 placed (with tree, repair and tap cells) standard cells and 28 macros | sign-off figures |
| SLVT share | at most 28% | pipe 1.1%, engine 0.9%, top 0.2%, design 0.9% | `make slvt-share` |
| Partition utilization | 52% | 52% at the floorplan; 53.6% pipe, 52.5% engine routed | sign-off |
| Top outline | about 2.5:1, channels at most 10 um | 584.064 x 244.08 um (2.39:1), channels 9.72 um | doc/plan.rst |
| Scan chains | at most 1,800 flops, within 10% | pipe 4 x 1,297, engine 4 x 1,193, top 2 x 796 | build/LEVEL/scan/chains.txt |
| Scan shift through every chain | passes | passes: 30 chains, 37,076 flops, routed netlists | `make scan-shift` |
| No unknown control output after reset | four-state run passes | passes on the RTL and the routed top: 17 control outputs known after every reset | `make four-state` |
| Static IR drop | 1.0% partition, 2.0% top, 3% per rail | pipe 0.83%, engine 0.41%, top 1.84%; per rail 2.64% (VDD) and 2.63% (VSS) | sign-off, `make ir-split` |
| Routing, DRC, LVS | clean | every level: 0 router violations, DRC and LVS pass (DRC on sampled windows; markers that stock blocks also have are not judged) | sign-off |
| Mutants | 85% of all, 70% of control | pipe 90% and 85%, engine 93% and 90%, top 97% and 85% | sign-off |
| Coverage | 90% of lines and branches | pipe 100% and 98.8%, engine 100% and 98.6%, top 99.3% and 98.1% | sign-off |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks on every level and its mutants on the top, then the flow's CI part:
the pipe through placement with its checks, the floorplan and scan check
with its bad-input case, equivalence of the placed pipe with its RTL, and
the early sign-off of every level. A run from a clean clone with an empty
HOME took 10 min 44 s (4 passed, 0 failed).

`make signoff` builds every level from the sources to GDS, runs the
sign-off command on the pipe, the engine and then the top, and then the
project's own checks, and counts what passed. `make handoff` collects the
hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, chain lists) from
those runs into `build/handoff`. Other targets:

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
| doc/ | specification, interface, design review |
