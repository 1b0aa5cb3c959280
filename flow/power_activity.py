#!/usr/bin/env python3
# Power of the routed levels from the activity of one bench run
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib

LEVELS = ["top", "u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3", "u_engine"]
GROUPS = ["clock", "register", "combinational", "macro"]
PARTS = ["internal", "switching", "leakage", "total"]
FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
GATE = re.compile(r"^ICG")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB[0-9])")

# Lines of the timer's log that are expected. Any other line stops the run,
# so that a new warning is read before its figures are believed.
KNOWN_LOG = [
    re.compile(r"^Warning 1212: .*timing group from output port\.$"),
    re.compile(r"^Warning 198: .* module (DECAP|FILLER|TAPCELL)\w* not found\. Creating black box for \S+\.$"),
    re.compile(r"^Annotated \d+ pin activities\.$"),
    re.compile(r"^POWER_(PINS|GROUP|PARASITICS|FAIL|DONE)\b"),
]


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{what} missing or empty: {path}")
    return path


# simulation

def simulate(args, name, extra):
    """One run of the bench on the routed netlists. The simulator's command
    and its activity options come from the make include of the tools."""
    files = [need(path, "simulation source") for path in args.sources]
    files += [need(args.cells, "cell models")]
    files += [need(args.top_v, "top netlist"), need(args.pipe_v, "pipe netlist"),
              need(args.engine_v, "engine netlist")]
    files += [need(path, "macro model") for path in args.macros]
    files += [need(path, "bench file") for path in args.bench]
    file_list = args.out / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))

    command = shlex.split(args.simulator.format(files=file_list, top=args.bench_top))
    command += [*extra, *args.plusargs, f"+period_ns={args.period_ns}"]
    (args.out / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    start = time.time()
    with open(args.out / f"{name}.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.root,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the {name} run timed out after {args.timeout} s")
    lines = (args.out / f"{name}.log").read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0:
        fail(f"the {name} run exited with {status}, see {args.out / (name + '.log')}")
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
        fail(f"the {name} run did not end with BENCH PASS: {verdicts[-1] if verdicts else 'no verdict'}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures, time.time() - start


def bound(text, figures, what):
    if text == "end":
        return None
    try:
        return float(text)
    except ValueError:
        pass
    if text not in figures:
        fail(f"the run printed no FIGURE {text} for the window's {what}")
    return float(figures[text])


def activity(args, saif_path, times):
    """Runs the bench with activity from the window's start, which must end
    with the run, and returns the window."""
    figures = {}
    if not all(re.fullmatch(r"[0-9.]+|end", text) for text in (args.from_ns, args.to_ns)):
        figures, times["first run"] = simulate(args, "first", [])
    from_ns = bound(args.from_ns, figures, "start")
    to_ns = bound(args.to_ns, figures, "end")

    saif_path.unlink(missing_ok=True)
    options = args.activity.format(saif=saif_path, scope=args.scope.replace("/", "."),
                                   from_ps=round(from_ns * 1000))
    traced, times["traced run"] = simulate(args, "traced", shlex.split(options))
    for name, value in figures.items():
        if traced.get(name) != value:
            fail(f"FIGURE {name} was {value} in the first run and {traced.get(name)} in the traced one")
    return from_ns, to_ns


# SAIF

NET_LINE = re.compile(r"^\((\S+) ((?:\(T[0-9A-Z]+ \d+\) ?)+)\)$")


def read_saif(path, scope):
    """Duration, and the statistics of the nets of each instance below the
    scope: {instance: {net: (toggles, text)}}, 'top' for the scope itself."""
    nets = {}
    names = []
    duration = None
    in_nets = False
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if in_nets:
                match = NET_LINE.match(text)
                if match:
                    counts = dict(re.findall(r"\((T[0-9A-Z]+) (\d+)\)", match.group(2)))
                    if "TC" not in counts or "T1" not in counts:
                        fail(f"SAIF line without TC or T1 in {path}: {text}")
                    name = match.group(1).replace("\\", "")
                    nets.setdefault("/".join(names), {})[name] = (int(counts["TC"]), match.group(2))
                elif text == ")":
                    in_nets = False
                else:
                    fail(f"unparsed SAIF line in {path}: {text}")
            elif text.startswith("(INSTANCE "):
                names.append(text.split(maxsplit=1)[1].replace("\\", ""))
            elif text == "(NET":
                in_nets = True
            elif text == ")":
                if names:
                    names.pop()
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE "):
                if text.replace(" ", "") != "(TIMESCALE1ps)":
                    fail(f"SAIF time unit other than 1 ps in {path}: {text}")
            elif text and not text.startswith(("(SAIF", "(DIRECTION", "(DESIGN", "(PROGRAM", "(DIVIDER", "//")):
                fail(f"unparsed SAIF line in {path}: {text}")
    if duration is None:
        fail(f"no DURATION in {path}")
    below = {}
    for path_name, level_nets in nets.items():
        if path_name == scope:
            below["top"] = level_nets
        elif path_name.startswith(scope + "/"):
            below[path_name[len(scope) + 1:]] = level_nets
    return duration, below


def saif_name(name):
    """Cell names go in as the netlist has them, which the timer matches;
    bus bits of ports are escaped."""
    return re.sub(r"\[(\d+)\]$", r"\\[\1\\]", name)


def pin_statistics(text):
    """The net's statistics for a pin. Time at X, where a register has not
    been loaded since reset, counts as 0, since the net does not toggle then
    and the timer takes no pin whose level is never known."""
    counts = dict(re.findall(r"\((T[0-9A-Z]+) (\d+)\)", text))
    unknown = int(counts.get("TX", 0))
    return f"(T0 {int(counts['T0']) + unknown}) (T1 {counts['T1']}) (TC {counts['TC']})", unknown > 0


def write_pin_saif(path, duration, scope, saif, structures):
    """The timer takes activities by pin, in a scope for each cell, so each
    cell pin is given its net's statistics. Returns the pins left without and
    the pins whose net was at X for a time."""
    missing = 0
    unknown = 0
    with open(path, "w") as file:
        file.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope.split("/"):
            file.write(f"(INSTANCE {name}\n")
        ports = structures["flu_top"][0]
        file.write("(NET\n")
        for net, (_, text) in saif["top"].items():
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                file.write(f"({saif_name(net)} {pin_statistics(text)[0]})\n")
        file.write(")\n")
        for level in LEVELS:
            _, cells, _ = structures[module_of(level)]
            nets = saif[level]
            if level != "top":
                file.write(f"(INSTANCE {level}\n")
            for cell_name, (cell, pins) in cells.items():
                if cell.startswith(("flu_pipe", "flu_engine")):
                    continue
                lines = []
                for pin, net in pins.items():
                    if net in nets:
                        statistics, was_unknown = pin_statistics(nets[net][1])
                        lines.append(f"({pin} {statistics})")
                        unknown += was_unknown
                    elif not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        missing += 1
                if lines:
                    file.write(f"(INSTANCE {cell_name}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
            if level != "top":
                file.write(")\n")
        file.write(")\n" * len(scope.split("/")) + ")\n")
    return missing, unknown


# netlist structure

def parse_netlist(path):
    """Cells of the one module in a routed netlist: name -> (cell, {pin: net}), and its ports."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module:
        fail(f"no module in {path}")
    ports = set()
    for match in re.finditer(r"\b(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text):
        for name in match.group(3).split(","):
            ports.add(name.strip().lstrip("\\"))
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin_match in pin.finditer(body):
            if pin_match.group(2):
                pins[pin_match.group(1)] = pin_match.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (cell, pins)
    return module.group(1), ports, cells


def clock_tracer(cells):
    """A function from a clock net to the nearest gate's output net, or None,
    and the net where the clock enters the module or leaves a cell other than
    a buffer, an inverter or a gate."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin_name in ("Y", "GCLK"):
            if pin_name in pins:
                driver[pins[pin_name]] = (name, cell)

    def trace(net):
        gate = None
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, cell = driver[net]
            if GATE.match(cell):
                if gate is None:
                    gate = net
                net = cells[name][1].get("CLK")
            elif CLOCK_CELL.match(cell):
                net = cells[name][1].get("A")
            else:
                break
        return gate, net

    return trace


def read_netlists(netlists):
    structures = {}
    for module, path in netlists.items():
        name, ports, cells = parse_netlist(need(path, f"netlist of {module}"))
        if name != module:
            fail(f"{path} holds module {name}, not {module}")
        structures[module] = (ports, cells, clock_tracer(cells))
    return structures


def gating(saif, structures):
    """Flops, flops behind a clock gate, and the mean share of their clock
    edges that the gate removed, for each level."""
    top_cells, top_trace = structures["flu_top"][1:]

    def toggles(level, net):
        if net not in saif[level]:
            fail(f"no toggle count for clock net {net} of {level}")
        return saif[level][net][0]

    rows = {}
    for level in LEVELS:
        ports, cells, trace = structures[module_of(level)]
        flops = 0
        gated = 0
        gated_sum = 0.0
        for cell, pins in cells.values():
            if not FLOP.match(cell) or "CLK" not in pins:
                continue
            flops += 1
            gate_net, root_net = trace(pins["CLK"])
            gate_level = root_level = level

            # A partition's clock may also be gated in the top.
            if level != "top" and root_net in ports:
                top_gate, top_root = top_trace(top_cells[level][1].get(root_net))
                root_net, root_level = top_root, "top"
                if gate_net is None and top_gate is not None:
                    gate_net, gate_level = top_gate, "top"
            if gate_net is None:
                continue
            gated += 1
            root = toggles(root_level, root_net)
            if root:
                gated_sum += 1.0 - toggles(gate_level, gate_net) / root
        rows[level] = (flops, gated, gated_sum / gated if gated else 0.0)
    return rows


def module_of(level):
    return {"top": "flu_top", "u_engine": "flu_engine"}.get(level, "flu_pipe")


# power

def spef_names(path):
    names = set()
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names.add(words[1].replace("\\", ""))
                elif words and words[0] in ("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS"):
                    break
    return names


def missing_parasitics(structures, spefs):
    """Nets with a driver and a load that their level's parasitics do not
    name, which means a netlist and parasitics that do not belong together."""
    missing = {}
    for module, path in spefs.items():
        names = spef_names(need(path, f"parasitics of {module}"))
        if not names:
            fail(f"no name map in {path}")
        ports, cells, _ = structures[module]
        connections = {}
        for cell, pins in cells.values():
            for net in pins.values():
                connections[net] = connections.get(net, 0) + 1
        missing[module] = sorted(net for net, count in connections.items()
                                 if count + (net in ports) >= 2 and net not in names
                                 and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net))
    return missing




# power

def macro_powers(args):
    fixed = {}
    for level, path in (("flu_pipe", args.pipe_limits), ("flu_engine", args.engine_limits)):
        limits = tomllib.loads(need(path, "limits").read_text())
        fixed[level] = limits.get("power", {}).get("macro_mw", {})
        if not fixed[level]:
            fail(f"no [power] macro_mw in {path}")
    return fixed


def report(args, out, saif_path):
    env = {
        "POWER_OUT": str(out), "POWER_SAIF": str(saif_path), "POWER_SCOPE": args.scope,
        "POWER_MIN_ANNOTATED": str(args.min_annotated),
        "POWER_TOP_V": str(args.top_v), "POWER_PIPE_V": str(args.pipe_v), "POWER_ENGINE_V": str(args.engine_v),
        "POWER_TOP_SPEF": str(need(args.top_spef, "top parasitics")),
        "POWER_PIPE_SPEF": str(need(args.pipe_spef, "pipe parasitics")),
        "POWER_ENGINE_SPEF": str(need(args.engine_spef, "engine parasitics")),
    }
    command = ["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
               str(need(pathlib.Path(__file__).with_name("power_report.tcl"), "power script"))]
    (out / "report.cmd").write_text(" ".join(f"{k}={v}" for k, v in env.items()) + " " + " ".join(command) + "\n")
    with open(out / "report.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.root,
                                env={**os.environ, **env}).returncode
    lines = (out / "report.log").read_text().splitlines()
    if status != 0:
        fail(f"the timer exited with {status}, see {out / 'report.log'}: " + " | ".join(lines[-3:]))
    unknown = [line for line in lines if line.strip() and not any(p.match(line) for p in KNOWN_LOG)]
    if unknown:
        fail(f"{len(unknown)} unparsed lines in {out / 'report.log'}, the first: {unknown[0]}")
    if "POWER_DONE" not in lines:
        fail(f"the power script did not finish, see {out / 'report.log'}")
    failures = [line[len("POWER_FAIL "):] for line in lines if line.startswith("POWER_FAIL ")]
    if failures:
        fail("; ".join(failures))

    power = {}
    pins = {}
    parasitics = None
    for line in lines:
        words = line.split()
        if words[0] == "POWER_GROUP":
            if len(words) != 7:
                fail(f"unparsed power line: {line}")
            power[(words[1], words[2])] = dict(zip(PARTS, (float(w) * 1e3 for w in words[3:])))
        elif words[0] == "POWER_PINS":
            if len(words) != 5:
                fail(f"unparsed pin count line: {line}")
            pins[words[1]] = (int(words[2]), int(words[3]), int(words[4]))
        elif words[0] == "POWER_PARASITICS":
            if len(words) != 3:
                fail(f"unparsed parasitics line: {line}")
            parasitics = (int(words[1]), int(words[2]))
    if parasitics is None:
        fail("the power script gave no parasitic annotation count")
    for level in LEVELS:
        for group in GROUPS:
            if (level, group) not in power:
                fail(f"no power line for {level} {group}")
    return power, pins, parasitics


def summarize(args, run, power, pins, parasitics, gates, window, fixed):
    lines = [f"Power of run {run}, TT corner, window {window[0]:.1f} to {window[1]:.1f} ns "
             f"({window[1] - window[0]:.1f} ns)", ""]
    header = f"{'level':10s} {'clock':>8s} {'register':>9s} {'combin.':>8s} {'cells':>8s} " \
             f"{'leakage':>8s} {'macro':>8s} {'macro+fix':>9s} {'pins':>7s} {'annot.':>7s} {'clock':>6s}"
    lines += ["Standard cells by group in mW (each group with its leakage; the leakage column repeats",
              "the cells' share). Macros apart: Liberty's power, and with the fixed power added.", "", header]
    totals = {}
    for level in LEVELS:
        row = {group: power[(level, group)]["total"] for group in GROUPS}
        cells = row["clock"] + row["register"] + row["combinational"]
        leakage = sum(power[(level, group)]["leakage"] for group in ("clock", "register", "combinational"))
        fixed_mw = macro_fixed(args, module_of(level), fixed)
        count, missed, clocked = pins[level]
        totals[level] = (cells, row["macro"] + fixed_mw)
        lines.append(f"{level:10s} {row['clock']:8.3f} {row['register']:9.3f} {row['combinational']:8.3f} "
                     f"{cells:8.3f} {leakage:8.4f} {row['macro']:8.3f} {row['macro'] + fixed_mw:9.3f} "
                     f"{count:7d} {100.0 * (count - missed) / count:6.2f}% {clocked:6d}")
    cells_all = sum(cells for cells, _ in totals.values())
    macros_all = sum(macros for _, macros in totals.values())
    lines += ["", f"standard cells, all levels: {cells_all:.3f} mW",
              f"macros with their fixed power: {macros_all:.3f} mW",
              f"total as the sign-off counts it: {cells_all + macros_all:.3f} mW",
              f"pipe u_pipe0 alone: {sum(totals['u_pipe0']):.3f} mW, engine alone: {sum(totals['u_engine']):.3f} mW"]
    lines.append(f"drivers without parasitics in the timer: {parasitics[0]}, partly without: {parasitics[1]} "
                 f"(nets that the parasitics name but gave no wire, such as unloaded outputs)")

    lines += ["", "Clock gating: flops, flops behind a gate, and the share of those flops' clock cycles gated",
              f"{'level':10s} {'flops':>7s} {'gated':>7s} {'share':>7s} {'cycles gated':>13s}"]
    for level in LEVELS:
        count, gated, share = gates[level]
        lines.append(f"{level:10s} {count:7d} {gated:7d} {100.0 * gated / count if count else 0.0:6.1f}% "
                     f"{100.0 * share:12.1f}%")
    return lines, cells_all


def macro_fixed(args, module, fixed):
    if module == "flu_top":
        return 0.0
    counts = args.macro_counts[module]
    return sum(fixed[module].get(name, 0.0) * count for name, count in counts.items())


def macro_count(path):
    counts = {}
    for cell in re.findall(r"^\s*(fake\w+)\s", pathlib.Path(path).read_text(), re.M):
        counts[cell] = counts.get(cell, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run, for the report")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--root", default=".", type=pathlib.Path)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--activity", required=True, help="options with {saif}, {scope} and {from_ps}")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, after the netlists")
    parser.add_argument("--sources", nargs="*", default=[], help="packages, before the netlists")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--period-ns", default="0.8889")
    parser.add_argument("--from-ns", required=True, help="time in ns, or the name of a FIGURE")
    parser.add_argument("--to-ns", default="end", help="time in ns, the name of a FIGURE, or end")
    parser.add_argument("--cells", required=True, type=pathlib.Path)
    parser.add_argument("--macros", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--top-v", required=True, type=pathlib.Path)
    parser.add_argument("--pipe-v", required=True, type=pathlib.Path)
    parser.add_argument("--engine-v", required=True, type=pathlib.Path)
    parser.add_argument("--top-spef", required=True, type=pathlib.Path)
    parser.add_argument("--pipe-spef", required=True, type=pathlib.Path)
    parser.add_argument("--engine-spef", required=True, type=pathlib.Path)
    parser.add_argument("--pipe-limits", default="signoff/flu_pipe.limits.toml")
    parser.add_argument("--engine-limits", default="signoff/flu_engine.limits.toml")
    parser.add_argument("--min-annotated", type=float, default=0.95,
                        help="share of pins with activity, as the sign-off's power check asks")
    parser.add_argument("--reuse-activity", action="store_true", help="take the SAIF of the last run in --out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.scope = f"{args.bench_top}/dut"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "result.txt").unlink(missing_ok=True)
    times = {}

    try:
        fixed = macro_powers(args)
        for path, what in ((args.top_spef, "top parasitics"), (args.pipe_spef, "pipe parasitics"),
                           (args.engine_spef, "engine parasitics")):
            need(path, what)
        structures = read_netlists({"flu_top": args.top_v, "flu_pipe": args.pipe_v, "flu_engine": args.engine_v})
        unnamed = missing_parasitics(structures, {"flu_top": args.top_spef, "flu_pipe": args.pipe_spef,
                                                  "flu_engine": args.engine_spef})
        if any(unnamed.values()):
            fail("connected nets missing in the parasitics: " + "; ".join(
                f"{module} {len(nets)}, the first {nets[0]}" for module, nets in unnamed.items() if nets))

        saif_path = args.out / "activity.saif"
        window_path = args.out / "window.json"
        if args.reuse_activity:
            from_ns, to_ns = json.loads(need(window_path, "window of the earlier run").read_text())
            if need(saif_path, "SAIF").stat().st_mtime < need(args.out / "traced.cmd", "traced run").stat().st_mtime:
                fail(f"{saif_path} is older than its run")
            print(f"activity of the earlier run in {args.out} reused")
        else:
            window_path.unlink(missing_ok=True)
            from_ns, to_ns = activity(args, saif_path, times)
            window_path.write_text(json.dumps([from_ns, to_ns]) + "\n")

        # The activity runs to the end of the run, so a window must end there.
        start = time.time()
        duration, saif = read_saif(need(saif_path, "SAIF"), args.scope)
        window = (from_ns, from_ns + duration / 1000.0)
        if to_ns is not None and abs(window[1] - to_ns) > float(args.period_ns):
            fail(f"the activity ends at {window[1]:.3f} ns and the window at {to_ns:.3f} ns")
        for level in LEVELS:
            if level not in saif:
                fail(f"the SAIF has no instance {level} under {args.scope}")
        gates = gating(saif, structures)
        pin_saif = args.out / "activity_pins.saif"
        missing, unknown = write_pin_saif(pin_saif, duration, args.scope, saif, structures)
        times["activity"] = time.time() - start

        start = time.time()
        args.macro_counts = {"flu_pipe": macro_count(args.pipe_v), "flu_engine": macro_count(args.engine_v)}
        power, pins, parasitics = report(args, args.out, pin_saif)
        times["power"] = time.time() - start

        lines, cells_all = summarize(args, args.run, power, pins, parasitics, gates, window, fixed)
        lines.insert(1, f"{missing} cell pins on nets that the simulation did not record, {unknown} on nets "
                        f"at X for part of the window (counted as 0)")
        lines += ["", "run times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items())]
        (args.out / "power.txt").write_text("\n".join(lines) + "\n")
        (args.out / "power.json").write_text(json.dumps({
            "run": args.run, "window_ns": window,
            "power_mw": {f"{level} {group}": values for (level, group), values in power.items()},
            "gating": gates, "pins": pins, "seconds": times}, indent=1) + "\n")
        print("\n".join(lines))
        result = f"PASS power {args.run}: standard cells {cells_all:.3f} mW"
    except PowerError as error:
        result = f"FAIL power {args.run}: {error}"
    (args.out / "result.txt").write_text(result + "\n")
    print(result)
    sys.exit(0 if result.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
