#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import floorplan

MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
TOP_ASPECT = (2.3, 2.8)
MAX_CHAIN = 1800
CHAIN_SPREAD = 1.10
UTILIZATION_BAND = 4.0
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "flu_pkg.sv")


def package_sizes(path):
    with open(path) as package:
        return {name: int(value) for name, value in
                re.findall(r"localparam int (\w+)\s*=\s*(\d+);", package.read())}


def expected_macros(level):
    """Macros a level holds at the package's sizes: partitions at the top."""
    sizes = package_sizes(PACKAGE)
    weights = sizes["DESTS"] * sizes["WEIGHT_GROUPS"] * sizes["WEIGHT_W"] // (256 * sizes["ROW_W"])
    return {"flu_pipe": 4 + weights + 1, "flu_engine": 4, "flu_top": sizes["PIPES"] + 1}[level]


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": set()}
    section = None
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = [int(v) / units for v in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           content, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(count_x) * int(step_x)) / units))
    statements = []
    for line in content.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            statements.append((section, line))
        elif statements:
            statements[-1] = (statements[-1][0], statements[-1][1] + " " + line)
    for section, statement in statements:
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
            design["components"][words[1]] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            design["pins"][words[1]] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return design


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                words = line.split()
                chains.append({"name": words[1], "scan_in": words[2], "scan_out": words[3],
                               "length": int(words[4]), "flops": []})
            else:
                chains[-1]["flops"].append(line.strip())
    return chains


