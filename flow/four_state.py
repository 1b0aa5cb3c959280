#!/usr/bin/env python3
# Final line of the four-state runs, read from their logs
import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"^four-state (\S+): (\d+) control outputs \((\d+) bits\) checked in (\d+) cycles, "
                     r"unknown (\d+) times, headers taken from cycle (-?\d+)", re.M)
UNKNOWN = re.compile(r"^(\S+) unknown in (\d+) cycles$", re.M)


def read_run(folder):
    folder = pathlib.Path(folder)
    log = (folder / "sim.log").read_text() if (folder / "sim.log").is_file() else ""
    status = (folder / "sim.status").read_text().strip() if (folder / "sim.status").is_file() else "none"
    run = {"summary": SUMMARY.search(log), "unknown": UNKNOWN.findall(log), "status": status}
    if run["summary"] is None:
        run["problem"] = f"no result (exit {status})"
    elif run["summary"].group(5) != "0":
        run["problem"] = ", ".join(f"{name} unknown in {int(cycles):,} cycles" for name, cycles in run["unknown"])
    elif status != "0":
        run["problem"] = f"exit {status}"
    else:
        run["problem"] = None
    for line in log.splitlines():
        if line.startswith(("cycle ", "ERROR", "error")) or UNKNOWN.match(line):
            print(f"{folder.name}: {line}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="VIEW=FOLDER of each run")
    parser.add_argument("--bad", action="store_true", help="every run must find an unknown output")
    args = parser.parse_args()

    views = [entry.split("=", 1) for entry in args.runs]
    runs = {view: read_run(folder) for view, folder in views}
    figures = next((run["summary"] for run in runs.values() if run["summary"]), None)
    ports, bits, cycles = (figures.group(2), figures.group(3), int(figures.group(4))) if figures else ("0", "0", 0)
    names = " and ".join(view for view, _ in views)

    if args.bad:
        missed = [view for view, run in runs.items() if run["summary"] is None or run["summary"].group(5) == "0"]
        if missed:
            print(f"FAIL four-state bad input: {' and '.join(missed)} found no unknown control output "
                  f"in {cycles:,} cycles")
            return 1
        found = "; ".join(f"{view}: {run['problem']}" for view, run in runs.items())
        print(f"PASS four-state bad input failed as it must, {ports} control outputs ({bits} bits), "
              f"{cycles:,} cycles; {found}")
        return 0

    failed = {view: run["problem"] for view, run in runs.items() if run["problem"]}
    if failed:
        found = "; ".join(f"{view}: {run['problem'] or 'pass'}" for view, run in runs.items())
        print(f"FAIL four-state {names}: {ports} control outputs ({bits} bits), {cycles:,} cycles; {found}")
        return 1
    ready = runs[views[0][0]]["summary"].group(6)
    print(f"PASS four-state {names}: {ports} control outputs ({bits} bits) known in {cycles:,} cycles after "
          f"the resets, headers taken from cycle {ready}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
