#!/usr/bin/env python3
"""Port budgets of a partition, read from its constraints and its sign-off configuration."""

import argparse
import csv
import fnmatch
import re
import subprocess
import sys
import tempfile
import tomllib

# The constraints run in a safe Tcl interpreter in which each SDC command
# only records its arguments. A command that is not listed here stops the
# run with its line, so that no constraint is left out of the budgets.
RECORDER = r"""
lassign $argv sdc_path mode_vars
set child [interp create -safe]
proc record {args} { puts [join $args \t] }
interp alias $child record {} record
$child eval [list array set ::env $mode_vars]
$child eval {
  proc here {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "eval" && [dict exists $frame line]} { return [dict get $frame line] }
    }
    return ?
  }
  proc fail {message} { error "line [here]: $message" }
  proc unknown {args} { fail "cannot read [lindex $args 0]" }

  proc objects {kind items} { list @$kind $items }
  proc get_ports {args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} { fail "cannot read get_ports $args" }
    objects ports [lindex $args 0]
  }
  proc get_pins {args} { objects pins $args }
  proc get_cells {args} { objects cells $args }
  proc get_lib_cells {args} { objects lib_cells $args }
  proc get_clocks {name} { return $name }
  proc all_inputs {} { objects ports @inputs }
  proc all_outputs {} { objects ports @outputs }
  proc all_clocks {} { return @clocks }
  proc text {object} {
    if {[llength $object] == 2 && [string match @* [lindex $object 0]]} {
      return "[string range [lindex $object 0] 1 end]\t[join [lindex $object 1] { }]"
    }
    fail "cannot read the object list $object"
  }

  proc source {path} {
    if {![regexp {(^|/)sdc[.]tcl$} $path]} { fail "cannot read source $path" }
    proc ::at_mean_arrival {clock} { list -clock $clock -reference_pin @mean_arrival }
  }

  proc create_clock {args} {
    set name ""
    set period ""
    set object ""
    while {[llength $args]} {
      set args [lassign $args word]
      switch -- $word {
        -name { set args [lassign $args name] }
        -period { set args [lassign $args period] }
        -waveform { set args [lassign $args waveform] }
        default {
          if {[string match -* $word] || $object ne ""} { fail "cannot read create_clock option $word" }
          set object $word
        }
      }
    }
    if {$name eq "" || $period eq "" || $object eq ""} { fail "create_clock needs a name, a period and a port" }
    record clock [here] $name $period [text $object]
  }

  proc set_clock_uncertainty {side value clocks} {
    if {$side ni {-setup -hold}} { fail "cannot read set_clock_uncertainty $side" }
    record uncertainty [here] [string range $side 1 end] $value $clocks
  }

  proc set_case_analysis {value object} { record case [here] $value [text $object] }
  proc set_timing_derate {args} {}

  proc set_driving_cell {args} {
    set cell ""
    set pin ""
    set object ""
    while {[llength $args]} {
      set args [lassign $args word]
      switch -- $word {
        -lib_cell { set args [lassign $args cell] }
        -pin { set args [lassign $args pin] }
        default {
          if {[string match -* $word] || $object ne ""} { fail "cannot read set_driving_cell option $word" }
          set object $word
        }
      }
    }
    record driver [here] $cell $pin [text $object]
  }

  proc set_load {args} {
    if {[llength $args] != 2} { fail "cannot read set_load $args" }
    lassign $args value object
    record load [here] $value [text $object]
  }

  proc port_delay {direction arguments} {
    set clock ""
    set reference ""
    set side both
    set value ""
    set object ""
    while {[llength $arguments]} {
      set arguments [lassign $arguments word]
      switch -- $word {
        -clock { set arguments [lassign $arguments clock] }
        -reference_pin { set arguments [lassign $arguments reference] }
        -max { set side max }
        -min { set side min }
        -add_delay {}
        default {
          if {[string match -* $word]} { fail "cannot read set_${direction}_delay option $word" }
          if {$value eq ""} {
            set value $word
          } elseif {$object eq ""} {
            set object $word
          } else {
            fail "set_${direction}_delay has more than one port group"
          }
        }
      }
    }
    if {$clock eq "" || ![string is double -strict $value] || $object eq ""} {
      fail "set_${direction}_delay needs a clock, a delay and a port group"
    }
    if {$reference ni {"" @mean_arrival}} { fail "cannot read the reference pin $reference" }
    record delay [here] $direction $side $value $clock $reference [text $object]
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
}
set file [open $sdc_path]
set script [read $file]
close $file
if {[catch {$child eval $script} message]} {
  puts "error\t$message"
  exit 1
}
"""

