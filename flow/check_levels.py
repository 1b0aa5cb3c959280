#!/usr/bin/env python3
"""Targets that hold across the levels: the SLVT share and the IR-drop split."""

import argparse
import json
import re
import sys

VT_SUFFIXES = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER"}
MACRO_CLASSES = {"BLOCK"}


def level_paths(pairs, option):
    paths = {}
    for pair in pairs:
        level, separator, path = pair.partition("=")
        if not separator or not level or not path:
            sys.exit(f"{option} wants LEVEL=PATH, not {pair}")
        paths[level] = path
    return paths


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# SLVT share

def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "CLASS" and macro is not None:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes


def read_components(path):
    """Masters of a DEF's components, and whether its signal nets carry wires."""
    declared = None
    masters = []
    statement = ""
    section = None
    routed = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" and not routed and "ROUTED" in words:
                routed = True
            if section != "COMPONENTS":
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parts = statement.split()
                if len(parts) < 3 or parts[0] != "-":
                    raise ValueError(f"unreadable component: {statement.strip()[:80]}")
                masters.append(parts[2])
                statement = ""
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if len(masters) != declared:
        raise ValueError(f"{len(masters)} components read, {declared} declared")
    return masters, routed


def vt_of(master):
    for name, suffix in VT_SUFFIXES:
        if master.endswith(suffix):
            return name
    return None


def count_level(masters, classes, partitions):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "physical": 0, "macros": 0}
    placements = {}
    unknown = {}
    for master in masters:
        if master in partitions:
            placements[master] = placements.get(master, 0) + 1
            continue
        cell_class = classes.get(master)
        vt = vt_of(master)
        if cell_class in MACRO_CLASSES:
            counts["macros"] += 1
        elif cell_class in PHYSICAL_CLASSES:
            counts["physical"] += 1
        elif cell_class in COUNTED_CLASSES and vt is not None:
            counts[vt] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    return counts, placements, unknown


def check_slvt(arguments):
    defs = level_paths(arguments.definition, "--def")
    failures = []
    try:
        classes = read_lef_classes(arguments.lef)
    except OSError as error:
        print(f"FAIL kit cell list not read ({error})")
        print("SLVT SHARE FAIL: no figures, the kit's cell list is missing")
        return 1
    print(f"Cells are sorted by their class in the kit's LEF files ({len(classes)} cells in {len(arguments.lef)} files).")
    print(f"Counted: class {', '.join(sorted(COUNTED_CLASSES))}, that is logic, flops, buffers and ties.")
    print(f"Not counted: the physical-only class {', '.join(sorted(PHYSICAL_CLASSES))} (TAPCELL, FILLER, DECAP), "
          f"macros of class BLOCK, and partitions placed in the top.")
    print("A cell outside the kit's list, or counted but without a Vt suffix, fails the check.")
    print()

    levels = {}
    for level, path in defs.items():
        try:
            masters, routed = read_components(path)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: layout {path} not read ({error})")
            continue
        stage = "routed" if routed else "placed, not routed"
        counts, placements, unknown = count_level(masters, classes, set(defs) - {level})
        for master, number in sorted(unknown.items()):
            failures.append(f"{level}: cell {master} not recognised ({number} placed)")
        levels[level] = {"path": path, "stage": stage, "counts": counts, "placements": placements,
                         "unknown": sum(unknown.values())}

    # per level
    print(f"{'Level':<12} {'Cells':>7} {'SLVT':>6} {'LVT':>7} {'RVT':>5} {'Share':>7} "
          f"{'Physical':>9} {'Macros':>6} {'Unknown':>7}  Layout")
    shares = {}
    for level, data in levels.items():
        counts = data["counts"]
        cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
        shares[level] = percent(counts["SLVT"], cells)
        print(f"{level:<12} {cells:>7,} {counts['SLVT']:>6,} {counts['LVT']:>7,} {counts['RVT']:>5,} "
              f"{shares[level]:>6.1f}% {counts['physical']:>9,} {counts['macros']:>6} {data['unknown']:>7}  "
              f"{data['path']} ({data['stage']})")
        if cells == 0:
            failures.append(f"{level}: no standard cell counted")
        elif shares[level] > arguments.limit:
            failures.append(f"{level}: SLVT share {shares[level]:.1f}% over {arguments.limit:g}%")

    # whole design, partitions as often as the top places them
    design_share = None
    if arguments.top not in defs:
        failures.append(f"{arguments.top}: no layout given, so the whole design is not counted")
    elif all(level in levels for level in defs):
        design_slvt = 0
        design_cells = 0
        terms = []
        for level in defs:
            placed = 1 if level == arguments.top else levels[arguments.top]["placements"].get(level, 0)
            if placed == 0:
                failures.append(f"{level}: not placed in {arguments.top}")
            counts = levels[level]["counts"]
            design_slvt += placed * counts["SLVT"]
            design_cells += placed * (counts["SLVT"] + counts["LVT"] + counts["RVT"])
            terms.append(f"{level} x {placed}")
        design_share = percent(design_slvt, design_cells)
        print(f"{'design':<12} {design_cells:>7,} {design_slvt:>6,} {'':>7} {'':>5} {design_share:>6.1f}%"
              f"  counted as {', '.join(terms)}")
        if design_share > arguments.limit:
            failures.append(f"design: SLVT share {design_share:.1f}% over {arguments.limit:g}%")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    figures = ", ".join(f"{level} {shares[level]:.1f}%" if level in shares else f"{level} missing"
                        for level in defs)
    figures += f", design {design_share:.1f}%" if design_share is not None else ", design not counted"
    verdict = "FAIL" if failures else "PASS"
    print(f"SLVT SHARE {verdict}: {figures} (at most {arguments.limit:g}%)")
    return 1 if failures else 0


