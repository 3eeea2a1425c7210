#!/usr/bin/env python3
"""Power measurements and shares"""

import argparse
import csv
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = ROOT
BENCH = "tb/regnitz_rrg_tb.sv"
BENCH_TOP = "regnitz_rrg_tb"
SIMULATOR_SCOPE = "regnitz_rrg_tb.dut"
ANALYSIS_SCOPE = "regnitz_rrg_tb/dut"
PERIOD_NS = 0.8333
CORNER = "TT, 0.7 V, 25 C"
FULL_LOAD = "workload"
MEASUREMENTS = (("full load", FULL_LOAD), ("idle", "idle"), ("partial load", "partial"))
LIMITS_PCT = {"idle": 12.0, "partial": 40.0}
LEAST_ANNOTATED_PCT = 95.0
TABLE = "power_table.csv"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")

# Lines of the timer's reports
NUMBER = r"(-?\d+\.\d+e[-+]\d+)"
FIGURE = re.compile(r"^FIGURE activity_(start|end)_ns ([\d.]+)$")
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\d.]+%$")
INSTANCE_ROW = re.compile(rf"^{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$")
ANNOTATION_ROW = re.compile(r"^(saif|unannotated)\s+(\d+)$")
REPORT_FURNITURE = re.compile(r"^(|Annotated \d+ pin activities\.|Group\s+Internal\s+Switching\s+Leakage\s+Total"
                              r"|Internal\s+Switching\s+Leakage\s+Total|(Power\s+){3}Power \(Watts\)|-+"
                              r"|([\d.]+%\s*){3})$")
SECTION_START = re.compile(r"^power: (\w+) from ")
SRAM_COUNT = re.compile(r"^power: (\d+) SRAM instances$")
ESCAPED = re.compile(r"\\([^\[\]])")


class PowerError(Exception):
    pass


def progress(text):
    print(f"power_shares: {text}", flush=True)


def run(command, log, timeout, env=None, cwd=None):
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=timeout,
                                env=dict(os.environ, **(env or {})), cwd=cwd)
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

def write_netlist(def_file, work, threads, timeout):
    netlist = os.path.join(work, "netlist.v")
    progress(f"writing the netlist of {def_file}")
    run(["openroad", "-no_splash", "-exit", "-threads", str(threads), os.path.join(ROOT, "scripts", "write_netlist.tcl")],
        os.path.join(work, "write_netlist.log"), timeout,
        {"LAYOUT_DEF": def_file, "NETLIST_OUT": netlist, "THREADS": str(threads)})
    return netlist


def write_file_list(netlist, work):
    cells = os.path.join(work, "cells.v")
    cell_models.write_models(cell_models.KIT_FOLDER, [os.path.join(SOURCE, "tb", "cells")], cells)
    files = [os.path.join(SOURCE, BENCH), netlist, cells]
    files += sorted(glob.glob(os.path.join(SOURCE, "tb", "cells", "*.v")))
    files += sorted(glob.glob(os.path.join(SOURCE, "tb", "macros", "*.v")))
    for path in files:
        if not os.path.isfile(path):
            raise PowerError(f"missing file {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return file_list


def simulate(simulator, file_list, test, work, threads, timeout):
    plusargs = [f"+test={test}", f"+period_ns={PERIOD_NS}"]
    threads_env = {"SIM_THREADS": str(threads)}

    # Run the test whole, which must pass and marks the window
    log = os.path.join(work, f"{test}.log")
    progress(f"{test}: running the testbench on the netlist")
    command = shlex.split(simulator)
    if os.path.isfile(command[0]):
        command[0] = os.path.abspath(command[0])
    command += ["--top", BENCH_TOP, "--files", file_list]
    run(command + ["--log", log] + plusargs, log + ".run", timeout, threads_env, SOURCE)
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
        activity_log + ".run", timeout, threads_env, SOURCE)
    return readable_saif(saif), window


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

