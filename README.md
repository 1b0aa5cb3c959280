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

![flu_top after placement](runs/flu_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Every level is synthesized and placed on
its floorplan with placed timing met at SS. Both partitions are routed to
GDS and have had whole sign-off runs: `flu_pipe` gives SIGNOFF PASS
(runs/pipe_signoff_b6e6faf.rst), and `flu_engine` passes every check but
mutants, where the bench now catches 24 of 30 against the 26 asked, so it stands
OPEN. The top is placed on early views of the placed partitions and has no
clock tree, routing, GDS or whole sign-off run yet. What is open stands in
[signoff/pending](signoff/pending) and in the table below.

## Targets and results

Figures from placement are at SS with ideal clocks and placement
parasitics, and rest on the typical-only SRAM timing views, so they are
estimates. Each figure names the run that made it (runs/ holds the records).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.9 ps, WNS >= 0 | sign-off: pipe +36.9 ps, engine +164.5 ps; top placed +99.0 ps (all estimates on the SRAMs' typical views) | runs/pipe_signoff_b6e6faf.rst, runs/partitions_signoff_ccb4cbd.rst, runs/levels_placed_2841554.rst |
| Hold at SS and FF | >= 0 | sign-off: pipe +8.3 ps, engine +9.2 ps; top not routed | runs/partitions_signoff_ccb4cbd.rst |
| Throughput | 4.0 lookups a cycle (4.5 G/s) | 4.000 | bench `+test=workload` |
| Latency, header in to result out | at most 14 cycles | 11 | bench `+test=workload` |
| March C- over every macro | at most 20,000 cycles | 3,826 with traffic in flight | bench `+test=mbist` |
| Size | about 116,000 placed cells | 121,411 standard cells and 28 macros | runs/levels_placed_2841554.rst |
| SLVT share | at most 28% | 2.2% pipe, 0.6% engine, 0.2% top | runs/levels_placed_2841554.rst |
| Partition utilization | 52% | 52.2% pipe, 52.0% engine | runs/levels_placed_2841554.rst |
| Top outline | about 2.5:1, channels at most 10 um | 584.1 x 233.8 um (2.50:1), 10 um | runs/levels_placed_2841554.rst |
| Scan chains | at most 1,800 flops, within 10% | pipe 4 x 1,297, engine 4 x 1,193, top 2 x 796 | placed run, build/LEVEL/scan/chains.txt |
| Static IR drop | 1.0% partition, 2.0% top | pipe 0.88%, engine 0.40% (estimate: macro power from the specification); top not run | runs/partitions_signoff_ccb4cbd.rst |
| Routing, DRC, LVS | clean | pipe and engine: no router violation, DRC and LVS pass; top not routed | runs/partitions_signoff_ccb4cbd.rst |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 17 of 20; pipe pass; engine 24 of 30 with the bench of 5382d56 | CI of b6e6faf, runs/pipe_signoff_b6e6faf.rst, runs/partitions_signoff_ccb4cbd.rst |
| Coverage | 90% of lines and branches | 100% of lines, 98.8% (pipe) and 98.6% (engine) of branches | runs/partitions_signoff_ccb4cbd.rst |
| Flat timing across the levels | met | fails: SS setup -14.9 ps, hold -97.9 ps (FF -79.3 ps) on boundary paths, with the top placed, without its clock tree and on estimated wires | runs/flat_timing_21afd23.rst |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design` and `bench` groups on every
level, then the flow's CI part: the pipe through placement with its
checks, the floorplan and scan check with its bad-input case, equivalence
of the placed partitions with their RTL, and the early sign-off of every
level. Other targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi protocol models and the Python reference model (outside CI; needs Debian's `rumur`) |
| `make synth`, `make place` | every level through synthesis, or through placement |
| `make flu_pipe-report` | one level through placement with its timing reports |
| `make capture-timing` | scan capture timing of the top (AXI domain on `clk`) |
| `make flat-timing` | the top timed flat with the partitions' extracted wires, at SS and FF in func and mbist (`flat-timing-bad` shows it stop without a partition's SPEF) |
| `make pictures` | the layout pictures in runs/ |

Build results go to `build/`, which a clean checkout lacks, so every result
is rebuilt from the committed files.

The project needs the machine's `signoff` command, which is its sign-off
(`signoff run signoff/LEVEL.toml`), Verilator, Yosys, OpenROAD and KLayout.
Synthesis, placement and routing, simulation and equivalence use the tools
named in [tools/README.rst](tools/README.rst), with their versions and the
steps each one runs.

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
