#!/usr/bin/env python3
"""Hold buffers by the class of path they sit on, merged over the corners."""

import argparse
import re
import statistics
import sys

CLASSES = {
    "a": "into a macro input",
    "b": "scan shift, Q to SI",
    "c": "within one branch",
    "d": "between a gated and a free branch",
    "e": "between two gated branches",
    "f": "from an input port",
    "g": "to an output port",
    "h": "between two trees (a partition and the top, or clk and aclk)",
}
REGISTER_CLASSES = ("b", "c", "d", "e", "h")
MODES = ("func", "shift")
BUFFER_FIELDS = ("name", "master", "class", "driver", "driver_kind", "load_kinds", "start", "launch_kind",
                 "launch_branch", "end", "capture_kind", "capture_branch", "slack", "launch", "capture",
                 "pessimism", "skew")
BUFFER_NUMBERS = ("slack", "launch", "capture", "pessimism", "skew")
BRANCH_FIELDS = ("branch", "clock", "kind", "registers", "mean", "min", "max", "earliest", "latest",
                 "centroid_x", "centroid_y", "scatter", "gate_distance")
BRANCH_NUMBERS = ("mean", "min", "max", "centroid_x", "centroid_y", "scatter")
# buffers and the kit's delay cells (HB*xp67), which the hold repair also inserts
HOLD_INSTANCE = re.compile(r"^\s*((?:BUF|HB)\w+)\s+(hold\d+)\s*\(", re.MULTILINE)


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"FAIL: {text}")


def netlist_buffers(path, faults):
    """hold<N> buffers of a level's netlist, by name"""
    try:
        with open(path) as netlist:
            return {name: master for master, name in HOLD_INSTANCE.findall(netlist.read())}
    except OSError as error:
        faults.add(f"netlist {path}: {error.strerror}")
        return None


def read_rows(path, level, corner, mode, faults):
    """title count, buffer rows and branch rows of one session's file"""
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError:
        faults.add(f"{level} {corner} {mode}: no timer output {path} (missing corner or mode)")
        return None
    count = None
    buffers = []
    branches = []
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split("\t")
        try:
            if words[0] == "level" and len(words) == 6 and number == 1:
                if words[1:4] != [level, corner, mode]:
                    faults.add(f"{where}: written for {' '.join(words[1:4])}, read as {level} {corner} {mode}")
                count = int(words[4])
            elif words[0] == "buffer" and len(words) == len(BUFFER_FIELDS) + 1:
                row = dict(zip(BUFFER_FIELDS, words[1:]))
                for field in BUFFER_NUMBERS:
                    row[field] = float(row[field])
                buffers.append(row)
            elif words[0] == "buffer" and len(words) == 7 and words[3] == "unclassified":
                buffers.append(dict(zip(BUFFER_FIELDS, words[1:])))
            elif words[0] == "branch" and len(words) == len(BRANCH_FIELDS) + 1 and mode == "func":
                row = dict(zip(BRANCH_FIELDS, words[1:]))
                for field in BRANCH_NUMBERS:
                    row[field] = float(row[field])
                row["registers"] = int(row["registers"])
                branches.append(row)
            else:
                raise ValueError
        except ValueError:
            faults.add(f"{where}: unparsed line: {line[:100]}")
    if count is None:
        faults.add(f"{path}: no title line")
    return count, buffers, branches


def read_level(args, level, faults):
    """the buffers and branches of one level at each corner, checked"""
    netlist = netlist_buffers(f"{args.views}/signoff/{level}/layout/final.v", faults)
    corners = {}
    for corner in args.corners:
        buffers = {}
        branches = []
        for mode in MODES:
            rows = read_rows(f"{args.dir}/{level}/{corner}_{mode}.txt", level, corner, mode, faults)
            if rows is None:
                continue
            count, mode_buffers, mode_branches = rows
            if netlist is not None and count is not None and count != len(netlist):
                faults.add(f"{level} {corner} {mode}: the timer found {count} hold buffers, "
                           f"the netlist has {len(netlist)}")
            for row in mode_buffers:
                if row["name"] in buffers:
                    faults.add(f"{level} {corner}: {row['name']} is listed twice")
                row["mode"] = mode
                buffers[row["name"]] = row
            branches.extend(mode_branches)
        for name, row in sorted(buffers.items()):
            if row["class"] not in CLASSES:
                faults.add(f"{level} {corner}: {name} ({row['driver']} to {row['load_kinds']}) is unclassified")
        if netlist is not None:
            missing = sorted(set(netlist) - set(buffers))
            extra = sorted(set(buffers) - set(netlist))
            if missing or extra:
                faults.add(f"{level} {corner}: the timer's rows hold {len(buffers)} hold buffers, the netlist has "
                           f"{len(netlist)} ({len(missing)} without a row, such as {' '.join(missing[:3])}; "
                           f"{len(extra)} not in the netlist)")
        if not branches:
            faults.add(f"{level} {corner}: no branch rows")
        corners[corner] = (buffers, {row["branch"]: row for row in branches})
    return netlist, corners