def parse_report(output, names, log):
    """Read each run's group table and SRAM rows, and fail on any line it does not know"""
    sram_count = None
    results = {}
    current = None
    for line in output.splitlines():
        line = line.strip()
        if current is None:
            count = SRAM_COUNT.match(line)
            if count:
                sram_count = int(count.group(1))
            start = SECTION_START.match(line)
            if start:
                current = start.group(1)
                if current in results:
                    raise PowerError(f"the power report holds {current} twice, see {log}")
                results[current] = {"groups": {}, "srams": {}, "done": False}
            continue
        figures = results[current]
        if line == f"power: {current} done":
            figures["done"] = True
            current = None
            continue
        group = GROUP_ROW.match(line)
        instance = INSTANCE_ROW.match(line)
        annotation = ANNOTATION_ROW.match(line)
        if group and group.group(1) in GROUPS + ("Total",):
            figures["groups"][group.group(1)] = [float(value) for value in group.groups()[1:]]
        elif instance:
            figures["srams"][instance.group(5)] = [float(value) for value in instance.groups()[:4]]
        elif annotation:
            figures[annotation.group(1)] = int(annotation.group(2))
        elif not REPORT_FURNITURE.match(line):
            raise PowerError(f"unexpected line in the power report of {current}: '{line}', see {log}")

    # Check that every run is whole and adds up
    if not sram_count:
        raise PowerError(f"the power report gives no SRAM count, see {log}")
    for name in names:
        figures = results.get(name)
        if figures is None or not figures["done"]:
            raise PowerError(f"the power report of {name} is missing or cut short, see {log}")
        missing = [key for key in GROUPS + ("Total",) if key not in figures["groups"]]
        missing += [key for key in ("saif", "unannotated") if key not in figures]
        if missing:
            raise PowerError(f"the power report of {name} lacks {', '.join(missing)}, see {log}")
        if len(figures["srams"]) != sram_count:
            raise PowerError(f"the power report of {name} lists {len(figures['srams'])} of {sram_count} SRAMs, see {log}")
        groups = figures["groups"]
        checks = [(f"{group} row", sum(values[:3]), values[3]) for group, values in groups.items()]
        checks.append(("group total", sum(groups[group][3] for group in GROUPS), groups["Total"][3]))
        checks.append(("SRAM rows", sum(values[3] for values in figures["srams"].values()), groups["Macro"][3]))
        for what, parts, whole in checks:
            if abs(parts - whole) > 1e-4 * abs(whole) + 1e-8:
                raise PowerError(f"the power report of {name} does not add up: {what} {parts:.6e} W "
                                 f"against {whole:.6e} W, see {log}")
    return results


def analyse(def_file, spef_file, activities, work, threads, timeout):
    env = {"LAYOUT_DEF": def_file, "ACTIVITY_SCOPE": ANALYSIS_SCOPE, "THREADS": str(threads),
           "ACTIVITY_FILES": " ".join(f"{name} {path}" for name, path in activities.items())}
    if spef_file:
        env["SPEF_FILE"] = spef_file
    progress(f"analysing power at {CORNER}")
    log = os.path.join(work, "power.log")
    output = run(["openroad", "-no_splash", "-exit", "-threads", str(threads), os.path.join(ROOT, "scripts", "power.tcl")],
                 log, timeout, env)
    return parse_report(output, list(activities), log)


