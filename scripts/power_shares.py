#!/usr/bin/env python3
"""Idle and partial-load power shares"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/regnitz_rrg_tb.sv"
BENCH_TOP = "regnitz_rrg_tb"
SIMULATOR_SCOPE = "regnitz_rrg_tb.dut"
ANALYSIS_SCOPE = "regnitz_rrg_tb/dut"
PERIOD_NS = 0.8333
FULL_LOAD = "workload"
LIMITS_PCT = {"idle": 12.0, "partial": 40.0}
LEAST_ANNOTATED_PCT = 95.0
FIGURE = re.compile(r"^FIGURE activity_(start|end)_ns ([\d.]+)$")
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%$")
ANNOTATION_ROW = re.compile(r"^(saif|unannotated)\s+(\d+)$")
ESCAPED = re.compile(r"\\([^\[\]])")


class PowerError(Exception):
    pass


def progress(text):
    print(f"power_shares: {text}", flush=True)


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=timeout,
                                env=dict(os.environ, **(env or {})))
    except FileNotFoundError:
        raise PowerError(f"no command {command[0]}")
    except subprocess.TimeoutExpired:
        raise PowerError(f"{command[0]} still running after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise PowerError(f"{os.path.basename(command[0])} failed with exit {result.returncode}: {' | '.join(tail)}")
    return result.stdout


# Netlist and simulation

def write_netlist(def_file, work, timeout):
    netlist = os.path.join(work, "netlist.v")
    progress(f"writing the netlist of {def_file}")
    run(["openroad", "-no_splash", "-exit", "-threads", "3", os.path.join(ROOT, "scripts", "write_netlist.tcl")],
        os.path.join(work, "write_netlist.log"), timeout, {"LAYOUT_DEF": def_file, "NETLIST_OUT": netlist})
    return netlist


def write_file_list(netlist, work):
    cells = os.path.join(work, "cells.v")
    cell_models.write_models(cell_models.KIT_FOLDER, [os.path.join(ROOT, "tb", "cells")], cells)
    files = [os.path.join(ROOT, BENCH), netlist, cells]
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    for path in files:
        if not os.path.isfile(path):
            raise PowerError(f"missing file {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return file_list


def simulate(simulator, file_list, test, work, timeout):
    plusargs = [f"+test={test}", f"+period_ns={PERIOD_NS}"]

    # Run the test whole, which must pass and marks the window
    log = os.path.join(work, f"{test}.log")
    progress(f"{test}: running the testbench on the netlist")
    command = shlex.split(simulator) + ["--top", BENCH_TOP, "--files", file_list]
    run(command + ["--log", log] + plusargs, log + ".run", timeout)
    window = {}
    passed = False
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            match = FIGURE.match(line)
            if match:
                window[match.group(1)] = float(match.group(2))
            passed = passed or line == "BENCH PASS"
            if line == "BENCH FAIL":
                raise PowerError(f"{test} fails on the netlist, see {log}")
    if not passed or set(window) != {"start", "end"} or window["end"] <= window["start"]:
        raise PowerError(f"{test} gives no pass or no activity window in {log}")
    progress(f"{test}: passes, window {window['start']:.1f} to {window['end']:.1f} ns")

    # Run it again up to the end of the window, recording activity inside it
    saif = os.path.join(work, f"{test}.saif")
    activity_log = os.path.join(work, f"{test}_activity.log")
    progress(f"{test}: recording activity")
    run(command + ["--log", activity_log, "--activity", saif, "--scope", SIMULATOR_SCOPE,
                   "--from-ns", f"{window['start']:.1f}", "--to-ns", f"{window['end']:.1f}"] + plusargs,
        activity_log + ".run", timeout)
    return readable_saif(saif)


def readable_saif(saif):
    # Take the escapes off the instance names but keep those of brackets, as the timer writes them
    readable = saif.replace(".saif", "_names.saif")
    instances = 0
    with open(saif) as source, open(readable, "w") as target:
        for line in source:
            if line.startswith("(INSTANCE "):
                line = ESCAPED.sub(r"\1", line)
                instances += 1
            target.write(line)
    if instances < 2:
        raise PowerError(f"{saif} holds no cell instances")
    progress(f"{os.path.basename(saif)}: {instances} instances")
    return readable


# Power analysis

def analyse(def_file, spef_file, activities, work, timeout):
    env = {"LAYOUT_DEF": def_file, "ACTIVITY_SCOPE": ANALYSIS_SCOPE,
           "ACTIVITY_FILES": " ".join(f"{name} {path}" for name, path in activities.items())}
    if spef_file:
        env["SPEF_FILE"] = spef_file
    progress("analysing power at TT")
    log = os.path.join(work, "power.log")
    output = run(["openroad", "-no_splash", "-exit", "-threads", "3", os.path.join(ROOT, "scripts", "power.tcl")],
                 log, timeout, env)

    results = {}
    current = None
    for line in output.splitlines():
        line = line.strip()
        start = re.match(r"^power: (\w+) from ", line)
        if start:
            current = start.group(1)
            results[current] = {}
            continue
        if current is None:
            continue
        group = GROUP_ROW.match(line)
        if group:
            results[current][group.group(1)] = float(group.group(5))
        annotation = ANNOTATION_ROW.match(line)
        if annotation:
            results[current][annotation.group(1)] = int(annotation.group(2))
        if line == f"power: {current} done":
            current = None
    for name in activities:
        missing = {"Total", "Macro", "saif", "unannotated"} - set(results.get(name, {}))
        if missing:
            raise PowerError(f"the power report of {name} lacks {', '.join(sorted(missing))}, see {log}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--spef", help="parasitics of a routed DEF; placement estimates otherwise")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "power"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()
    if not arguments.simulator:
        raise PowerError("no simulation script: give --simulator or set SIMULATE")
    for path in filter(None, (arguments.def_file, arguments.spef)):
        if not os.path.isfile(path):
            raise PowerError(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)
    def_file = os.path.abspath(arguments.def_file)
    spef_file = os.path.abspath(arguments.spef) if arguments.spef else None

    netlist = write_netlist(def_file, arguments.work, arguments.timeout)
    file_list = write_file_list(netlist, arguments.work)
    activities = {}
    for test in ("idle", "partial", FULL_LOAD):
        activities[test] = simulate(arguments.simulator, file_list, test, arguments.work, arguments.timeout)
    results = analyse(def_file, spef_file, activities, arguments.work, arguments.timeout)

    # Take the SRAMs off the total
    cell_mw = {}
    for test, figures in results.items():
        annotated = 100.0 * figures["saif"] / (figures["saif"] + figures["unannotated"])
        cell_mw[test] = 1000.0 * (figures["Total"] - figures["Macro"])
        progress(f"{test}: standard cells {cell_mw[test]:.3f} mW (total {1000.0 * figures['Total']:.3f} mW, "
                 f"SRAMs {1000.0 * figures['Macro']:.3f} mW), {annotated:.1f}% of pins annotated")
        if annotated < LEAST_ANNOTATED_PCT:
            raise PowerError(f"{test}: only {annotated:.1f}% of pins have activity, too few to decide")
    if cell_mw[FULL_LOAD] <= 0.0:
        raise PowerError("full load gives no standard-cell power")

    failures = 0
    for test, limit in LIMITS_PCT.items():
        share = 100.0 * cell_mw[test] / cell_mw[FULL_LOAD]
        passed = share <= limit
        failures += not passed
        progress(f"{test}: {share:.1f}% of full load (limit {limit:.0f}%){'' if passed else ' FAIL'}")
    if failures:
        progress(f"FAIL {failures} power shares over their limits")
        return 1
    progress("both power shares within their limits")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, cell_models.ModelError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