def ps(value):
    """a figure in ps to a tenth, without a negative zero"""
    return f"{round(value, 1) + 0.0:.1f}"


def flops(row):
    return "pin" if row["kind"] == "partition" else row["registers"]


def branch_label(branch_id, branches):
    row = branches.get(branch_id)
    if row is None:
        return branch_id
    head = branch_id.split(":", 1)[1]
    return f"{row['clock']} {head}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def class_table(corners, corner_names):
    rows = []
    for key, paths in CLASSES.items():
        row = [key, paths]
        for corner in corner_names:
            skews = [buffer["skew"] for buffer in corners[corner][0].values() if buffer["class"] == key]
            if skews:
                row += [len(skews), ps(statistics.mean(skews)), ps(max(skews))]
            else:
                row += [0, "", ""]
        rows.append(row)
    row = ["", "all"]
    for corner in corner_names:
        row += [len(corners[corner][0]), "", ""]
    rows.append(row)
    header = ["Class", "Paths"]
    for corner in corner_names:
        header += [f"{corner} buffers", f"{corner} mean skew ps", f"{corner} worst skew ps"]
    return table(header, rows)


def spread_table(corners, corner_names):
    rows = []
    clocks = sorted({row["clock"] for row in corners[corner_names[0]][1].values()})
    for clock in clocks:
        for corner in corner_names:
            branches = [row for row in corners[corner][1].values() if row["clock"] == clock]
            latest = max(branches, key=lambda row: row["mean"])
            earliest = min(branches, key=lambda row: row["mean"])
            own = [row for row in branches if row["kind"] != "partition"]
            late = max(own, key=lambda row: row["max"])
            early = min(own, key=lambda row: row["min"])
            rows.append([clock, corner, len(branches),
                         f"{branch_label(latest['branch'], corners[corner][1])} {latest['mean']:.1f}",
                         f"{branch_label(earliest['branch'], corners[corner][1])} {earliest['mean']:.1f}",
                         f"{latest['mean'] - earliest['mean']:.1f}",
                         f"{late['max'] - early['min']:.1f}",
                         f"{late['latest']} {late['max']:.1f}, {early['earliest']} {early['min']:.1f}"])
    return table(["Clock", "Corner", "Branches", "Latest branch, mean ps", "Earliest branch, mean ps",
                  "Spread ps", "Registers ps", "Latest and earliest register"], rows)


def pair_table(corners, corner_names, count):
    """branch pairs joined by hold buffers, by how much later the capture branch is clocked"""
    slow, fast = corner_names[-1], corner_names[0]
    buffers, branches = corners[slow]
    pairs = {}
    for buffer in buffers.values():
        launch, capture = buffer.get("launch_branch"), buffer.get("capture_branch")
        if buffer["class"] not in REGISTER_CLASSES:
            continue
        if launch in branches and capture in branches and launch != capture:
            pairs.setdefault((launch, capture), []).append(buffer["skew"])
    ranked = sorted(pairs.items(), key=lambda item: branches[item[0][0]]["mean"] - branches[item[0][1]]["mean"])
    rows = []
    for (launch, capture), skews in ranked[:count]:
        fast_branches = corners[fast][1]
        fast_gap = ""
        if launch in fast_branches and capture in fast_branches:
            fast_gap = ps(fast_branches[capture]["mean"] - fast_branches[launch]["mean"])
        rows.append([branch_label(launch, branches), flops(branches[launch]), branches[launch]["gate_distance"],
                     branch_label(capture, branches), flops(branches[capture]),
                     branches[capture]["gate_distance"], len(skews),
                     ps(branches[capture]["mean"] - branches[launch]["mean"]), fast_gap,
                     ps(statistics.mean(skews))])
    if not rows:
        rows.append(["none"] + [""] * 9)
    return table(["Launch branch", "Flops", "Gate to flops um", "Capture branch", "Flops", "Gate to flops um",
                  "Hold buffers", f"Capture later {slow} ps", f"Capture later {fast} ps", f"{slow} mean skew ps"], rows)


