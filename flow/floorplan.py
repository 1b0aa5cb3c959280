#!/usr/bin/env python3
"""Outline, macro sites and pin sides of one level, written as Tcl for the floorplan stage."""

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08
TAP_PITCH = 25.0
TAP_AREA = 0.108 * 0.27

SRAM = (16.72, 84.0)
REGFILE = (8.36, 33.6)

# The macros' pins lie on M4, whose tracks run every 48 nm from the die's
# origin, and the router cannot reach a pin between them. A macro's lower
# edge therefore sits on a multiple of 2.16 um from the origin, which is on
# both the M4 tracks and the rows.
MACRO_GRID = 2.16


def snap(value, grid, up=False, down=False):
    steps = value / grid
    if up:
        steps = math.ceil(steps - 1e-9)
    elif down:
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_netlist_masters(path, known):
    masters = {}
    instances = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) in known:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
                instances[found.group(2).lstrip("\\")] = found.group(1)
    return masters, instances


def collar_of(name):
    """Collar path of a macro instance, or the instance itself for a block."""
    return re.sub(r"\.u_mem\.u_macro$", "", name.replace("\\", ""))


def measure(masters, sizes):
    cells = 0.0
    macros = 0.0
    flops = 0
    for master, count in masters.items():
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            macros += width * height * count
            continue
        # Plain flops become scan flops after the floorplan, so count the scan cell now.
        scan = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        if scan != master and scan in sizes:
            width, height = sizes[scan]
            flops += count
        cells += width * height * count
    return cells, macros, flops


def outline(cells, macros, height, utilization):
    width = 0.0
    taps = 0.0
    for _ in range(5):
        area = (cells + macros + taps) / utilization
        width = snap(area / height, 4 * SITE_WIDTH, up=True)
        rows = height / ROW_HEIGHT
        taps = rows * (width / TAP_PITCH + 2) * TAP_AREA
    return width, taps


def macro_y(value, up=False):
    """Core y of a macro's lower edge on the macro grid, below value unless up."""
    return round(snap(value + CORE_MARGIN, MACRO_GRID, up=up, down=not up) - CORE_MARGIN, 4)


# macro sites: {collar: (x, y, orientation)} in core coordinates, lower left corner
#
# The pipe's north half holds the reach banks as two facing pairs, banks 0
# and 1 across the west channel and banks 2 and 3 across the east one, so the
# first half of the bank mux sits between the pins of its two banks. Banks 1
# and 2 stand back to back in the centre. The south half is the hub, open from
# the centre pair down to the header and result pins, with a weight macro at
# each side facing it. The pointer file stands in the east column between the
# weight macro and the reach bank, also facing the hub.
#
# The centre pair stands PIPE_CENTRE_SHIFT west of the middle. With the
# channels equal, global routing overflowed only in the east channel's
# mouth, where the pointer file's routes join those of banks 2 and 3, and
# the west channel's mouth had tracks to spare.
PIPE_CENTRE_SHIFT = 2.16


def pipe_sites(width, height, collars):
    sram_w, sram_h = SRAM
    centre = snap(width / 2 - PIPE_CENTRE_SHIFT, SITE_WIDTH)
    east = round(width - sram_w, 3)
    top = macro_y(height - sram_h)
    bottom = macro_y(0.0, up=True)

    sites = {
        "u_reach0": (0.0, top, "MY"),
        "u_reach1": (round(centre - sram_w, 3), top, "R0"),
        "u_reach2": (centre, top, "MY"),
        "u_reach3": (east, top, "R0"),
    }

    weights = sorted((c for c in collars if "weight" in c), key=lambda c: int(re.findall(r"\d+", c)[0]))
    if len(weights) > 2:
        sys.exit(f"floorplan.py: the pipe's floorplan has sites for 2 weight macros, the netlist has {len(weights)}")
    for weight, site in zip(weights, [(0.0, bottom, "MY"), (east, bottom, "R0")]):
        sites[weight] = site

    # pointer file in the middle of the east column's gap
    gap_low = bottom + sram_h
    pointer_y = macro_y((gap_low + top - REGFILE[1]) / 2)
    if pointer_y < gap_low or pointer_y + REGFILE[1] > top:
        sys.exit("floorplan.py: no room for the pointer file between the east macros")
    sites["u_pointer"] = (round(width - REGFILE[0], 3), pointer_y, "R0")
    return sites


