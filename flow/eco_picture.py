#!/usr/bin/env python3
"""Marks an ECO's cells on a layout picture of one area of the top.

The picture comes from flow/area_picture.tcl. The cells that the ECO added
are those of the after layout that the before layout lacks (fill and decap
cells aside); each is drawn as a red box of its master's size on a copy of
the picture, by ImageMagick's convert. A failed draw leaves no picture.
"""

import argparse
import os
import re
import subprocess
import sys

SKIPPED = ("FILLER", "DECAP")


def components(path):
    """Placed instances of a DEF: name -> (master, x, y, orientation), in um."""
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    start = content.index("\nCOMPONENTS")
    end = content.index("\nEND COMPONENTS")
    found = {}
    for statement in content[start:end].split(";")[1:]:
        head = re.match(r"\s*- (\S+) (\S+)", statement)
        if not head:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise ValueError(f"{path}: {head.group(1)} is not placed")
        found[head.group(1)] = (head.group(2), int(place.group(1)) / units, int(place.group(2)) / units,
                                place.group(3))
    if not found:
        raise ValueError(f"{path} has no placed components")
    return found


def sizes(lefs):
    """Width and height of each macro of the LEF files, in um."""
    found = {}
    for path in lefs:
        with open(path) as text:
            content = text.read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", content, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                found[name] = (float(size.group(1)), float(size.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--picture", required=True, help="picture of the area, from the after DEF")
    parser.add_argument("--area", required=True, help="x1 y1 x2 y2 of the picture in um")
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels")
    parser.add_argument("--resize", default="", help="final width for convert -resize, as 960x")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="file for the names of the added cells")
    args = parser.parse_args()

    before = components(args.before)
    after = components(args.after)
    size = sizes(args.lef)
    added = sorted(name for name, (master, *_) in after.items()
                   if name not in before and not master.startswith(SKIPPED))
    missing = sorted({after[name][0] for name in added if after[name][0] not in size})
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing)}")

    x1, y1, x2, y2 = (float(value) for value in args.area.split())
    scale = args.width / (x2 - x1)
    height = round((y2 - y1) * scale)
    boxes = []
    for name in added:
        master, x, y, orient = after[name]
        width, tall = size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if x + width < x1 or x > x2 or y + tall < y1 or y > y2:
            continue
        left = (x - x1) * scale
        right = max(left + 1, (x + width - x1) * scale)
        top = height - (y + tall - y1) * scale
        bottom = max(top + 1, height - (y - y1) * scale)
        boxes.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    command = ["convert", args.picture, "-fill", "red", "-stroke", "red", "-draw", " ".join(boxes)]
    if args.resize:
        command += ["-resize", args.resize]
    try:
        subprocess.run(command + [args.out], check=True)
    except subprocess.CalledProcessError:
        if os.path.exists(args.out):
            os.remove(args.out)
        raise
    if args.list:
        with open(args.list, "w") as names:
            names.write("\n".join(added) + "\n")
    print(f"{len(added)} cells added, {len(boxes)} in the area, marked on {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"eco_picture: {error}")