PATTERN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\*\]|\[[0-9]+\])?$")
CORNERS = ("SS", "TT", "FF")
PORT_KEYS = {"name", "modes", "input_ns", "output_ns", "driver", "load_ff", "against", "both_edges", "optional"}


class BudgetError(Exception):
    pass


def read_lef_pins(path, level):
    """Signal pins of the partition's LEF with their directions."""
    pins = {}
    macro = None
    pin = None
    use = None
    direction = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == level and words[0] == "PIN":
                pin, use, direction = words[1], "SIGNAL", None
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                if use not in ("POWER", "GROUND"):
                    pins[pin] = direction
                pin = None
    if not pins:
        raise BudgetError(f"{path} holds no pins of {level}")
    return pins


def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    modes = []
    for mode in config.get("mode", []):
        if "name" not in mode:
            raise BudgetError(f"{path}: a [[mode]] without a name")
        modes.append((mode["name"], {key: str(value) for key, value in mode.get("vars", {}).items()}))
    if not modes:
        raise BudgetError(f"{path} names no mode")
    entries = config.get("timing", {}).get("port", [])
    for entry in entries:
        unknown = set(entry) - PORT_KEYS
        if "name" not in entry or unknown:
            raise BudgetError(f"{path}: cannot read the port entry {entry}")
        for key in ("input_ns", "output_ns"):
            if key in entry and (len(entry[key]) != 2 or not all(isinstance(v, (int, float)) for v in entry[key])):
                raise BudgetError(f"{path}: cannot read {key} of port entry {entry['name']}")
    if not entries:
        raise BudgetError(f"{path} has no [[timing.port]] entry")
    return modes, entries


def record_constraints(sdc, variables):
    flat = " ".join(f"{{{key}}} {{{value}}}" for key, value in variables.items())
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(RECORDER)
        script.flush()
        run = subprocess.run(["tclsh", script.name, sdc, flat], capture_output=True, text=True)
    records = [line.split("\t") for line in run.stdout.splitlines()]
    for record in records:
        if record[0] == "error":
            raise BudgetError(f"{sdc} {record[1]}")
    if run.returncode != 0:
        raise BudgetError(f"{sdc}: the Tcl run stopped: {run.stderr.strip()[-300:]}")
    return records


def expand(patterns, pins, line, sdc):
    """Pins of a port group, in the order of the LEF."""
    if patterns == "@inputs":
        return [pin for pin, direction in pins.items() if direction == "input"]
    if patterns == "@outputs":
        return [pin for pin, direction in pins.items() if direction == "output"]
    found = []
    for pattern in patterns.split():
        if not PATTERN.match(pattern):
            raise BudgetError(f"{sdc} line {line}: cannot read the port group pattern {pattern}")
        base = pattern.split("[")[0]
        if pattern.endswith("[*]"):
            matched = [pin for pin in pins if re.fullmatch(re.escape(base) + r"\[[0-9]+\]", pin)]
        else:
            matched = [pin for pin in pins if pin == pattern]
        if not matched:
            raise BudgetError(f"{sdc} line {line}: the port group pattern {pattern} matches no pin")
        found += matched
    return found


def budget_entry(entries, ports, mode, key):
    """Name of the configuration entry that sets the group's budget in this mode."""
    names = set()
    for port in ports:
        chosen = None
        for entry in entries:
            if key not in entry or ("modes" in entry and mode not in entry["modes"]):
                continue
            if fnmatch.fnmatchcase(port, entry["name"]):
                if chosen is None or entry["name"] != "*":
                    chosen = entry["name"]
        names.add(chosen or "none")
    if len(names) > 1:
        raise BudgetError(f"ports {' '.join(ports[:3])} ... fall under several budget entries: {', '.join(sorted(names))}")
    return names.pop()


def clock_uncertainty(uncertainty, clock, side):
    """The clock's own uncertainty, or the one set on all clocks."""
    return uncertainty.get((clock, side), uncertainty.get(("@clocks", side), 0.0))