def write_table(rows, path):
    columns = ["measurement", "bench_run", "window_ns", "corner", "parasitics", "standard_cells_mw", "clock_tree_mw",
               "srams_mw", "block_mw", "share_of_full_load_pct", "limit_pct", "result"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)

    # Print the same table
    progress(f"power at {CORNER}, {rows[0]['parasitics']} parasitics, written to {path}")
    progress(f"{'measurement':<13} {'run':<9} {'cells mW':>9} {'clock tree mW':>14} {'SRAMs mW':>9} "
             f"{'block mW':>9} {'share %':>8} {'limit %':>8}  result")
    for row in rows:
        progress(f"{row['measurement']:<13} {row['bench_run']:<9} {row['standard_cells_mw']:>9} "
                 f"{row['clock_tree_mw']:>14} {row['srams_mw']:>9} {row['block_mw']:>9} "
                 f"{row['share_of_full_load_pct']:>8} {row['limit_pct'] or '-':>8}  {row['result'] or '-'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--spef", help="parasitics of a routed DEF; placement estimates otherwise")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "power"))
    parser.add_argument("--threads", type=int, default=3, help="threads for each tool run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--source", default=ROOT, help="folder that holds the testbench and its cases")
    arguments = parser.parse_args()
    global SOURCE
    SOURCE = os.path.abspath(arguments.source)
    arguments.work = os.path.abspath(arguments.work)

    # Remove the last table, so that a failed run leaves none
    table = os.path.join(arguments.work, TABLE)
    if os.path.exists(table):
        os.remove(table)

    if not arguments.simulator:
        raise PowerError("no simulation script: give --simulator or set SIMULATE")
    for path in filter(None, (arguments.def_file, arguments.spef)):
        if not os.path.isfile(path):
            raise PowerError(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)
    def_file = os.path.abspath(arguments.def_file)
    spef_file = os.path.abspath(arguments.spef) if arguments.spef else None

    netlist = write_netlist(def_file, arguments.work, arguments.threads, arguments.timeout)
    file_list = write_file_list(netlist, arguments.work)
    activities = {}
    windows = {}
    for _, test in MEASUREMENTS:
        activities[test], windows[test] = simulate(arguments.simulator, file_list, test, arguments.work,
                                                   arguments.threads, arguments.timeout)
    results = analyse(def_file, spef_file, activities, arguments.work, arguments.threads, arguments.timeout)

    # Split each run into standard cells, their clock tree, and the SRAMs
    cell_mw = {}
    for _, test in MEASUREMENTS:
        groups = results[test]["groups"]
        annotated = 100.0 * results[test]["saif"] / (results[test]["saif"] + results[test]["unannotated"])
        cell_mw[test] = 1000.0 * (groups["Total"][3] - groups["Macro"][3])
        progress(f"{test}: standard cells {cell_mw[test]:.3f} mW, clock tree {1000.0 * groups['Clock'][3]:.3f} mW, "
                 f"SRAMs {1000.0 * groups['Macro'][3]:.3f} mW, {annotated:.1f}% of pins annotated")
        if annotated < LEAST_ANNOTATED_PCT:
            raise PowerError(f"{test}: only {annotated:.1f}% of pins have activity, too few to decide")
    if cell_mw[FULL_LOAD] <= 0.0:
        raise PowerError("full load gives no standard-cell power")

    # List what each SRAM draws in idle
    for name, values in sorted(results["idle"]["srams"].items()):
        plain_name = name.replace("\\", "")
        progress(f"idle: SRAM {plain_name} {1000.0 * values[3]:.3f} mW, of which leakage {1000.0 * values[2]:.3f} mW")

    # Judge the shares and write the table
    rows = []
    failures = 0
    for measurement, test in MEASUREMENTS:
        groups = results[test]["groups"]
        share = 100.0 * cell_mw[test] / cell_mw[FULL_LOAD]
        limit = LIMITS_PCT.get(test)
        result = ""
        if limit is not None:
            result = "pass" if share <= limit else "FAIL"
            failures += share > limit
        rows.append({
            "measurement": measurement, "bench_run": test,
            "window_ns": f"{windows[test]['start']:.1f}-{windows[test]['end']:.1f}",
            "corner": CORNER, "parasitics": "extracted" if spef_file else "placement estimate",
            "standard_cells_mw": f"{cell_mw[test]:.3f}", "clock_tree_mw": f"{1000.0 * groups['Clock'][3]:.3f}",
            "srams_mw": f"{1000.0 * groups['Macro'][3]:.3f}", "block_mw": f"{1000.0 * groups['Total'][3]:.3f}",
            "share_of_full_load_pct": f"{share:.1f}", "limit_pct": "" if limit is None else f"{limit:.0f}",
            "result": result})
    write_table(rows, table)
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