def side_of(point, die):
    x, y = point
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def layer_number(name):
    return int(name[1:]) if name and name.startswith("M") else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    faults = []
    sizes = floorplan.read_lef_sizes(args.lef)
    design = read_def(args.layout)
    level = floorplan.LEVELS[args.level]
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)

    # flow settings against the limits
    top_layer = limits["routing"]["top_layer"]
    max_layer = os.environ["MAX_ROUTING_LAYER"]
    if max_layer != top_layer:
        faults.append(f"MAX_ROUTING_LAYER is {max_layer}, the limits give {top_layer}")
    target = float(os.environ["CORE_UTILIZATION"])
    chain_target = int(os.environ["SCAN_CHAINS"])

    # core as the rows' extent together with the macros
    die = design["die"]
    macros = {}
    cell_area = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        width, height = sizes[master]
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        if height > floorplan.ROW_HEIGHT + 1e-6:
            macros[name] = (master, location, width, height)
        else:
            cell_area += width * height
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]] + [row[1] + floorplan.ROW_HEIGHT for row in design["rows"]]
    for master, (x, y, orient), width, height in macros.values():
        xs += [x, x + width]
        ys += [y, y + height]
    core = (min(xs), min(ys), max(xs), max(ys))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(width * height for _, _, width, height in macros.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    if args.level == "flu_top":
        # the top is the row of partitions with its strips: aspect and channels
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        if not TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1]:
            faults.append(f"die aspect {aspect:.2f}:1 is not about 2.5:1")
        row = sorted((location[0], location[0] + width) for _, location, width, _ in macros.values())
        for (_, right), (left, _) in zip(row, row[1:]):
            if left - right > floorplan.TOP_CHANNEL + 1e-3:
                faults.append(f"channel of {left - right:.2f} um between partitions, over {floorplan.TOP_CHANNEL}")
    elif abs(utilization - target) > UTILIZATION_BAND:
        faults.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_BAND} points of {target}%")

    # macros: as many as the sizes need, at their sites, R0 or MY, inside the core, apart
    if len(macros) != expected_macros(args.level):
        faults.append(f"{len(macros)} macros, the level needs {expected_macros(args.level)}")
    sites = {}
    if args.level != "flu_top":
        collars = [floorplan.collar_of(name) for name in macros]
        sites = level["sites"](core[2] - core[0], core[3] - core[1], collars)
    halo = float(os.environ["MACRO_PIN_HALO"])
    keepouts = []
    for name, (master, (x, y, orient), width, height) in macros.items():
        collar = floorplan.collar_of(name)
        if collar in sites:
            site_x, site_y, _ = sites[collar]
            if abs(x - core[0] - site_x) > 1e-3 or abs(y - core[1] - site_y) > 1e-3:
                faults.append(f"macro {name} stands at ({x:.3f}, {y:.3f}), not at its site")
        if orient not in MACRO_ORIENTS:
            faults.append(f"macro {name} has orientation {orient}; only R0 and MY keep its pins on M4")
            continue
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + width > core[2] + 1e-3 or y + height > core[3] + 1e-3:
            faults.append(f"macro {name} lies outside the core")
        # pins on the west edge in R0 and on the east edge in MY, never against the core edge
        pin_edge = x if MACRO_ORIENTS[orient] == "R0" else x + width
        if args.level != "flu_top" and min(abs(pin_edge - core[0]), abs(pin_edge - core[2])) < 1e-3:
            faults.append(f"macro {name} faces the edge of the core")
        if halo == 0:
            continue
        if MACRO_ORIENTS[orient] == "R0":
            keepouts.append((name, x - halo, y, x, y + height))
        else:
            keepouts.append((name, x + width, y, x + width + halo, y + height))
    names = list(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            _, (ax, ay, _), aw, ah = macros[names[first]]
            _, (bx, by, _), bw, bh = macros[names[second]]
            if ax + aw > bx + 1e-3 and bx + bw > ax + 1e-3 and ay + ah > by + 1e-3 and by + bh > ay + 1e-3:
                faults.append(f"macros {names[first]} and {names[second]} overlap")

    # no cell in a macro's pin access halo
    for name, (master, location) in design["components"].items():
        if name in macros or master not in sizes or location is None:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for macro, left, bottom, right, top in keepouts:
            if x < right - 1e-3 and x + width > left + 1e-3 and y < top - 1e-3 and y + height > bottom + 1e-3:
                faults.append(f"cell {name} stands in the pin halo of {macro}")
                break

    # pins on their sides and within the routing layers
    if args.level == "flu_top":
        sides = floorplan.top_sides(sizes, floorplan.top_sites(sizes))
    else:
        sides = level["sides"]
    taken = {"clk"}
    for region, patterns in sides:
        side, _, span = region.partition(":")
        for pin, shape in design["pins"].items():
            if pin in taken or shape["use"] in ("POWER", "GROUND"):
                continue
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                taken.add(pin)
                if shape["at"] is None:
                    faults.append(f"pin {pin} is not placed")
                elif side_of(shape["at"], die) != side:
                    faults.append(f"pin {pin} is on the {side_of(shape['at'], die)} edge, not the {side}")
                elif span:
                    low, high = (float(v) for v in span.split("-"))
                    along = shape["at"][0] if side in ("top", "bottom") else shape["at"][1]
                    if not low - 1e-3 <= along <= high + 1e-3:
                        faults.append(f"pin {pin} lies outside {region}")
    clock = design["pins"].get("clk")
    if clock is None or clock["at"] is None or side_of(clock["at"], die) != level["clock"]:
        faults.append(f"clk is not on the {level['clock']} edge")
    for pin, shape in design["pins"].items():
        if layer_number(shape["layer"]) > layer_number(top_layer):
            faults.append(f"pin {pin} is on {shape['layer']}, above {top_layer}")
        if shape["use"] in ("POWER", "GROUND") and shape["layer"] != limits["routing"]["top_supply_layer"]:
            faults.append(f"supply pin {pin} is on {shape['layer']}, "
                          f"not {limits['routing']['top_supply_layer']}")
    for layer in design["special_layers"]:
        if layer_number(layer) > layer_number(limits["routing"]["top_supply_layer"]):
            faults.append(f"the power grid uses {layer}, above {limits['routing']['top_supply_layer']}")
    # a partition takes its supplies at pins, the top from its bumps
    supplied = any(shape["use"] in ("POWER", "GROUND") for shape in design["pins"].values())
    if args.level != "flu_top" and not supplied:
        faults.append("the layout has no supply pins")

    # scan chains
    chains = read_chains(args.chains)
    # the spare flops (flow/spare_cells.tcl) are scan flops on no chain
    flops = {name.replace("\\", "") for name, (master, _) in design["components"].items()
             if master.startswith("SDFH") and not re.fullmatch(r"spare_\d+_flop", name)}
    if len(chains) != chain_target:
        faults.append(f"{len(chains)} chains, the level has {chain_target}")
    lengths = [chain["length"] for chain in chains]
    stitched = set()
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {chain['name']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["length"] > MAX_CHAIN:
            faults.append(f"chain {chain['name']} has {chain['length']} flops, over {MAX_CHAIN}")
        if chain["flops"] and re.search(r"(^|\.)meta(\$|\[|$)", chain["flops"][-1].replace("\\", "")):
            faults.append(f"chain {chain['name']} ends on a synchronizer's first stage")
        stitched.update(flop.replace("\\", "") for flop in chain["flops"])
    if lengths and max(lengths) > CHAIN_SPREAD * min(lengths):
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")
    if stitched != flops:
        faults.append(f"{len(flops - stitched)} scan flops are on no chain and "
                      f"{len(stitched - flops)} chain entries are no scan flop")

    print(f"{args.level}: utilization {utilization:.1f}%, {len(macros)} macros, "
          f"{len(design['pins'])} pins, chains {lengths}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