# IR split

def rail_drops(report):
    """The level's worst drop and the drop of each rail, in percent of the supply."""
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise ValueError("figure ir_drop_pct missing")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("ir check missing")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        figure = re.match(r"\s*(-?[\d.]+) %", item.get("text", ""))
        if figure is None:
            raise ValueError(f"item {name} unreadable: {item.get('text', '')[:60]}")
        rails[name.split("/", 1)[1]] = float(figure.group(1))
    return float(worst), rails


def read_report(level, path):
    with open(path) as text:
        report = json.load(text)
    if report.get("top") != level:
        raise ValueError(f"report of {report.get('top')}, not of {level}")
    if report.get("verdict") == "PARTIAL" or "ir" in report.get("not_run", []):
        raise ValueError(f"not a whole run (verdict {report.get('verdict')})")
    return rail_drops(report)


def check_ir(arguments):
    reports = level_paths(arguments.report, "--report")
    failures = []
    drops = {}
    if arguments.top not in reports:
        reports[arguments.top] = None

    print(f"{'Level':<12} {'Share':>6} {'Drop':>8}  Rails")
    for level, path in reports.items():
        limit = arguments.top_share if level == arguments.top else arguments.partition_share
        if path is None:
            failures.append(f"{level}: no report given, figure ir_drop_pct missing")
            print(f"{level:<12} {limit:>5.1f}% {'missing':>8}")
            continue
        try:
            worst, rails = read_report(level, path)
        except FileNotFoundError:
            failures.append(f"{level}: figure ir_drop_pct missing, no report at {path}")
            print(f"{level:<12} {limit:>5.1f}% {'missing':>8}  {path}")
            continue
        except (OSError, ValueError, AttributeError, TypeError) as error:
            failures.append(f"{level}: {error} ({path})")
            print(f"{level:<12} {limit:>5.1f}% {'missing':>8}  {path}")
            continue
        drops[level] = (worst, rails)
        rail_text = ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(rails.items()))
        print(f"{level:<12} {limit:>5.1f}% {worst:>7.2f}%  {rail_text or 'no rail items, worst taken'}  {path}")
        if worst > limit:
            failures.append(f"{level}: drop {worst:.2f}% over its share of {limit:.1f}%")

    # partition and top add on each rail
    partitions = [level for level in reports if level != arguments.top]
    rail_names = sorted({rail for _, rails in drops.values() for rail in rails})
    sums = {}
    if arguments.top in drops and all(level in drops for level in partitions):
        for rail in rail_names or ["worst"]:
            on_rail = {level: drops[level][1].get(rail, drops[level][0]) for level in drops}
            partition = max(partitions, key=on_rail.get) if partitions else None
            partition_drop = on_rail[partition] if partition else 0.0
            sums[rail] = partition_drop + on_rail[arguments.top]
            print(f"rail {rail}: {partition} {partition_drop:.2f}% + {arguments.top} "
                  f"{on_rail[arguments.top]:.2f}% = {sums[rail]:.2f}% (at most {arguments.rail_limit:.1f}%)")
            if sums[rail] > arguments.rail_limit:
                failures.append(f"rail {rail}: partition and top add to {sums[rail]:.2f}%, "
                                f"over {arguments.rail_limit:.1f}%")
    else:
        failures.append("partition plus top not summed, a level's figure is missing")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    figures = ", ".join(f"{level} {drops[level][0]:.2f}%" if level in drops else f"{level} missing"
                        for level in reports)
    if sums:
        figures += ", sum " + ", ".join(f"{rail} {value:.2f}%" for rail, value in sums.items())
    else:
        figures += ", sum missing"
    verdict = "FAIL" if failures else "PASS"
    print(f"IR SPLIT {verdict}: {figures} (partition {arguments.partition_share:.1f}%, "
          f"top {arguments.top_share:.1f}%, rail {arguments.rail_limit:.1f}%)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="share of SLVT cells per level and over the design")
    slvt.add_argument("--def", dest="definition", action="append", required=True, metavar="LEVEL=DEF")
    slvt.add_argument("--top", required=True)
    slvt.add_argument("--lef", nargs="+", required=True)
    slvt.add_argument("--limit", type=float, default=28.0)

    ir = commands.add_parser("ir", help="static IR drop of each level against its share")
    ir.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT")
    ir.add_argument("--top", required=True)
    ir.add_argument("--partition-share", type=float, default=1.0)
    ir.add_argument("--top-share", type=float, default=2.0)
    ir.add_argument("--rail-limit", type=float, default=3.0)

    arguments = parser.parse_args()
    if arguments.command == "slvt":
        return check_slvt(arguments)
    return check_ir(arguments)


if __name__ == "__main__":
    sys.exit(main())
