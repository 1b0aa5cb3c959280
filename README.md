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

## Targets and results

Figures are from the release run of 1.0.1: `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of 430d167, recorded in
[runs/signoff_430d167.rst](runs/signoff_430d167.rst) with short excerpts of
each level's report in runs/signoff_430d167/. The layouts are those of
release 1.0, and every layout figure came out the same as in its run
([runs/signoff_release.rst](runs/signoff_release.rst)). Every timing and
power figure rests on the macros' typical-only views and the
specification's macro powers, so these are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.9 ps, WNS >= 0 | pipe +98.5 ps, engine +159.2 ps, top +16.4 ps | release run, sign-off |
| Hold at SS, TT and FF | >= 0 | pipe +8.4 ps, engine +8.7 ps, top +8.4 ps (all at FF) | release run, sign-off |
| Flat timing across the levels | met, partitions clocked within 30 ps of the top | met: SS setup +10.9 ps (`hdr2_data[2]` to its station), hold +18.4 ps at SS and +8.4 ps at FF; partitions +1.7 to +9.2 ps from the top at SS and +6.5 to +18.0 ps at FF, in func, mbist and shift | release run, `make flat-timing` |
| Throughput | 4.0 lookups a cycle (4.5 G/s) | 4.000 | release run, bench `+test=workload` |
| Latency, header in to result out | at most 14 cycles | 11 | release run, bench `+test=workload` |
| March C- over every macro | at most 20,000 cycles | 3,825 with traffic in flight, 32 macros; 3,824 on the routed netlists | release run, bench `+test=mbist`; `make mbist-netlist` |
| Size | about 116,000 placed cells, 28 256x128 and 4 128x64 | 120,353 synthesized standard cells (4 x 22,705 + 24,655 + 4,864); 26,525 a pipe, 26,146 engine and 15,873 top placed and routed (no fill or taps); 28 256x128 and 4 128x64 | release run |
| Top outline | about 2.5:1, channels at most 10 um | 626.832 x 251.37 um (2.49:1), channels 9.72 to 9.936 um; the outline of every level is a goal of the specification's limits | release run, goal `die_area_um2` |
| Partition utilization | 52% | 52.0% at the floorplan, 53.1% (pipe) and 52.2% (engine) routed; pipe 114.912 x 214.11 um, engine 87.048 x 214.11 um | release run |
| Global route before detailed routing | no overflow | **missed**: pipe 15 and top 21 tracks over the adjusted capacity, all with free tracks; engine none; 0 router violations | release build, `groute` logs |
| Static IR drop | 1.0% partition, 2.0% top, 3% per rail | pipe 0.41% (VDD) and 0.38% (VSS), engine 0.40% and 0.38%, top 1.78% and 1.75%; per rail 2.19% (VDD) and 2.13% (VSS) | release run, `ir`; `make ir-split` |
| Workload power | - | 289.8 mW (pipe 63.5 mW, engine 31.2 mW each with macros) | release run, `power` |
| Scan chains | at most 1,800 flops, within 10% | pipe 3 x 1,390 and 1 x 1,391, engine 4 x 1,193, top 2 x 796 flops (30 chains) | release run, `make scan-shift` |
| Scan shift through every chain | passes | passes: 30 chains, 38,941 flops shifted and traced in list order, routed netlists | release run, `make scan-shift` |
| No unknown control output after reset | four-state run passes | passes: 17 control outputs (40 bits) known after the resets, RTL and routed netlist | release run, `make four-state` |
| SLVT share | at most 28% | pipe 2.3%, engine 0.6%, top 1.4%, design 1.9% | release run, `make slvt-share` |
| Scan capture timing | met | met: SS setup 4,059.9 ps and hold +41.2 ps, FF setup 4,473.9 ps and hold +16.7 ps, on the routed top with its trees | release run, `make capture-timing` |
| Routing, DRC, LVS | clean | every level: 0 router violations, DRC and LVS pass (DRC on sampled windows) | release run, sign-off |
| Mutants | 85% of all, 70% of control | pipe 96.7% / 85%, engine 93.3% / 90%, top 100% / 85%, by the top's bench, which a release counts alone; 11 survivors, each with its reason in [runs/mutants_d1922f6.rst](runs/mutants_d1922f6.rst) | release run, sign-off |
| Coverage | 90% of lines and branches | lines / branches: pipe 100% / 98.8%, engine 100% / 98.6%, top 99.3% / 98.1% | release run, sign-off |

## Release 1.0.1

Release 1.0.1 is commit 430d167. It changes no layout: the outline frozen
at 16 weight groups is now a goal of the specification's limits on every
level, and the testbench has a check for each surviving mutant of 1.0 that
a documented rule tells apart. `make signoff SIGNOFF_FLAGS=--release` from
a clean clone of 430d167 gave **SIGNOFF PASS on flu_pipe, flu_engine and
flu_top** under the release bars, with the record check against
runs/signoff.csv, and every own check passed in the same run (14 passed, 0 failed, 7,207 s).
The record was not renewed, since no recorded figure moved.

Of the 14 mutants that survived 1.0, the top's bench now catches pipe 7
and 28 and top 15. The partitions' own benches at their pins
(`tb/flu_pipe_tb.sv`, `tb/flu_engine_tb.sv`) catch pipe 24, 93 and 105 and
engine 5 and 107, but a release counts the top's bench alone. Pipe 98,
engine 1 and 93 and top 97, 100 and 109 change nothing that the ports can
show under the interface's rules. All eleven stay listed in
[signoff/pending](signoff/pending) with their reasons, as does the global
route, which still ends 15 tracks (pipe) and 21 tracks (top) over its
adjusted capacity with free tracks on every edge and clean detailed
routing.

## Release 1.1

Release 1.1 is commit b0fd319. It adds a per-link drain mask (LINK_DRAIN0
to LINK_DRAIN3 at 0x050 to 0x05C): software can take a link out of the
lookups at once, and every pipe then treats it as a link that is down. It
is made as a functional ECO of the top alone on the routed top of 1.0.1
(`make eco`), with the partitions, their GDS and their views unchanged.
The frozen RTL, testbench and scripts stay as they are, so make still
rebuilds 1.0.1, and the RTL and testbench changes are patches in eco/ that
`make eco-src` applies to a copy. The specification is in
doc/interface.rst and doc/plan.rst (Link drain), its review in
doc/design_review.rst (D-1 to D-12), and the ECO's record, with the
pictures of the top before and after, in
[runs/eco_link_drain_b4fe7a2.rst](runs/eco_link_drain_b4fe7a2.rst).

`make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10` from a clean clone
of b0fd319 gave **SIGNOFF PASS on flu_pipe, flu_engine, flu_top and the ECO
top** under the release bars, with the record check against
runs/signoff.csv, and every own check on both tops passed in the same run
(24 passed, 0 failed, 8,496 s). The record is
[runs/signoff_b0fd319.rst](runs/signoff_b0fd319.rst), with excerpts in
runs/signoff_b0fd319/. The ECO top's figures, all from that run, are
estimates where they rest on the macros' typical-only views:

| Figure | Goal or limit | ECO top | 1.0.1 top |
|---|---|---|---|
| Setup at SS | WNS >= 0 | +3.6 ps (a table read from `u_pipe3`, no ECO cell on it) | +16.4 ps |
| Hold at FF | >= 0 | +8.4 ps | +8.4 ps |
| Flat timing, SS setup and FF hold | met | +9.8 ps and +8.4 ps, engine to pipe +34.4 ps at SS, partitions within 16.3 ps of the top's clock | +10.9 ps and +8.4 ps |
| Frozen against the 1.0.1 top | no change | 0 changes to ports, pins, pin order, outline, placement and clock tree, beside 130 new clock sinks and 250 swept gates | - |
| Cells added | at most 1,362 | 1,207 | - |
| Cells moved | 0 | 0 | - |
| Nets rerouted | at most 3,400 | 2,905 | - |
| Drain latency | 2 cycles | 2 (`+test=one_bank +drain=latency`) | - |
| Throughput, latency, MBIST | 4.0 a cycle, at most 14, at most 20,000 | 4.000, 11, 3,825 (3,824 on the routed netlists) | the same |
| Scan chains of the top | within 10% | 861 and 861 | 796 and 796 |
| IR drop, top and per rail | 2.0%, 3% | 1.78% and 1.75%, 2.19% and 2.13% | the same |
| SLVT share | at most 28% | top 3.3%, design 2.1% | top 1.4%, design 1.9% |
| Workload power | - | 290.1 mW | 289.8 mW |
| Mutants, all and control | 85%, 70% | 100%, 95% | 100%, 85% |
| Global route | no overflow | **missed**: 207 tracks over the adjusted capacity after the incremental route, all with free tracks, 0 router violations | 21 tracks |

The ECO's goals on its size were written after its first routed figures
were known, which [signoff/pending](signoff/pending) lists. Since the
release run, the latency run of the drain bench also takes three write
responses in four late (`s_axi_bready` held low for 1, 3 or 7 cycles),
which design review finding D-2 had left without a run. The bench's
ordinary AXI write task still drops `s_axi_bready` at the aclk edge, so on
the synthesized netlist a response can stand until the next access takes
it, a weakness of the bench that the ECO record lists. It changes no
figure of the bench. Its first form failed the gate-level check on the
synthesized netlist through a race of the bench's own AXI drive at the
aclk edge, fixed in e89294a, as the ECO record tells. A whole sign-off
run of the ECO top with the release bars at e89294a gave SIGNOFF PASS again, with every recorded figure the same
([runs/signoff_e89294a/flu_top_eco.txt](runs/signoff_e89294a/flu_top_eco.txt)).

![north strip over the engine after the ECO, added cells in red](runs/eco_north_after.png)

### Building either release

Both releases come from the same checkout. Release 1.0.1 is the three
levels that `make flu_top-gds` builds, and release 1.1 is the same
partitions with the ECO top that `make eco` then makes from the routed
1.0.1 top. From a clean checkout (about two and a half hours with 10 sign-off threads,
most of it the two tops' DRC):

    make signoff SIGNOFF_FLAGS=--release
    make handoff

`make signoff` builds every level to GDS and the ECO top, runs the
sign-off command on flu_pipe, flu_engine, flu_top and the ECO top
(`signoff/flu_top_eco.toml`), and then the project's own checks on both
tops (`make scan-shift` and the others for 1.0.1, `make eco-scan-shift`
and the other `eco-` targets for 1.1). `make handoff` writes the views of
1.0.1 to `build/handoff` and those of 1.1 to `build/handoff_eco`: the top
GDS with its partitions merged in, each level's LEF and Liberty at SS, TT
and FF, netlists and SPEF at each corner, SDC by level, mode and corner,
the partition budgets, the collar map of the 32 macros, the chain lists,
the flat timing and capture reports, and a manifest naming the commit and
the sign-off run of every file. In `build/handoff_eco` the partitions'
files are those of 1.0.1, and the top's are the ECO top's, from its own
sign-off run. The chip team's notes are
[doc/integration.rst](doc/integration.rst).

Release 1.0 (7900eed) is described in
[runs/signoff_release.rst](runs/signoff_release.rst). The figures of the
macros rest on their typical-only views, and the IR figures on the bump
model in [doc/integration.rst](doc/integration.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks on every level and its mutants on the top, then the flow's CI part:
the pipe through placement with its checks, the floorplan and scan check
with its bad-input case, equivalence of the placed pipe with its RTL, and
the early sign-off of every level. A run from a clean clone with an empty
HOME took 692 s at e89294a (5 passed, 0 failed), with the ECO top's lock,
design and bench on the patched copy as its fifth step.

`make signoff` builds every level from the sources to GDS and the ECO
top, runs the sign-off command on the pipe, the engine, the top and the
ECO top, and then the project's own checks, and counts what passed.
`SIGNOFF_FLAGS` passes `--release` or `--record` to each run, and
`SIGNOFF_CORES` sets its threads (6 unless given). `make handoff` collects
the hand-off views of both releases from those runs (`handoff-bad` shows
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
| `make eco-src`, `make eco` | the patched copy of the RTL and testbench of release 1.1, and the ECO of the routed 1.0.1 top to GDS |
| `make eco-scan-shift` and the other `eco-` checks | the own checks above on the ECO top |
| `make eco-pictures` | the ECO top routed, and the north strip before and after with the added cells marked |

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
