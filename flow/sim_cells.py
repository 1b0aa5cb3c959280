#!/usr/bin/env python3
# Simulation models of the kit's standard cells for the netlist simulations
import argparse
import pathlib
import re
import sys

# The kit ships its models for the R cells only, and the netlists use L and
# SL cells, which have the same functions.
KIT_SUFFIX = "_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("--vt", nargs="+", default=["L", "SL"])
    parser.add_argument("--clock-to-q", default="0.05", help="flop output delay in ns")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    models = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v")) + [args.kit / "empty.v"]
    missing = [str(path) for path in models if not path.is_file()]
    if len(models) < 6 or missing:
        sys.exit(f"cell models missing in {args.kit}: {' '.join(missing) or 'none found'}")

    # Flops and latches switch a little after the clock edge. The cells have
    # no delays without their timing blocks, and the leaves of a clock tree
    # are reached in different delta cycles of one time step, so a flop with
    # a zero delay could hand new data to a flop whose edge comes later.
    delayed = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
    text = []
    flops = 0
    for path in models:
        source = path.read_text()
        source, count = delayed.subn(rf"buf #{args.clock_to_q} (\1, \2);", source)
        flops += count
        for vt in args.vt:
            text.append(f"// {path.name}, {vt} cells\n")
            text.append(source.replace(KIT_SUFFIX, f"_ASAP7_75t_{vt}"))
    if flops == 0:
        sys.exit("no flop output found to delay in the cell models")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(text))
    print(f"cell models: {len(models)} files, {' '.join(args.vt)} cells, {flops} flop and latch outputs "
          f"delayed by {args.clock_to_q} ns, written to {args.out}")


if __name__ == "__main__":
    main()