def branch_table(corners, corner_names):
    slow, fast = corner_names[-1], corner_names[0]
    branches = corners[slow][1]
    rows = []
    for branch_id, row in sorted(branches.items(), key=lambda item: (item[1]["clock"], item[1]["mean"])):
        fast_row = corners[fast][1].get(branch_id)
        rows.append([branch_label(branch_id, branches), row["kind"], flops(row), f"{row['mean']:.1f}",
                     f"{row['min']:.1f}", f"{row['max']:.1f}", f"{fast_row['mean']:.1f}" if fast_row else "",
                     row["gate_distance"], f"{row['scatter']:.1f}"])
    return table(["Branch", "Kind", "Flops", f"{slow} mean ps", f"{slow} min ps", f"{slow} max ps",
                  f"{fast} mean ps", "Gate to flops um", "Flops to centroid um"], rows)


def summary(args, levels):
    lines = ["Hold buffers by class", "=====================", "",
             f"Views: {args.views}, each level's layout/final.odb and parasitics/CORNER.spef.",
             "Skew is the capture clock arrival (late) less the launch clock arrival (early) less the",
             "pessimism removed on their common clock path, on the worst hold path through each buffer.",
             "Branch arrivals are mean late arrivals at the registers in func; a partition's is its pin",
             "plus its insertion delay. The spread of single registers counts the level's own registers.",
             "Branch pairs are those that the hold buffers of classes b to e and h join, ranked by how much",
             "later the capture branch is clocked at SS. Distances are Manhattan, from the gate to the",
             "centroid of its flops, and from the flops to that centroid on average.", ""]
    for level, (netlist, corners) in levels.items():
        names = [corner for corner in args.corners if corner in corners]
        title = f"{level}, {len(netlist)} hold buffers"
        lines += [title, "-" * len(title), ""]
        changed = sum(1 for name, row in corners[names[0]][0].items()
                      if any(corners[corner][0].get(name, {}).get("class") != row["class"] for corner in names))
        lines += [f"{changed} buffers change class between the corners.", ""]
        lines += class_table(corners, names) + [""]
        lines += spread_table(corners, names) + [""]
        lines += pair_table(corners, names, args.pairs) + [""]
        lines += branch_table(corners, names) + [""]
    return "\n".join(lines)


def figures(levels, corner="SS"):
    """each level's hold buffers and the widest spread of branch means within one clock"""
    lines = ["# level\tfigure\tvalue"]
    for level, (netlist, corners) in levels.items():
        branches = corners[corner][1].values()
        spread = 0.0
        for clock in {row["clock"] for row in branches}:
            means = [row["mean"] for row in branches if row["clock"] == clock]
            spread = max(spread, max(means) - min(means))
        lines.append(f"{level}\thold_buffers\t{len(netlist)}")
        lines.append(f"{level}\tbranch_spread_{corner}_ps\t{spread:.1f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="build folder whose signoff/LEVEL holds the views")
    parser.add_argument("--dir", required=True, help="folder of the timer's LEVEL/CORNER_MODE.txt")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["FF", "SS"])
    parser.add_argument("--pairs", type=int, default=5)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--figures", help="tab-separated figures of each level, for the release targets")
    args = parser.parse_args()

    faults = Faults()
    levels = {level: read_level(args, level, faults) for level in args.levels}
    if faults.lines:
        print(f"HOLD CLASSES FAIL: {len(faults.lines)} faults")
        return 1
    text = summary(args, levels)
    with open(args.summary, "w") as output:
        output.write(text + "\n")
    if args.figures:
        with open(args.figures, "w") as output:
            output.write(figures(levels))
    print(text)
    print("HOLD CLASSES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
