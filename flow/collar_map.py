#!/usr/bin/env python3
"""Map of every SRAM macro with its MBIST number, collar and place in the top."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

# DEF orientations as (a, b, c, d) of x' = a x + b y, y' = c x + d y, with
# the names that OpenROAD gives them
ORIENTATIONS = {
    "N": ((1, 0, 0, 1), "R0"),
    "W": ((0, -1, 1, 0), "R90"),
    "S": ((-1, 0, 0, -1), "R180"),
    "E": ((0, 1, -1, 0), "R270"),
    "FN": ((-1, 0, 0, 1), "MY"),
    "FE": ((0, -1, -1, 0), "MYR90"),
    "FS": ((1, 0, 0, -1), "MX"),
    "FW": ((0, 1, 1, 0), "MXR90"),
}


class MapError(Exception):
    pass


# RTL

def evaluate(expression, names, where):
    """An integer expression of the RTL over known parameters."""
    text = expression.replace("$clog2", "clog2")
    if not re.fullmatch(r"[\w\s()+\-*/<>=!&|?:]*", text):
        raise MapError(f"{where}: cannot read the expression {expression}")
    choice = re.fullmatch(r"([^?]+)\?([^:]+):(.+)", text)
    if choice:
        text = f"({choice.group(2)}) if ({choice.group(1)}) else ({choice.group(3)})"
    text = re.sub(r"(?<![/])/(?![/])", "//", text)
    text = text.replace("&&", " and ").replace("||", " or ")
    text = re.sub(r"!(?!=)", " not ", text)
    scope = dict(names, clog2=lambda value: max(0, math.ceil(math.log2(value))) if value > 0 else 0)
    try:
        return int(eval(text, {"__builtins__": {}}, scope))
    except Exception as error:
        raise MapError(f"{where}: cannot evaluate {expression} ({error})") from None


def read_parameters(path, names):
    """Integer localparams of a package or module, in the order given."""
    found = dict(names)
    text = Path(path).read_text()
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        found[match.group(1)] = evaluate(match.group(2), found, f"{path}: {match.group(1)}")
    return found


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_file(rtl, module):
    for path in sorted(Path(rtl).rglob("*.sv")):
        if re.search(rf"^\s*module\s+{module}\b", path.read_text(), flags=re.M):
            return path
    raise MapError(f"no module {module} in {rtl}")


def read_collars(path, names, fail_vector):
    """Collar instances of a partition with the bit of the fail vector that each drives.

    Generate blocks (if and for with genvar) are followed, so each collar gets
    its full instance path. The bit is the local MBIST number, because the
    partition's result register reports the lowest failing bit as its macro.
    """
    names = read_parameters(path, names)
    text = strip_comments(path.read_text())
    blocks = []
    last_if = None
    collars = {}
    token = re.compile(r"\b(begin|end)\b(\s*:\s*(\w+))?")
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        header = re.match(r"\s*(end\s+)?(else\s+)?(if\s*\((.*)\)|for\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\w+\s*<\s*([^;]+);[^)]*\))?\s*begin\b", line)
        instance = re.match(r"\s*flu_collar_\w+\s+(\w+)\s*\(", line)
        if instance:
            body = []
            while not re.search(r"\)\s*;", lines[index]):
                index += 1
                if index >= len(lines):
                    raise MapError(f"{path}:{number}: collar {instance.group(1)} has no end")
                body.append(lines[index])
            connection = re.search(rf"\.bist_fail\s*\(\s*{fail_vector}\s*\[([^\]]+)\]\s*\)", " ".join(body))
            if not connection:
                raise MapError(f"{path}:{number}: cannot read the fail bit of collar {instance.group(1)}")
            for scope_names, prefix in expand_blocks(blocks, names, f"{path}:{number}"):
                local = evaluate(connection.group(1), scope_names, f"{path}:{number}")
                name = prefix + instance.group(1)
                if name in collars:
                    raise MapError(f"{path}:{number}: collar {name} declared twice")
                collars[name] = local
            index += 1
            continue
        for match in token.finditer(line):
            if match.group(1) == "end":
                if not blocks:
                    raise MapError(f"{path}:{number}: end without begin")
                closed = blocks.pop()
                if closed[0] == "if":
                    last_if = closed[1]
            else:
                blocks.append(block_context(header, match, last_if))
        index += 1
    return collars


def block_context(header, match, last_if):
    """What a begin opens: a generate if, a generate for, or a plain block."""
    label = match.group(3)
    if header and header.group(5) and label:
        return ("for", None, label, header.group(5), header.group(6), header.group(7))
    if header and header.group(3) and header.group(3).startswith("if") and label:
        condition = header.group(4)
        if header.group(2):
            condition = f"!({last_if}) && ({condition})"
        return ("if", condition, label)
    if header and header.group(2) and label:
        return ("if", f"!({last_if})", label)
    return ("plain", None, label)


def expand_blocks(blocks, names, where):
    """Every (parameters, instance prefix) under which a statement in these blocks exists."""
    scopes = [(dict(names), "")]
    for block in blocks:
        kind, condition, label = block[0], block[1], block[2]
        expanded = []
        for scope_names, prefix in scopes:
            if kind == "if":
                if evaluate(condition, scope_names, where):
                    expanded.append((scope_names, f"{prefix}{label}."))
            elif kind == "for":
                variable, first, limit = block[3], block[4], block[5]
                for value in range(evaluate(first, scope_names, where), evaluate(limit, scope_names, where)):
                    expanded.append((dict(scope_names, **{variable: value}), f"{prefix}{label}[{value}]."))
            else:
                expanded.append((scope_names, prefix))
        scopes = expanded
    return scopes


def read_partition_ports(path, names):
    """Partition instances of the top and their index on the MBIST result bus."""
    text = strip_comments(path.read_text())
    ports = {}
    for match in re.finditer(r"^\s*(flu_pipe|flu_engine)\s+(\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        master, name, body = match.groups()
        connection = re.search(r"\.bist_fail_macro\s*\(\s*bist_fail_macro\s*\[([^\]]+)\]\s*\)", body)
        if not connection:
            raise MapError(f"{path}: cannot read the MBIST result index of {name}")
        ports[name] = (master, evaluate(connection.group(1), names, f"{path}: {name}"))
    if not ports:
        raise MapError(f"{path}: no partition instance found")
    return ports


# layout

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, masters):
    """Die area and the placed components of the given masters, in um."""
    units = None
    die = None
    components = []
    section = False
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) < 3 or parts[0] != "-":
                    raise MapError(f"{path}: cannot read the component {' '.join(parts)[:80]}")
                if parts[2] not in masters:
                    continue
                placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(parts))
                if not placed:
                    raise MapError(f"{path}: macro {parts[1]} is not placed")
                components.append((parts[1].replace("\\", ""), parts[2], int(placed.group(2)),
                                   int(placed.group(3)), placed.group(4)))
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if not section:
        raise MapError(f"{path}: no COMPONENTS section")
    die = [value / units for value in die]
    return die, [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]


def transform(orient):
    if orient not in ORIENTATIONS:
        raise MapError(f"cannot read the orientation {orient}")
    return ORIENTATIONS[orient][0]


def apply(matrix, point):
    a, b, c, d = matrix
    return (a * point[0] + b * point[1], c * point[0] + d * point[1])


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def corners(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]


def placed_box(x, y, orient, size):
    """The box that a master of this size covers when placed at x, y."""
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def box_in_top(box, die, placement):
    """A box in a partition's coordinates, seen in the top's."""
    x, y, orient = placement
    matrix = transform(orient)
    moved = [apply(matrix, point) for point in corners(*die)]
    dx = x - min(point[0] for point in moved)
    dy = y - min(point[1] for point in moved)
    points = [apply(matrix, point) for point in corners(*box)]
    return (min(point[0] for point in points) + dx, min(point[1] for point in points) + dy)


def orientation_name(matrix):
    for name, (value, openroad) in ORIENTATIONS.items():
        if value == matrix:
            return openroad
    raise MapError(f"no orientation has the matrix {matrix}")


# map

def collar_of(macro, collars):
    """The collar whose instance path holds this macro."""
    owners = [name for name in collars if macro.startswith(name + ".")]
    return max(owners, key=len) if owners else None


def build_map(args):
    names = read_parameters(Path(args.rtl) / "flu_pkg.sv", {})
    for key in ("PIPES", "PIPE_MACROS", "ENGINE_MACROS", "MACROS"):
        if key not in names:
            raise MapError(f"flu_pkg.sv has no {key}")

    sizes = read_lef_sizes(args.lef)
    macro_masters = {master for master in sizes if master.startswith(("fakeram", "fakeregfile"))}
    if not macro_masters:
        raise MapError("the LEF files hold no SRAM macro")

    top_file = module_file(args.rtl, "flu_top")
    ports = read_partition_ports(top_file, names)

    partition_defs = {}
    for pair in args.partition:
        level, separator, path = pair.partition("=")
        if not separator:
            raise MapError(f"--partition wants LEVEL=DEF, not {pair}")
        partition_defs[level] = path

    errors = []
    top_die, placements = read_def(args.top, set(partition_defs))
    placed = {}
    for name, master, x, y, orient in placements:
        if name in placed:
            errors.append(f"partition {name} placed twice in {args.top}")
        placed[name] = (master, x, y, orient)
    for name in ports:
        if name not in placed:
            errors.append(f"partition {name} of the RTL is not placed in {args.top}")

    rows = []
    for level, path in partition_defs.items():
        fail_vector = "collar_fail" if level == "flu_pipe" else "bank_fail"
        collars = read_collars(module_file(args.rtl, level), names, fail_vector)
        expected = names["PIPE_MACROS"] if level == "flu_pipe" else names["ENGINE_MACROS"]
        if sorted(collars.values()) != list(range(expected)):
            errors.append(f"{level}: the RTL's collars carry the numbers {sorted(collars.values())}, "
                          f"not 0 to {expected - 1}")
        die, macros = read_def(path, macro_masters)
        owned = {}
        for macro, master, x, y, orient in macros:
            collar = collar_of(macro, collars)
            if collar is None:
                errors.append(f"{level}: macro {macro} sits in no collar of the RTL")
                continue
            owned.setdefault(collar, []).append((macro, master, x, y, orient))
        for collar in collars:
            found = owned.get(collar, [])
            if not found:
                errors.append(f"{level}: no macro for collar {collar} in {path}")
            elif len(found) > 1:
                errors.append(f"{level}: collar {collar} has {len(found)} macros in {path} "
                              f"({', '.join(macro for macro, *rest in found)})")
        for instance, (master, index) in ports.items():
            if master != level or instance not in placed:
                continue
            x_top, y_top, orient_top = placed[instance][1:]
            for collar, found in owned.items():
                if len(found) != 1:
                    continue
                macro, macro_master, x, y, orient = found[0]
                box = placed_box(x, y, orient, sizes[macro_master])
                location = box_in_top(box, die, (x_top, y_top, orient_top))
                rows.append({
                    "number": index * names["PIPE_MACROS"] + collars[collar],
                    "local": collars[collar],
                    "partition": instance,
                    "macro": macro,
                    "collar": collar,
                    "kind": kind_of(collar),
                    "master": macro_master,
                    "x": location[0],
                    "y": location[1],
                    "orientation": orientation_name(compose(transform(orient_top), transform(orient))),
                })

    numbers = [row["number"] for row in rows]
    for number in sorted(set(numbers)):
        if numbers.count(number) > 1:
            errors.append(f"MBIST number {number} given to {numbers.count(number)} macros")
    if not errors and sorted(numbers) != list(range(names["MACROS"])):
        errors.append(f"{len(rows)} macros mapped, numbered {sorted(numbers)[:3]}..., "
                      f"against MACROS = {names['MACROS']} of the package")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        raise MapError(f"{len(errors)} fault{'' if len(errors) == 1 else 's'}")
    return sorted(rows, key=lambda row: row["number"]), names


def kind_of(collar):
    match = re.search(r"u_(reach|weight|pointer|master)\d*$", collar)
    if not match:
        raise MapError(f"cannot tell the kind of collar {collar}")
    return match.group(1)


def write_outputs(args, rows, names):
    header = ["MBIST", "Local", "Partition", "Macro", "Collar", "Kind", "Master", "x (um)", "y (um)", "Orient"]
    body = [[row["number"], row["local"], row["partition"], row["macro"], row["collar"], row["kind"],
             row["master"], f"{row['x']:.3f}", f"{row['y']:.3f}", row["orientation"]] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    lines = ["Doily-FLU collar map",
             f"written by flow/collar_map.py from the RTL in {args.rtl} and the routed DEFs",
             "",
             f"{len(rows)} macros: {names['PIPES']} pipes of {names['PIPE_MACROS']} and the engine's "
             f"{names['ENGINE_MACROS']}. Pipe p owns the MBIST numbers from p x {names['PIPE_MACROS']}, "
             "and the engine the last ones. Local is the number on the partition's bist_fail_macro.",
             "Each location is the lower left corner of the macro in the top, and the orientation is "
             "that of the macro in the top.",
             ""]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
              for line in [header, ["-" * width for width in widths]] + body]
    with open(args.text, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["mbist", "local", "partition", "macro", "collar", "kind", "master",
                         "x_um", "y_um", "orientation"])
        writer.writerows(body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the RTL folder")
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--partition", nargs="+", required=True, help="LEVEL=DEF of each routed partition")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    try:
        rows, names = build_map(args)
        write_outputs(args, rows, names)
    except (MapError, OSError) as error:
        print(f"COLLAR MAP FAIL: {error}")
        sys.exit(1)
    print(f"collar map: {len(rows)} macros in {args.text}")


if __name__ == "__main__":
    main()
