#!/usr/bin/env python3
# Scan chain lists traced through a netlist, and the harness of the shift simulation
import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_\w+$")
# spare flops (flow/spare_cells.tcl) stand on no chain
SPARE_FLOP = re.compile(r"spare_\d+_flop")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_\w+$")
# the gate that the stitching puts between a chain's last flop and scan_out,
# open while scan_en is 1
OUTPUT_GATE = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")

# Partitions under the top, with the sizes of rtl/flu_pkg.sv that place
# their chains on the top's scan ports, in port order.
BLOCKS = [
    ("flu_pipe", "u_pipe{}", "PIPES", "PIPE_CHAINS"),
    ("flu_engine", "u_engine", None, "ENGINE_CHAINS"),
]

# DUT inputs of the shift harness that are not tied to 0
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "aresetn")
SHIFT_CLOCK = "clk"

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.loads = {}

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


class Tokens:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.items.append(("escaped", escaped))
            elif name is not None:
                self.items.append(("name", name))
            elif constant is not None:
                self.items.append(("constant", constant))
            elif number is not None:
                self.items.append(("number", number))
            else:
                self.items.append(("symbol", symbol))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, text = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: text ends inside a module")
        if expected is not None and text != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected, '{text}' found")
        self.at += 1
        return kind, text

    def name(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: a name expected, '{text}' found")
        return kind, text


def parse_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    high = int(tokens.take()[1])
    tokens.take(":")
    low = int(tokens.take()[1])
    tokens.take("]")
    return high, low


def parse_expression(tokens, module):
    kind, text = tokens.peek()
    if text == "{":
        tokens.take("{")
        bits = []
        while True:
            bits += parse_expression(tokens, module)
            if tokens.take()[1] == "}":
                return bits
    if kind == "constant":
        tokens.take()
        width = int(text.split("'")[0])
        return [f"'{text}"] * width
    kind, text = tokens.name()
    base = "\\" + text if kind == "escaped" else text
    if tokens.peek()[1] == "[":
        tokens.take("[")
        high = int(tokens.take()[1])
        if tokens.peek()[1] == ":":
            tokens.take(":")
            low = int(tokens.take()[1])
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        tokens.take("]")
        return [f"{base}[{high}]"]
    return module.bits(base)


def parse_netlist(path, modules):
    tokens = Tokens(pathlib.Path(path).read_text(), path)
    while tokens.peek()[0] != "end":
        tokens.take("module")
        module = Module(tokens.name()[1])
        tokens.take("(")
        while tokens.take()[1] != ")":
            pass
        tokens.take(";")
        while True:
            kind, text = tokens.peek()
            if text == "endmodule":
                tokens.take()
                break
            if text in ("input", "output", "inout", "wire"):
                tokens.take()
                span = parse_range(tokens)
                names = []
                while True:
                    names.append(tokens.name()[1])
                    if tokens.take()[1] == ";":
                        break
                for name in names:
                    if span is not None:
                        module.buses[name] = span
                    if text != "wire":
                        module.ports[name] = (text, module.bits(name))
                continue
            if kind not in ("name", "escaped") or text in ("assign", "parameter", "localparam"):
                raise NetlistError(f"{path}: module {module.name}: cannot read the statement at '{text}'")
            cell = tokens.take()[1]
            instance = tokens.name()[1]
            pins = {}
            tokens.take("(")
            while tokens.peek()[1] != ")":
                tokens.take(".")
                pin = tokens.name()[1]
                tokens.take("(")
                pins[pin] = [] if tokens.peek()[1] == ")" else parse_expression(tokens, module)
                tokens.take(")")
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            if instance in module.instances:
                raise NetlistError(f"{path}: module {module.name}: instance {instance} appears twice")
            module.instances[instance] = (cell, pins)
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    module.loads.setdefault(net, []).append((instance, pin, index))
        modules[module.name] = module


def read_chains(path):
    chains = {}
    chain = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 5:
            index = int(words[1])
            if words[2] != f"scan_in[{index}]" or words[3] != f"scan_out[{index}]" or index in chains:
                raise NetlistError(f"{path}:{number}: chain header not understood: {line}")
            chain = {"length": int(words[4]), "flops": []}
            chains[index] = chain
        elif line.startswith("  ") and len(words) == 1 and chain is not None:
            chain["flops"].append(words[0].replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: line not understood: {line}")
    return chains


def package_value(path, name):
    match = re.search(rf"localparam int {name}\s*=\s*(\d+);", pathlib.Path(path).read_text())
    if not match:
        raise NetlistError(f"{path}: no value of {name}")
    return int(match.group(1))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.errors = []

    # scan inputs and scan outputs that a net reaches through buffers, inverters and the output gate
    def reach(self, module, net):
        sinks = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            net, flips = queue.pop()
            if net.startswith("scan_out[") and net in module.ports.get("scan_out", ("", []))[1]:
                sinks.append(("port", net, flips))
            for instance, pin, index in module.loads.get(net, []):
                cell, pins = module.instances[instance]
                if cell in self.modules:
                    if pin == "scan_in":
                        sinks.append(("block", instance, index, flips))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        sinks.append(("flop", instance, flips))
                elif pin == "B" and OUTPUT_GATE.match(cell) and instance.startswith("scan_out_gate_"):
                    output = pins.get("Y", [None])[0]
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, flips))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = pins.get("Y", [None])[0]
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, flips + (1 if INVERTER.match(cell) else 0)))
        return sinks

    # flops from a scan input to the scan output it ends on, and the inversions on the way
    def walk(self, module, net, prefix):
        flops = []
        flips = 0
        visited = set()
        while True:
            sinks = self.reach(module, net)
            if len(sinks) != 1:
                found = ", ".join(f"{sink[0]} {sink[1]}" for sink in sinks) or "nothing"
                raise NetlistError(f"{prefix}{net} reaches {len(sinks)} scan inputs or outputs ({found})")
            sink = sinks[0]
            flips += sink[-1]
            if sink[0] == "port":
                return flops, sink[1], flips
            if sink[0] == "flop":
                instance = sink[1]
                if instance in visited:
                    raise NetlistError(f"the chain through {prefix}{net} closes a loop at {prefix}{instance}")
                visited.add(instance)
                flops.append(prefix + instance)
                flips += 1
                net = module.instances[instance][1].get("QN", [None])[0]
                if net is None:
                    raise NetlistError(f"{prefix}{instance} has no QN net")
                continue
            instance, index = sink[1], sink[2]
            cell, pins = module.instances[instance]
            child = self.modules[cell]
            inner, end, inner_flips = self.walk(child, child.ports["scan_in"][1][index], f"{prefix}{instance}.")
            flops += inner
            flips += inner_flips
            net = pins["scan_out"][child.ports["scan_out"][1].index(end)]

    def scan_flops(self, module, prefix=""):
        found = set()
        for instance, (cell, _) in module.instances.items():
            if cell in self.modules:
                found |= self.scan_flops(self.modules[cell], f"{prefix}{instance}.")
            elif SCAN_FLOP.match(cell) and not SPARE_FLOP.fullmatch(instance):
                found.add(prefix + instance)
        return found