# Both reach channels open into the hub under the centre pair, and their
# routes turn there. Global routing overflowed at those mouths while the
# placer packed them, so the band under the north macros takes cells only up
# to a partial density.
PIPE_MOUTH_BAND = 10.8
PIPE_MOUTH_DENSITY = 30.0


def pipe_blockages(width, height, sites):
    _, top, _ = sites["u_reach0"]
    return [("channel_mouths", (SRAM[0], top - PIPE_MOUTH_BAND, width - SRAM[0], top), PIPE_MOUTH_DENSITY)]


def engine_sites(width, height, collars):
    sram_w, sram_h = SRAM
    east = round(width - sram_w, 3)
    lower = macro_y(0.0, up=True)
    upper = macro_y(lower + sram_h, up=True)
    # two columns facing the central channel, logic band along the north edge
    return {
        "u_master0": (0.0, upper, "MY"),
        "u_master1": (0.0, lower, "MY"),
        "u_master2": (east, upper, "R0"),
        "u_master3": (east, lower, "R0"),
    }


# Top: west strip for AXI, MBIST and test, the five partitions in one row with
# the engine in the middle, the stations in a south strip and the
# synchronizers and bus repeaters in a north strip.
TOP_WEST = 30.0
TOP_EAST = 10.0
TOP_SOUTH = 12.0
TOP_NORTH = 25.0
TOP_CHANNEL = 10.0
TOP_ROW = ["u_pipe0", "u_pipe1", "u_engine", "u_pipe2", "u_pipe3"]


def top_outline(sizes):
    blocks = [sizes["flu_engine" if name == "u_engine" else "flu_pipe"] for name in TOP_ROW]
    width = TOP_WEST + sum(w for w, _ in blocks) + TOP_CHANNEL * (len(blocks) - 1) + TOP_EAST
    height = TOP_SOUTH + max(h for _, h in blocks) + TOP_NORTH
    return snap(width, 4 * SITE_WIDTH, up=True), snap(height, ROW_HEIGHT, up=True)


# A partition's pins on M3 and M5 lie on its own tracks, so it is placed on a
# multiple of both pitches and the site width (0.432 um), where the top's
# tracks meet them. Off that grid the router found no access to 1,854 pins.
PARTITION_GRID = 0.432


def top_sites(sizes):
    sites = {}
    x = TOP_WEST
    y = snap(TOP_SOUTH, ROW_HEIGHT, up=True)
    for name in TOP_ROW:
        width, _ = sizes["flu_engine" if name == "u_engine" else "flu_pipe"]
        sites[name] = (snap(x, PARTITION_GRID, down=True), y, "R0")
        x = sites[name][0] + width + TOP_CHANNEL
    return sites


def top_sides(sizes, sites):
    sides = []
    for index in range(4):
        x, _, _ = sites[f"u_pipe{index}"]
        width, _ = sizes["flu_pipe"]
        sides.append((f"bottom:{x:.2f}-{x + width:.2f}", [f"hdr{index}_*", f"res{index}_*"]))
    x, _, _ = sites["u_engine"]
    width, _ = sizes["flu_engine"]
    sides.append((f"top:{x:.2f}-{x + width:.2f}", ["rm_*", "link_status*"]))
    sides.append(("left", ["*"]))
    return sides


def top_regions(sizes, sites):
    # the header and result stations of each pipe in the south strip under it
    regions = []
    for index in range(4):
        x, y, _ = sites[f"u_pipe{index}"]
        width, _ = sizes["flu_pipe"]
        regions.append((f"stations{index}", [f"u_hdr_station{index}.*", f"u_res_station{index}.*"],
                        (x, CORE_MARGIN, x + width, y)))
    return regions