def mode_budgets(sdc, mode, variables, pins, entries):
    records = record_constraints(sdc, variables)
    clocks = {}
    uncertainty = {}
    driver = None
    driven = set()
    load = None
    loaded = set()
    cases = set()
    delays = {}
    for record in records:
        kind, line = record[0], record[1]
        if kind == "clock":
            name, period, object_kind, port = record[2:6]
            clocks[name] = (float(period), port)
        elif kind == "uncertainty":
            side, value, clock = record[2:5]
            uncertainty[(clock, side)] = float(value)
        elif kind == "driver":
            driver = f"{record[2]} ({record[3]})"
            driven = set(expand(record[5], pins, line, sdc))
        elif kind == "load":
            load = float(record[2])
            loaded = set(expand(record[4], pins, line, sdc))
        elif kind == "case" and record[3] == "ports":
            cases.update(expand(record[4], pins, line, sdc))
        elif kind == "delay":
            direction, side, value, clock, reference, object_kind, patterns = record[2:9]
            if object_kind != "ports":
                raise BudgetError(f"{sdc} line {line}: a port delay on {object_kind}")
            if clock not in clocks:
                raise BudgetError(f"{sdc} line {line}: clock {clock} is not created before its delays")
            ports = expand(patterns, pins, line, sdc)
            wrong = [port for port in ports if pins[port] != direction]
            if wrong:
                raise BudgetError(f"{sdc} line {line}: {direction} delay on {wrong[0]}, a pin of direction {pins[wrong[0]]}")
            group = delays.setdefault((direction, patterns), {"ports": ports, "clock": clock, "reference": reference})
            if group["clock"] != clock or group["reference"] != reference:
                raise BudgetError(f"{sdc} line {line}: port group {patterns} is timed against two references")
            for limit in (["max", "min"] if side == "both" else [side]):
                group[limit] = float(value)

    rows = []
    for (direction, patterns), group in delays.items():
        for limit in ("max", "min"):
            if limit not in group:
                raise BudgetError(f"{sdc}: port group {patterns} has no -{limit} {direction} delay in mode {mode}")
        clock = group["clock"]
        period = clocks[clock][0]
        setup = clock_uncertainty(uncertainty, clock, "setup")
        ports = group["ports"]
        if direction == "input":
            electrical = driver if set(ports) <= driven else "none"
        else:
            electrical = f"{load:g} fF" if load is not None and set(ports) <= loaded else "none"
        rows.append({
            "ports": patterns,
            "direction": "in" if direction == "input" else "out",
            "bits": len(ports),
            "clock": clock,
            "period": period,
            "outside_max": group["max"],
            "outside_min": group["min"],
            "inside": period - group["max"],
            "inside_after_uncertainty": period - group["max"] - setup,
            "reference": "mean arrival" if group["reference"] else "clock pin",
            "electrical": electrical,
            "entry": budget_entry(entries, ports, mode, f"{direction}_ns"),
        })
    budgeted = {port for group in delays.values() for port in group["ports"]}
    clock_ports = {port for period, port in clocks.values()}
    others = []
    for pin in pins:
        if pin in budgeted:
            continue
        reason = "clock" if pin in clock_ports else "case analysis" if pin in cases else "no delay"
        others.append((pin, reason))
    return {"clocks": clocks, "uncertainty": uncertainty, "rows": rows, "others": others,
            "driver": driver, "load": load}


def read_latency(pairs):
    latency = {}
    for pair in pairs:
        corner, separator, path = pair.partition("=")
        if not separator or corner not in CORNERS:
            raise BudgetError(f"--latency wants CORNER=PATH with a corner of {'/'.join(CORNERS)}, not {pair}")
        with open(path) as file:
            text = file.read().strip()
        try:
            latency[corner] = float(text)
        except ValueError:
            raise BudgetError(f"{path}: cannot read a latency from '{text[:40]}'") from None
    missing = [corner for corner in CORNERS if corner not in latency]
    if missing:
        raise BudgetError(f"no latency given for {', '.join(missing)}")
    return latency


def merge_modes(results):
    """Rows that are the same in several modes, with those modes named once."""
    merged = []
    for mode, result in results.items():
        for row in result["rows"]:
            for earlier in merged:
                if {k: v for k, v in earlier.items() if k != "modes"} == row:
                    earlier["modes"].append(mode)
                    break
            else:
                merged.append(dict(row, modes=[mode]))
    return merged


