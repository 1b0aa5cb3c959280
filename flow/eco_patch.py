#!/usr/bin/env python3
"""Functional patch of a routed level from the netlists of two syntheses."""

import argparse
import collections
import gzip
import json
import re
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

import numpy

# Two syntheses of nearly the same RTL map the same logic differently (sizes,
# threshold flavours, pin order, gate boundaries), so registers and
# partition pins are compared by function over their fan-in cones, with the
# register outputs, input ports and partition outputs as the cut points.
# Random patterns can miss a change that only a rare input shows, so every
# endpoint that they call unchanged, and every existing net that they let
# serve a new value, is then proved by SAT in Yosys.
WORDS = 2048

# A value this rare looks constant on the random patterns, so it is never
# matched with an existing net and its gates are always copied.
RARE = 64


class PatchError(Exception):
    pass


# Netlists

TOKEN = re.compile(r"\\(\S+)\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(1) if match.group(1) is not None else match.group(0)


class Netlist:
    """A flat gate-level netlist: cells with their pins' nets, bit by bit"""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.widths = {}
        words = []
        for token in tokens(Path(path).read_text()):
            if token == ";":
                self.statement(words)
                words = []
            else:
                words.append(token)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def statement(self, words):
        if not words or words[0] in ("module", "endmodule"):
            return
        if words[0] == "assign":
            raise PatchError(f"{self.path}: an assign statement, which a mapped netlist should not have")
        if words[0] in ("input", "output", "inout", "wire"):
            names = words[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    self.widths[name] = width
                if words[0] != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = words[0]
            return
        master, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                index += 3
                depth = 0
                expression = []
                while depth or words[index] != ")":
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    expression.append(words[index])
                    index += 1
                pins[pin] = self.expression_bits(expression)
            index += 1
        self.cells[name] = (master, pins)

    def expression_bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            bits = []
            part = []
            for token in expression[1:-1]:
                if token == ",":
                    bits += self.expression_bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression_bits(part)
        if len(expression) == 4 and expression[1] == "[":
            return [f"{expression[0]}[{expression[2]}]"]
        if len(expression) == 1 and "'" in expression[0]:
            size, value = expression[0].split("'")
            number = int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
        if len(expression) == 1:
            return self.bits(expression[0])
        raise PatchError(f"{self.path}: cannot read the connection {' '.join(expression)}")


def read_liberty(paths):
    """cell -> pin directions, output functions and whether it holds state"""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            start = position = match.end()
            depth = 1
            while depth:
                closing = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            body = text[start:position]
            entry = {"pins": {}, "functions": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                entry["pins"][pin.group(1)] = direction.group(1) if direction else None
                if function:
                    entry["functions"][pin.group(1)] = function.group(1)
            cells[match.group(1)] = entry
    return cells


def read_lef_pins(paths):
    """block -> pin directions, from the partitions' LEF views"""
    blocks = {}
    for path in paths:
        block = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                block = blocks.setdefault(words[1], {})
            elif words[0] == "PIN" and block is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                block[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return blocks


def register_name(cell):
    """a register's name without the suffix that synthesis gives its kind"""
    return cell.split("$")[0]


def base_function(master):
    """a master's name without size and threshold flavour (AND2x2_ASAP7_75t_L: AND2)"""
    match = re.match(r"(.+?)x(p?\d+)(p\d+)?f?_", master)
    return match.group(1) if match else master


class Graph:
    """Drivers and loads of a netlist, with the kind of every cell"""

    def __init__(self, netlist, library, blocks):
        self.netlist = netlist
        self.library = library
        self.blocks = blocks
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in netlist.cells.items():
            for pin, net in self.pins(name):
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def pins(self, cell):
        master, pins = self.netlist.cells[cell]
        for pin, nets in pins.items():
            if len(nets) == 1:
                yield pin, nets[0]
            else:
                for i, net in enumerate(nets):
                    yield f"{pin}[{len(nets) - 1 - i}]", net

    def direction(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].get(pin)
        if master in self.library:
            return self.library[master]["pins"].get(pin)
        return None

    def kind(self, cell):
        master = self.netlist.cells[cell][0]
        if master in self.blocks:
            return "block"
        entry = self.library.get(master)
        if entry is None:
            return "physical"
        if entry["sequential"]:
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def inputs(self, cell):
        master = self.netlist.cells[cell][0]
        return sorted((pin, net) for pin, net in self.pins(cell) if self.direction(master, pin) == "input")

    def endpoints(self):
        """register data inputs, partition inputs and output ports, each with its net"""
        result = {}
        for cell in self.netlist.cells:
            kind = self.kind(cell)
            for pin, net in self.inputs(cell) if kind in ("register", "block") else []:
                if kind == "register" and pin in ("CLK", "SE", "SI"):
                    continue
                name = register_name(cell) if kind == "register" else cell
                result[(kind, name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                result[("port", port, "")] = port
        return result


# Signatures

class Simulator:
    """Values of nets on random patterns, from the cut points inward"""

    def __init__(self, graph):
        self.graph = graph
        self.values = {}
        self.codes = {}
        self.ones = numpy.full(WORDS, numpy.uint64(2**64 - 1))
        self.zeros = numpy.zeros(WORDS, dtype=numpy.uint64)

    def cut(self, net):
        """the name of the cut point that drives a net, or None behind logic"""
        if net.startswith("1'b"):
            return "const:" + net[-1]
        driver = self.graph.driver.get(net)
        if driver is None:
            return "undriven:" + net
        if driver[0] == "port":
            return "port:" + driver[1]
        cell, pin = driver
        kind = self.graph.kind(cell)
        if kind == "register":
            return f"register:{register_name(cell)}:{pin}"
        if kind == "block":
            return f"block:{cell}:{pin}"
        if kind == "tie":
            return "const:" + self.graph.library[self.graph.netlist.cells[cell][0]]["functions"][pin]
        return None

    def source(self, cut):
        if cut == "const:0":
            return self.zeros
        if cut == "const:1":
            return self.ones
        generator = numpy.random.default_rng(zlib.crc32(cut.encode()))
        return generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            cut = self.cut(current)
            if cut is not None:
                self.values[current] = self.source(cut)
                stack.pop()
                continue
            cell, pin = self.graph.driver[current]
            inputs = self.graph.inputs(cell)
            missing = [n for p, n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.graph.netlist.cells[cell][0]
            text = self.graph.library[master]["functions"][pin]
            code = self.codes.get(text)
            if code is None:
                code = self.codes[text] = compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), text, "eval")
            self.values[current] = eval(code, {}, {p: self.values[n] for p, n in inputs})
            stack.pop()
        return self.values[net]


def signature(values):
    return values.tobytes()


def rare(values):
    ones = int(numpy.unpackbits(values.view(numpy.uint8)).sum())
    return ones < RARE or ones > WORDS * 64 - RARE


# Proofs

def model(name, simulator, targets, inputs):
    """Verilog of the cones of some nets, the cut points as inputs"""
    graph = simulator.graph
    lines = []
    names = {}
    seen = set()

    def wire(net):
        cut = simulator.cut(net)
        if cut in ("const:0", "const:1"):
            return "1'b" + cut[-1]
        if cut is not None:
            return inputs.setdefault(cut, f"cut_{len(inputs)}")
        if net not in names:
            names[net] = f"{name}_{len(names)}"
        return names[net]

    stack = [net for output, net in targets]
    while stack:
        net = stack.pop()
        if net in seen or simulator.cut(net) is not None:
            continue
        seen.add(net)
        cell, pin = graph.driver[net]
        inputs_of = graph.inputs(cell)
        text = graph.library[graph.netlist.cells[cell][0]]["functions"][pin]
        expression = re.sub(r"[A-Za-z_]\w*", lambda m: wire(dict(inputs_of)[m.group(0)]), text)
        lines.append(f"  assign {wire(net)} = {expression.replace('!', '~').replace('*', '&').replace('+', '|')};")
        stack += [n for p, n in inputs_of]
    for output, net in targets:
        lines.append(f"  assign {output} = {wire(net)};")
    declarations = [f"  wire {n};" for n in names.values()]
    return name, declarations + lines


def prove(pairs):
    """names of the pairs (name, gold simulator, net, gate simulator, net) not proved equal"""
    if not pairs:
        return set()
    inputs = {}
    gold = model("gold", pairs[0][1], [(name, net) for name, simulator, net, other, other_net in pairs], inputs)
    gate = model("gate", pairs[0][3], [(name, other_net) for name, simulator, net, other, other_net in pairs], inputs)
    outputs = [name for name, *rest in pairs]
    text = []
    for module, body in (gold, gate):
        ports = [f"input {n}" for n in sorted(inputs.values())] + [f"output {n}" for n in outputs]
        text.append(f"module {module}(\n  " + ",\n  ".join(ports) + ");")
        text += body
        text.append("endmodule")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "cones.v"
        path.write_text("\n".join(text) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", str(Path(folder) / "proof.log"), "-p",
                                 f"read_verilog {path}; equiv_make gold gate equiv; hierarchy -top equiv; "
                                 "equiv_simple; tee -o " + str(Path(folder) / "status.txt") + " equiv_status"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise PatchError(f"the proof did not run: {result.stderr.strip()[-400:]}")
        status = (Path(folder) / "status.txt").read_text()
    if "equiv cells" not in status:
        raise PatchError("the proof gave no status")
    return set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", status))


# The patch

class Patch:
    """Edits that give the routed netlist the new synthesis's function"""

    def __init__(self, before, after, layout):
        self.before = before
        self.after = after
        self.layout = layout
        self.before_values = Simulator(before)
        self.after_values = Simulator(after)
        self.layout_values = Simulator(layout)
        self.lines = []
        self.built = {}
        self.new_cells = {}
        self.new_nets = []
        self.groups = {}
        self.reused = 0
        self.reconnected = []

    # which endpoints change

    def changed(self):
        before = self.before.endpoints()
        self.after_ends = self.after.endpoints()
        result = []
        for key, net in self.after_ends.items():
            if key[0] == "register" and key[2] != "D":
                continue
            if key not in before:
                result.append(key)
            elif not numpy.array_equal(self.after_values.value(net), self.before_values.value(before[key])):
                result.append(key)
        missing = [key for key in before if key not in self.after_ends]
        if missing:
            raise PatchError(f"endpoints of the first synthesis are gone from the new one: {missing[:5]}")

        # the endpoints that look unchanged, proved so
        kept = [key for key in self.after_ends if key in before and key not in result
                and not (key[0] == "register" and key[2] != "D")]
        pairs = [(f"end_{i}", self.after_values, self.after_ends[key], self.before_values, before[key])
                 for i, key in enumerate(kept)]
        failed = prove(pairs)
        self.unproved = [kept[int(name.split("_")[1])] for name in failed]
        self.proved = len(kept) - len(failed)
        return result + self.unproved

    # existing nets by value

    def index_layout(self, changing):
        """existing nets of the layout by signature, those whose value the patch changes left out"""
        self.by_value = collections.defaultdict(list)
        for net, driver in self.layout.driver.items():
            if net in changing or driver[0] == "port":
                continue
            cell = driver[0]
            if self.layout.kind(cell) not in ("logic", "register", "block", "tie"):
                continue
            if cell.startswith("clk") or "clock" in cell:
                continue
            self.by_value[signature(self.layout_values.value(net))].append(net)

    def layout_cut(self, cut):
        """the layout net of a cut point of the new synthesis, or None for a new register"""
        kind, _, rest = cut.partition(":")
        if kind == "port":
            net = rest
            loads = self.layout.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] != "port":
                master = self.layout.netlist.cells[loads[0][0]][0]
                if base_function(master) == "BUF":
                    return dict(self.layout.pins(loads[0][0]))["Y"]
            return net
        if kind == "block":
            cell, pin = rest.split(":")
            return dict(self.layout.pins(cell))[pin]
        if kind == "register":
            name, pin = rest.rsplit(":", 1)
            cell = self.layout_registers.get(name)
            if cell is None:
                return None
            return dict(self.layout.pins(cell))[pin]
        return None

    def value_of(self, net):
        """the name that carries the new synthesis's net in the layout: an
        existing net, a group of equal existing nets, or a new net"""
        if net in self.built:
            return self.built[net]
        cut = self.after_values.cut(net)
        if cut is not None and not cut.startswith("const"):
            found = self.layout_cut(cut)
            if found is None:
                cell, pin = self.after.driver[net]
                found = self.build_register(cell, pin, net)
            self.built[net] = found
            return found
        values = self.after_values.value(net)
        if not rare(values):
            candidates = [c for c in self.by_value.get(signature(values), []) if (net, c) not in self.banned]
            if candidates:
                self.reused += 1
                self.reuses.append((net, candidates))
                self.built[net] = self.group(candidates)
                return self.built[net]
        if cut is not None:
            raise PatchError(f"the constant {net} of the new synthesis has no net in the layout")
        return self.build_gate(net)

    def group(self, nets):
        if len(nets) == 1:
            return nets[0]
        key = tuple(sorted(nets))
        if key not in self.groups:
            name = f"equal_{len(self.groups)}"
            self.groups[key] = name
            self.lines.append(f"equal {name} {' '.join(key)}")
        return self.groups[key]

    def new_net(self, net):
        name = "eco_net_" + re.sub(r"\W", "_", net.strip("_"))
        self.new_nets.append(name)
        self.lines.append(f"net {name}")
        return name

    def build_register(self, cell, pin, net):
        master = self.after.netlist.cells[cell][0]
        # the database keeps the brackets of such names escaped, as the
        # layout's own registers have them
        instance = cell.replace("[", "\\[").replace("]", "\\]")
        self.new_cells[instance] = master
        name = self.new_net(net)
        self.built[net] = name
        self.lines.append(f"register {instance} {master}")
        self.lines.append(f"connect {instance} {pin} {name}")
        for input_pin, input_net in self.after.inputs(cell):
            if input_pin == "CLK":
                continue
            self.lines.append(f"connect {instance} {input_pin} {self.value_of(input_net)}")
        return name

    def build_gate(self, net):
        cell, pin = self.after.driver[net]
        master = self.after.netlist.cells[cell][0]
        name = "eco_" + re.sub(r"\W", "_", cell.strip("_"))
        self.new_cells[name] = master
        output = self.new_net(net)
        self.built[net] = output
        self.lines.append(f"cell {name} {master}")
        self.lines.append(f"connect {name} {pin} {output}")
        for input_pin, input_net in self.after.inputs(cell):
            self.lines.append(f"connect {name} {input_pin} {self.value_of(input_net)}")
        return output

    # buffer trees

    def tree_root(self, net):
        """the net above the buffers that drive a net, with the buffers' nets on the way"""
        path = [net]
        while True:
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "port" or self.layout.kind(driver[0]) != "logic":
                return net, path
            if base_function(self.layout.netlist.cells[driver[0]][0]) != "BUF":
                return net, path
            net = dict(self.layout.pins(driver[0]))["A"]
            path.append(net)

    def run(self):
        """the patch, repeated without the existing nets that the proof refused"""
        changed = self.changed()
        self.banned = set()
        for attempt in range(5):
            result = self.build(changed)
            pairs = []
            for net, candidates in self.reuses:
                for candidate in candidates:
                    pairs.append((f"reuse_{len(pairs)}", self.after_values, net, self.layout_values, candidate))
            failed = prove(pairs)
            if not failed:
                self.reuses_proved = len(pairs)
                return result
            for name in failed:
                pair = pairs[int(name.split("_")[1])]
                self.banned.add((pair[2], pair[4]))
        raise PatchError(f"existing nets still refused by the proof after {attempt + 1} attempts")

    def build(self, changed):
        self.lines = []
        self.built = {}
        self.new_cells = {}
        self.new_nets = []
        self.groups = {}
        self.reused = 0
        self.reuses = []
        self.reconnected = []
        self.layout_registers = {}
        for cell in self.layout.netlist.cells:
            if self.layout.kind(cell) == "register":
                self.layout_registers[register_name(cell)] = cell
        layout_ends = self.layout.endpoints()

        # Changed endpoints behind one buffer tree that all take the same
        # new value get it at the tree's root, so the tree's buffers keep
        # serving them. Loads of the tree that keep the old value move to
        # the root.
        trees = collections.defaultdict(list)
        direct = []
        for key in changed:
            if key not in layout_ends:
                continue
            root, path = self.tree_root(layout_ends[key])
            trees[root].append((key, path))
        spines = {}
        for root, members in trees.items():
            values = {signature(self.after_values.value(self.after_ends[key])) for key, path in members}
            if len(values) == 1 and any(len(path) > 1 for key, path in members):
                spines[root] = members
            else:
                direct += [key for key, path in members]
        changing = set()
        for root, members in spines.items():
            for key, path in members:
                changing.update(path[:-1])
        self.index_layout(changing)

        # new registers first, so that their names are those of synthesis
        for key in changed:
            if key not in layout_ends and key[0] == "register":
                cell = next(c for c in self.after.netlist.cells if register_name(c) == key[1])
                self.value_of(dict(self.after.pins(cell))["QN"])

        for root, members in sorted(spines.items()):
            value = self.value_of(self.after_ends[members[0][0]])
            spine = set()
            for key, path in members:
                spine.update(path)
            ends = {(key[1], key[2]) if key[0] != "register" else (self.layout_registers[key[1]], key[2])
                    for key, path in members}
            for net in sorted(spine):
                for cell, pin in self.layout.loads[net]:
                    if cell == "port":
                        raise PatchError(f"the output port {pin} hangs on the tree of {root}")
                    toward = cell != "port" and self.layout.kind(cell) == "logic" \
                        and base_function(self.layout.netlist.cells[cell][0]) == "BUF" \
                        and dict(self.layout.pins(cell))["Y"] in spine
                    if net == root and (toward or (cell, pin) in ends):
                        self.reconnect(cell, pin, value, net)
                    elif net != root and not toward and (cell, pin) not in ends:
                        self.reconnect(cell, pin, root, net)

        for key in direct:
            net = layout_ends[key]
            value = self.value_of(self.after_ends[key])
            cell = self.layout_registers[key[1]] if key[0] == "register" else key[1]
            if key[0] == "port":
                raise PatchError(f"the output port {key[1]} changes, which the patch does not handle")
            if value != net:
                self.reconnect(cell, key[2], value, net)

        return changed, spines, direct

    def reconnect(self, cell, pin, value, old):
        self.reconnected.append((cell, pin, old))
        self.lines.append(f"reconnect {cell} {pin} {value}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the synthesis that the layout was built from")
    parser.add_argument("--after", required=True, help="netlist of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the partitions")
    parser.add_argument("--edits", required=True, help="edit list for the layout")
    parser.add_argument("--summary", required=True, help="figures of the patch, JSON")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    blocks = read_lef_pins(args.lef)
    graphs = [Graph(Netlist(path), library, blocks) for path in (args.before, args.after, args.layout)]
    patch = Patch(*graphs)
    changed, spines, direct = patch.run()

    kinds = collections.Counter()
    for key in changed:
        group = re.sub(r"\[\d+\]", "", f"{key[1]}/{key[2]}" if key[0] == "block" else key[1])
        kinds[group] += 1
    summary = {
        "changed_endpoints": len(changed),
        "changed_by_name": dict(sorted(kinds.items())),
        "new_registers": sum(1 for master in patch.new_cells.values() if library[master]["sequential"]),
        "new_cells": len(patch.new_cells),
        "new_nets": len(patch.new_nets),
        "endpoints_proved_unchanged": patch.proved,
        "endpoints_changed_found_by_proof": len(patch.unproved),
        "reused_values": patch.reused,
        "reused_nets_proved": patch.reuses_proved,
        "trees_rerooted": len(spines),
        "endpoints_reconnected_directly": len(direct),
        "pins_reconnected": len(patch.reconnected),
        "nets_losing_loads": len({old for cell, pin, old in patch.reconnected}),
    }
    Path(args.edits).parent.mkdir(parents=True, exist_ok=True)
    Path(args.edits).write_text("\n".join(patch.lines) + "\n")
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(json.dumps(summary, indent=2))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ECO PATCH FAIL: {error}", file=sys.stderr)
        sys.exit(1)