LEVELS = {
    "flu_pipe": {
        "sites": pipe_sites,
        "blockages": pipe_blockages,
        "sides": [("bottom", ["hdr_*", "res_*"]), ("top", ["*"])],
        "clock": "bottom",
    },
    "flu_engine": {
        "sites": engine_sites,
        "sides": [("top", ["*"])],
        "clock": "top",
    },
    "flu_top": {
        "clock": "bottom",
    },
}


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    level = LEVELS[args.level]
    utilization = float(os.environ["CORE_UTILIZATION"]) / 100
    height = snap(float(os.environ.get("CORE_HEIGHT", "0")), ROW_HEIGHT)
    halo = float(os.environ.get("MACRO_PIN_HALO", "0"))

    sizes = read_lef_sizes(args.lef)
    masters, instances = read_netlist_masters(args.netlist, sizes)
    cells, macros, flops = measure(masters, sizes)
    collars = [collar_of(name) for name, master in instances.items() if sizes[master][1] > ROW_HEIGHT + 1e-6]
    if args.level == "flu_top":
        width, height = top_outline(sizes)
        width -= 2 * CORE_MARGIN
        height -= 2 * CORE_MARGIN
        taps = height / ROW_HEIGHT * (width / TAP_PITCH + 2) * TAP_AREA
        sites = {name: (x - CORE_MARGIN, y - CORE_MARGIN, orient) for name, (x, y, orient) in top_sites(sizes).items()}
        sides = top_sides(sizes, top_sites(sizes))
        regions = top_regions(sizes, top_sites(sizes))
    else:
        regions = []
        width, taps = outline(cells, macros, height, utilization)
        # The outline was frozen at RTL freeze: a later netlist keeps it, at
        # whatever utilization its cells then give.
        frozen = float(os.environ.get("CORE_WIDTH", "0"))
        if frozen:
            width = frozen
            taps = height / ROW_HEIGHT * (width / TAP_PITCH + 2) * TAP_AREA
        sites = level["sites"](width, height, collars)
        sides = level["sides"]
    blockages = level["blockages"](width, height, sites) if "blockages" in level else []

    macro_masters = [m for m in masters if sizes[m][1] > ROW_HEIGHT + 1e-6]
    if sum(masters[m] for m in macro_masters) != len(sites):
        sys.exit(f"floorplan.py: {args.level} has {sum(masters[m] for m in macro_masters)} macros "
                 f"and {len(sites)} sites")

    die_width = round(width + 2 * CORE_MARGIN, 4)
    die_height = round(height + 2 * CORE_MARGIN, 4)
    clock_x = snap(die_width / 2, SITE_WIDTH)
    clock_y = 0.0 if level["clock"] == "bottom" else die_height

    with open(args.out, "w") as plan:
        plan.write(f"# {args.level}: written by flow/floorplan.py from {args.netlist}\n")
        plan.write(f"set die_area {{0 0 {die_width} {die_height}}}\n")
        plan.write(f"set core_area {{{CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + width, 4)} "
                   f"{round(CORE_MARGIN + height, 4)}}}\n")
        plan.write(f"set macro_pin_halo {halo}\n")
        plan.write("set macro_sites [dict create")
        for collar, (x, y, orient) in sites.items():
            plan.write(f" \\\n  {{{collar}}} {{{round(x + CORE_MARGIN, 4)} {round(y + CORE_MARGIN, 4)} {orient}}}")
        plan.write("]\n")
        plan.write("set pin_sides [list")
        for side, patterns in sides:
            plan.write(f" \\\n  {{{side} {tcl_list(patterns)}}}")
        plan.write("]\n")
        plan.write(f"set clock_pin {{{clock_x} {clock_y}}}\n")
        plan.write("set regions [list")
        for name, patterns, box in regions:
            plan.write(f" \\\n  {{{name} {tcl_list(patterns)} {{{' '.join(f'{v:.3f}' for v in box)}}}}}")
        plan.write("]\n")
        plan.write("set blockages [list")
        for name, box, density in blockages:
            corners = " ".join(f"{v + CORE_MARGIN:.3f}" for v in box)
            plan.write(f" \\\n  {{{name} {{{corners}}} {density}}}")
        plan.write("]\n")

    summary = {
        "level": args.level,
        "cell_area_um2": round(cells, 1),
        "macro_area_um2": round(macros, 1),
        "tap_area_um2": round(taps, 1),
        "scan_flops": flops,
        "core_width_um": width,
        "core_height_um": height,
        "utilization_pct": round(100 * (cells + macros + taps) / (width * height), 1),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=2)
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