def number(value):
    return f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def write_outputs(args, results, entries, latency):
    rows = merge_modes(results)
    first = next(iter(results.values()))
    lines = [f"{args.level} port budgets",
             f"written by flow/budgets.py from {args.sdc} and {args.config}", ""]

    periods = {}
    for mode, result in results.items():
        for name, (period, port) in result["clocks"].items():
            setup = clock_uncertainty(result["uncertainty"], name, "setup")
            hold = clock_uncertainty(result["uncertainty"], name, "hold")
            periods.setdefault((name, port, period, setup, hold), []).append(mode)
    for (name, port, period, setup, hold), modes in periods.items():
        lines.append(f"Clock {name} at pin {port} has a period of {number(period)} ps in {', '.join(modes)}, "
                     f"with {number(setup)} ps of setup and {number(hold)} ps of hold uncertainty.")
    if any(row["reference"] == "mean arrival" for row in rows):
        lines.append("The delays count from the mean clock arrival at the partition's registers, so the top's "
                     "registers at the other end of each path are assumed to be clocked at that arrival. "
                     "The routed partition has it at " +
                     ", ".join(f"{number(latency[corner])} ps at {corner}" for corner in CORNERS) +
                     " after its clock pin.")
    load = f"{first['load']:g} fF" if first["load"] is not None else "no load"
    lines.append(f"Inputs are driven by {first['driver'] or 'no cell'}, and outputs drive {load}.")
    lines.append("")

    header = ["Modes", "Ports", "Dir", "Bits", "Period", "Outside max", "Outside min", "Inside",
              "After uncertainty", "Driver or load", "Entry"]
    body = [[", ".join(row["modes"]), row["ports"], row["direction"], row["bits"], number(row["period"]),
             number(row["outside_max"]), number(row["outside_min"]), number(row["inside"]),
             number(row["inside_after_uncertainty"]), row["electrical"], row["entry"]] for row in rows]
    lines += table(header, body)
    lines.append("")
    lines.append("Times are in ps. Inside is the period less the outside delay, and the last time also "
                 "takes off the setup uncertainty.")

    unbudgeted = {}
    for mode, result in results.items():
        for pin, reason in result["others"]:
            unbudgeted.setdefault((pin.split("[")[0], reason), set()).add(mode)
    if unbudgeted:
        lines.append("Pins without a port delay: " + ", ".join(
            f"{name} ({reason}{'' if len(modes) == len(results) else ' in ' + ', '.join(sorted(modes))})"
            for (name, reason), modes in sorted(unbudgeted.items())) + ".")
    lines.append("")

    lines.append("Budget entries of the sign-off configuration, in ns and fF")
    lines.append("")
    entry_rows = []
    for entry in entries:
        entry_rows.append([entry["name"], ", ".join(entry.get("modes", ["all"])),
                           ", ".join(f"{v:g}" for v in entry["input_ns"]) if "input_ns" in entry else "",
                           ", ".join(f"{v:g}" for v in entry["output_ns"]) if "output_ns" in entry else "",
                           entry.get("driver", ""), f"{entry['load_ff']:g}" if "load_ff" in entry else ""])
    lines += table(["Entry", "Modes", "Input", "Output", "Driver", "Load"], entry_rows)

    with open(args.text, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["partition", "modes", "ports", "direction", "bits", "clock", "period_ps",
                         "outside_max_ps", "outside_min_ps", "inside_ps", "inside_after_uncertainty_ps",
                         "reference"] + [f"latency_{corner}_ps" for corner in CORNERS] +
                        ["driver_or_load", "entry"])
        for row in rows:
            writer.writerow([args.level, " ".join(row["modes"]), row["ports"], row["direction"], row["bits"],
                             row["clock"], number(row["period"]), number(row["outside_max"]),
                             number(row["outside_min"]), number(row["inside"]),
                             number(row["inside_after_uncertainty"]), row["reference"]] +
                            [number(latency[corner]) if row["reference"] == "mean arrival" else "0.0"
                             for corner in CORNERS] + [row["electrical"], row["entry"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--lef", required=True, help="the partition's abstract LEF, for its pins")
    parser.add_argument("--latency", nargs="+", required=True, help="CORNER=FILE of the mean register arrival")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        pins = read_lef_pins(args.lef, args.level)
        modes, entries = read_config(args.config)
        results = {mode: mode_budgets(args.sdc, mode, variables, pins, entries)
                   for mode, variables in modes}
        if not any(result["rows"] for result in results.values()):
            raise BudgetError(f"{args.sdc} sets no port delay")
        latency = read_latency(args.latency)
        write_outputs(args, results, entries, latency)
    except (BudgetError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"BUDGETS FAIL: {args.level}: {error}")
        sys.exit(1)
    print(f"{args.level} budgets: {len(merge_modes(results))} rows in {args.text}")


if __name__ == "__main__":
    main()