# the scan inputs of two flops exchanged in a copy of the netlist
def cross_netlist(source, target, first, second):
    text = pathlib.Path(source).read_text()
    spans = []
    for flop in (first, second):
        head = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", text)
        if not head:
            raise NetlistError(f"{source}: flop {flop} to cross not found")
        body_end = text.index(";", head.end())
        pin = re.compile(r"\.SI\(([^)]*)\)").search(text, head.end(), body_end)
        if not pin:
            raise NetlistError(f"{source}: flop {flop} has no SI connection")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    pathlib.Path(target).write_text(text)


# faults of a bad case, on the list or on a copy of the netlist
def apply_faults(path, chains, netlist, out):
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            action, values = words[0], [int(word) for word in words[1:]]
            if action == "drop" and len(values) == 2:
                chain = chains[values[0]]
                del chain["flops"][values[1] - 1]
                chain["length"] -= 1
                print(f"fault: flop {values[1]} of chain {values[0]} left out of the list")
            elif action == "swap" and len(values) == 3:
                flops = chains[values[0]]["flops"]
                flops[values[1] - 1], flops[values[2] - 1] = flops[values[2] - 1], flops[values[1] - 1]
                print(f"fault: flops {values[1]} and {values[2]} of chain {values[0]} exchanged in the list")
            elif action == "cross" and len(values) == 4:
                first = chains[values[0]]["flops"][values[1] - 1]
                second = chains[values[2]]["flops"][values[3] - 1]
                crossed = out / "crossed.v"
                cross_netlist(netlist, crossed, first, second)
                netlist = str(crossed)
                print(f"fault: scan inputs of flop {values[1]} of chain {values[0]} and flop {values[3]} "
                      f"of chain {values[2]} crossed in {crossed}")
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise NetlistError(f"{path}:{number}: fault not understood: {line}")
    return netlist


