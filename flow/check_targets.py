#!/usr/bin/env python3
"""Release 1.2 targets of the top's flow: the routed ECO stage's size, and the
global-route WNS at SS against the sign-off's setup slack at SS."""
import argparse
import json
import pathlib
import re
import sys


def read_eco_cells(path):
    text = path.read_text()
    found = re.findall(r"^eco: (\d+) cells added or resized$", text, re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one 'cells added or resized' line, found {len(found)}")
    return int(found[0])


def read_groute_wns(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("stage 9_groute, mode func"):
        raise ValueError(f"{path}: not the functional global-route summary")
    for line in lines[1:]:
        match = re.fullmatch(r"SS wns_ps (-?[\d.]+) tns_ps \S+ hold_ps \S+ hold_tns_ps \S+", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{path}: no SS line")


def read_signoff_setup(path):
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    if "setup_slack_func_SS_ns" not in figures:
        raise ValueError(f"{path}: no setup_slack_func_SS_ns figure")
    return 1000.0 * float(figures["setup_slack_func_SS_ns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco-log", required=True, type=pathlib.Path)
    parser.add_argument("--groute", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the top's report.json")
    parser.add_argument("--max-eco-cells", required=True, type=int)
    parser.add_argument("--max-gap-ps", required=True, type=float)
    args = parser.parse_args()

    try:
        cells = read_eco_cells(args.eco_log)
        groute = read_groute_wns(args.groute)
        signoff = read_signoff_setup(args.signoff)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"FAIL targets: {error}")

    failed = 0
    verdict = "pass" if cells <= args.max_eco_cells else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} routed ECO: {cells} cells added or resized (at most {args.max_eco_cells})")
    gap = abs(signoff - groute)
    verdict = "pass" if gap <= args.max_gap_ps else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} global-route WNS at SS {groute:+.1f} ps against the sign-off's {signoff:+.1f} ps: "
          f"{gap:.1f} ps apart (at most {args.max_gap_ps:g})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
