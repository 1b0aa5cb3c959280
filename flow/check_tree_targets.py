#!/usr/bin/env python3
"""Release 1.3 targets of each level that the sign-off does not judge: hold
buffers and branch spread by the hold class script, standard-cell area without
the spare cells, setup at SS against release 1.1, and the top's workload power
against release 1.2."""
import argparse
import csv
import json
import pathlib
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, row in enumerate(csv.reader(file, delimiter="\t"), 1):
            if not row or row[0].startswith("#"):
                continue
            if len(row) != 3:
                raise ValueError(f"{path}:{number}: expected level, figure and value")
            level, name, value = row
            figures[(level, name)] = float(value)
    return figures


def read_cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def spare_area(path, sizes):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        raise ValueError(f"{path}: not a spare cell map")
    total = 0.0
    for line in lines[1:]:
        cell = line.split("\t")[1]
        if cell not in sizes:
            raise ValueError(f"{path}: no size for {cell}")
        total += sizes[cell]
    return total


def read_signoff(path):
    figures = json.loads(pathlib.Path(path).read_text()).get("figures", {})
    for name in ("cell_area_um2", "setup_slack_func_SS_ns", "power_mw"):
        if name not in figures:
            raise ValueError(f"{path}: no {name} figure")
    return figures["cell_area_um2"], 1000.0 * figures["setup_slack_func_SS_ns"], figures["power_mw"]


def parse_limits(text):
    limits = {}
    for item in text.split(","):
        match = re.fullmatch(r"(\w+)=(-?[\d.]+)", item)
        if not match:
            raise ValueError(f"limit '{item}' is not LEVEL=VALUE")
        limits[match.group(1)] = float(match.group(2))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", required=True, help="figures of the hold class script")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="folder of each level's report.json")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-hold", required=True)
    parser.add_argument("--max-area", required=True)
    parser.add_argument("--min-setup", required=True)
    parser.add_argument("--max-spread-ps", required=True, type=float)
    parser.add_argument("--power-level", required=True, help="the level whose power_mw is the design's")
    parser.add_argument("--max-power-mw", required=True, type=float)
    args = parser.parse_args()

    try:
        max_hold = parse_limits(args.max_hold)
        max_area = parse_limits(args.max_area)
        min_setup = parse_limits(args.min_setup)
        figures = read_figures(args.hold)
        sizes = read_cell_sizes(args.lef)
        rows = []
        design_power = None
        for level in max_hold:
            area, setup, power = read_signoff(args.signoff / level / "report.json")
            if level == args.power_level:
                design_power = power
            spares = spare_area(args.build / level / "spares" / "spare_cells.txt", sizes)
            for name in ("hold_buffers", "branch_spread_SS_ps"):
                if (level, name) not in figures:
                    raise ValueError(f"{args.hold}: no {name} of {level}")
            rows.append((level, figures[(level, "hold_buffers")], area - spares, setup,
                         figures[(level, "branch_spread_SS_ps")]))
        if design_power is None:
            raise ValueError(f"no report of {args.power_level}")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"FAIL targets: {error}")

    failed = 0
    for level, hold, area, setup, spread in rows:
        checks = [
            (hold <= max_hold[level], f"{level} hold buffers {hold:.0f} (at most {max_hold[level]:.0f})"),
            (area <= max_area[level], f"{level} cell area without spares {area:.1f} um2 (at most {max_area[level]:g})"),
            (setup >= min_setup[level], f"{level} setup at SS {setup:+.1f} ps (at least {min_setup[level]:+g})"),
            (spread <= args.max_spread_ps,
             f"{level} spread of branch arrivals at SS {spread:.1f} ps (at most {args.max_spread_ps:g})"),
        ]
        for passed, text in checks:
            failed += not passed
            print(("pass " if passed else "FAIL ") + text)
    passed = design_power <= args.max_power_mw
    failed += not passed
    print(("pass " if passed else "FAIL ") +
          f"{args.power_level} workload power {design_power:.1f} mW (at most {args.max_power_mw:g})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