# chains at the level's scan ports, at the top the partitions' first
def expected_chains(args):
    own = read_chains(args.chains)
    if not args.block:
        return own
    chains = {}
    port = 0
    block_files = dict(entry.split("=", 1) for entry in args.block)
    for module, instance, count_name, chains_name in BLOCKS:
        netlist, chain_list = block_files[module].split(",")
        block_chains = read_chains(chain_list)
        count = package_value(args.package, count_name) if count_name else 1
        for copy in range(count):
            for index in range(package_value(args.package, chains_name)):
                if index not in block_chains:
                    raise NetlistError(f"{chain_list}: chain {index} is missing")
                name = instance.format(copy)
                chains[port] = {
                    "length": block_chains[index]["length"],
                    "flops": [f"{name}.{flop}" for flop in block_chains[index]["flops"]],
                    "from": f"{name} chain {index}",
                }
                port += 1
    for index, chain in own.items():
        if index in chains:
            raise NetlistError(f"{args.chains}: chain {index} is also a partition's port")
        chains[index] = chain
    return chains


def write_harness(out, level, module, chains, netlists):
    count = len(chains)
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    (out / "scan_chains.svh").write_text(
        f"// {level} chains, written by flow/scan_shift.py\n"
        f"localparam string LEVEL = \"{level}\";\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")

    connections = []
    for name, (direction, bits) in module.ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif direction != "input":
            continue
        elif name == SHIFT_CLOCK:
            connections.append(f"    .{name} (clk)")
        elif name in HELD_HIGH:
            connections.append(f"    .{name} (1'b1)")
        else:
            connections.append(f"    .{name} ('0)")
    (out / "scan_dut.svh").write_text(
        f"// {level} in shift, written by flow/scan_shift.py\n"
        f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")
    (out / "files.f").write_text("".join(f"{path}\n" for path in netlists))


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = expected_chains(args)
    if sorted(chains) != list(range(len(chains))):
        raise NetlistError(f"the chains are not numbered 0 to {len(chains) - 1}: {sorted(chains)}")

    netlist = args.netlist
    if args.fault:
        netlist = apply_faults(args.fault, chains, netlist, out)
    netlists = [netlist] + [entry.split("=", 1)[1].split(",")[0] for entry in args.block]
    for path in netlists:
        if not pathlib.Path(path).is_file():
            raise NetlistError(f"netlist {path} is missing")

    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if args.level not in modules:
        raise NetlistError(f"{args.netlist} holds no module {args.level}")
    top = modules[args.level]
    write_harness(out, args.level, top, chains, netlists)

    # the list against the netlist
    tracer = Tracer(modules)
    errors = []
    in_netlist = tracer.scan_flops(top)
    listed = set()
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        if chain["length"] != len(flops):
            errors.append(f"chain {index}: the list gives length {chain['length']} and names {len(flops)} flops")
        for flop in flops:
            if flop in listed:
                errors.append(f"chain {index}: {flop} is listed twice")
            listed.add(flop)
            if flop not in in_netlist:
                errors.append(f"chain {index}: {flop} is not a scan flop of the netlist")
        try:
            traced, end, flips = tracer.walk(top, f"scan_in[{index}]", "")
        except NetlistError as error:
            errors.append(f"chain {index}: {error}")
            continue
        if end != f"scan_out[{index}]":
            errors.append(f"chain {index}: scan_in[{index}] ends on {end}")
        if traced != flops:
            place = next((i for i, (a, b) in enumerate(zip(traced, flops)) if a != b), min(len(traced), len(flops)))
            errors.append(f"chain {index}: the netlist has {len(traced)} flops and the list {len(flops)}, "
                          f"first difference at flop {place + 1} "
                          f"(netlist {traced[place] if place < len(traced) else 'none'}, "
                          f"list {flops[place] if place < len(flops) else 'none'})")
        elif flips % 2 != len(flops) % 2:
            errors.append(f"chain {index}: the path inverts {flips} times, so scan_out does not follow the "
                          f"list's {len(flops)} flops")
    unlisted = in_netlist - listed
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {sorted(unlisted)[0]}")

    for error in errors[:40]:
        print(f"error: {error}")
    if len(errors) > 40:
        print(f"error: {len(errors) - 40} more")
    flop_count = sum(len(chain["flops"]) for chain in chains.values())
    print(f"trace {args.level}: {len(chains)} chains, {flop_count} flops listed, {len(in_netlist)} scan flops "
          f"in the netlist, {len(errors)} errors")
    return 1 if errors else 0


def report(args):
    out = pathlib.Path(args.out)
    texts = {}
    for name in ("trace.status", "sim.status", "trace.log", "sim.log"):
        path = out / name
        texts[name] = path.read_text() if path.is_file() else ""

    # the trace: its own summary with no error
    problems = []
    summary = re.search(r"^trace \S+: .* (\d+) errors$", texts["trace.log"], re.M)
    trace_ok = texts["trace.status"].strip() == "0" and summary is not None and summary.group(1) == "0"
    if not trace_ok:
        problems.append("chain list and netlist disagree" if summary else "the trace did not finish")

    # the simulation: its summary line with no error, and a clean exit
    shift = re.search(r"^scan shift (\S+): (\d+) chains, (\d+) flops, (\d+) cycles, (\d+) errors$",
                      texts["sim.log"], re.M)
    figures = [int(value) for value in shift.groups()[1:4]] if shift else [0, 0, 0]
    shift_ok = shift is not None and shift.group(5) == "0" and texts["sim.status"].strip() == "0"
    if shift is None:
        problems.append(f"the simulation gave no result (exit {texts['sim.status'].strip() or 'none'})")
    elif shift.group(5) != "0":
        problems.append(f"{shift.group(5)} shift errors")
    elif not shift_ok:
        problems.append(f"the simulator exited with {texts['sim.status'].strip()}")

    for line in (texts["trace.log"] + texts["sim.log"]).splitlines():
        if line.startswith(("error", "fault:", "chain ", "trace ", "scan shift ", "ERROR")):
            print(line)
    verdict = "FAIL" if problems else "PASS"
    chains, flops, cycles = figures
    parts = f"trace:{'pass' if trace_ok else 'fail'} shift:{'pass' if shift_ok else 'fail'}"
    (out / "result.txt").write_text(f"{verdict} {chains} {flops} {cycles} {parts}\n")
    tail = f", {'; '.join(problems)}" if problems else ", every flop traced in the netlist in list order"
    print(f"{verdict} scan shift {args.level}: {chains} chains, {flops:,} flops shifted, {cycles:,} cycles{tail}")
    return 1 if problems else 0


def total(args):
    levels = 0
    passed = 0
    sums = [0, 0, 0]
    for path in args.results:
        levels += 1
        words = pathlib.Path(path).read_text().split() if pathlib.Path(path).is_file() else ["FAIL", "0", "0", "0"]
        passed += words[0] == "PASS"
        sums = [value + int(word) for value, word in zip(sums, words[1:4])]
    verdict = "PASS" if passed == levels and levels else "FAIL"
    print(f"{verdict} scan shift: {passed} of {levels} levels, {sums[0]} chains, {sums[1]:,} flops shifted, "
          f"{sums[2]:,} cycles in all")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--level", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--block", action="append", default=[], help="MODULE=NETLIST,CHAINS of a partition")
    step.add_argument("--package", default="rtl/flu_pkg.sv")
    step.add_argument("--fault")
    step.add_argument("--out", required=True)
    step = commands.add_parser("report")
    step.add_argument("--level", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("total")
    step.add_argument("results", nargs="*")
    args = parser.parse_args()

    try:
        return {"prepare": prepare, "report": report, "total": total}[args.command](args)
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
