#!/usr/bin/env python3
"""Power measurements and shares"""

import argparse
import csv
import glob
import math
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
BLOCK_LIMITS_MW = {FULL_LOAD: 84.0, "idle": 7.0, "partial": 32.0}
LEAST_ANNOTATED_PCT = 95.0
TABLE = "power_table.csv"
MEASURED_COLUMNS = ["measurement", "bench_run", "window_ns", "corner", "parasitics", "standard_cells_mw",
                    "clock_tree_mw", "srams_mw", "block_mw"]
COLUMNS = MEASURED_COLUMNS + ["share_of_full_load_pct", "limit_pct", "result", "block_limit_mw", "block_result"]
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


# Limits and the table

def figure(row, column, source):
    text = row[column]
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{source}: {column} of {row['measurement']} is '{text}', not a number")
    if not math.isfinite(value) or value < 0.0:
        raise PowerError(f"{source}: {column} of {row['measurement']} is {text}, not a power")
    return value


def judge(rows, source):
    """Fill in the verdict columns of each row and return a line for every limit missed"""
    cell_mw = {}
    block_mw = {}
    for measurement, test in MEASUREMENTS:
        row = rows[test]
        cell_mw[test] = figure(row, "standard_cells_mw", source)
        block_mw[test] = figure(row, "block_mw", source)
        srams_mw = figure(row, "srams_mw", source)
        clock_mw = figure(row, "clock_tree_mw", source)

        # Check that the parts fit, allowing for the rounding of each figure to 1 uW
        if abs(cell_mw[test] + srams_mw - block_mw[test]) > 0.002:
            raise PowerError(f"{source}: {measurement} gives standard cells {row['standard_cells_mw']} mW and SRAMs "
                             f"{row['srams_mw']} mW, which do not add up to the block's {row['block_mw']} mW")
        if clock_mw > cell_mw[test] + 0.001:
            raise PowerError(f"{source}: {measurement} gives a clock tree of {row['clock_tree_mw']} mW, more than "
                             f"the {row['standard_cells_mw']} mW of all standard cells")
    if cell_mw[FULL_LOAD] <= 0.0:
        raise PowerError(f"{source}: full load gives no standard-cell power")

    failures = []
    for measurement, test in MEASUREMENTS:
        row = rows[test]
        share = 100.0 * cell_mw[test] / cell_mw[FULL_LOAD]
        limit = LIMITS_PCT.get(test)
        row["share_of_full_load_pct"] = f"{share:.1f}"
        row["limit_pct"] = "" if limit is None else f"{limit:.0f}"
        row["result"] = ""
        if limit is not None:
            row["result"] = "pass" if share <= limit else "FAIL"
            if share > limit:
                failures.append(f"{measurement}: standard cells at {share:.1f}% of full load, over the limit of "
                                f"{limit:.0f}%")

        block_limit = BLOCK_LIMITS_MW[test]
        row["block_limit_mw"] = f"{block_limit:.1f}"
        row["block_result"] = "pass" if block_mw[test] <= block_limit else "FAIL"
        if block_mw[test] > block_limit:
            failures.append(f"{measurement}: block at {row['block_mw']} mW, over the limit of {block_limit:.1f} mW")
    return failures


def write_table(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows[test] for _, test in MEASUREMENTS)


def read_table(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing table {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = reader.fieldnames or []
        missing = [column for column in MEASURED_COLUMNS if column not in columns]
        unknown = [column for column in columns if column not in COLUMNS]
        if missing:
            raise PowerError(f"{path} lacks the column{'s' * (len(missing) > 1)} {', '.join(missing)}")
        if unknown:
            raise PowerError(f"{path} has the unknown column{'s' * (len(unknown) > 1)} {', '.join(unknown)}")
        if len(set(columns)) != len(columns):
            raise PowerError(f"{path} names a column twice")
        rows = {}
        names = {measurement: test for measurement, test in MEASUREMENTS}
        for row in reader:
            if None in row or None in row.values():
                raise PowerError(f"{path} line {reader.line_num} does not have the {len(columns)} fields of the header")
            test = names.get(row["measurement"])
            if test is None or row["bench_run"] != test:
                raise PowerError(f"{path} line {reader.line_num} is no measurement of the check: "
                                 f"{row['measurement']}, run {row['bench_run']}")
            if test in rows:
                raise PowerError(f"{path} holds {row['measurement']} twice")
            if row["corner"] != CORNER:
                raise PowerError(f"{path}: {row['measurement']} is at {row['corner']}, not at {CORNER}")
            rows[test] = row
    missing = [measurement for measurement, test in MEASUREMENTS if test not in rows]
    if missing:
        raise PowerError(f"{path} lacks the row of {', '.join(missing)}")
    return rows


def report(rows, failures):
    progress(f"{'measurement':<13} {'run':<9} {'cells mW':>9} {'clock tree mW':>14} {'SRAMs mW':>9} "
             f"{'share %':>8} {'limit %':>8} {'result':>6}  {'block mW':>9} {'limit mW':>9} {'result':>6}")
    for _, test in MEASUREMENTS:
        row = rows[test]
        progress(f"{row['measurement']:<13} {row['bench_run']:<9} {row['standard_cells_mw']:>9} "
                 f"{row['clock_tree_mw']:>14} {row['srams_mw']:>9} {row['share_of_full_load_pct']:>8} "
                 f"{row['limit_pct'] or '-':>8} {row['result'] or '-':>6}  {row['block_mw']:>9} "
                 f"{row['block_limit_mw']:>9} {row['block_result']:>6}")

    # List every limit missed last
    for text in failures:
        progress(f"FAIL {text}")
    limits = len(LIMITS_PCT) + len(BLOCK_LIMITS_MW)
    if failures:
        progress(f"FAIL {len(failures)} of {limits} power limits missed")
        return 1
    progress(f"all {limits} power limits met: both shares and the three block totals")
    return 0


def measure(arguments):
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
    rows = {}
    for measurement, test in MEASUREMENTS:
        groups = results[test]["groups"]
        annotated = 100.0 * results[test]["saif"] / (results[test]["saif"] + results[test]["unannotated"])
        cell_mw = 1000.0 * (groups["Total"][3] - groups["Macro"][3])
        progress(f"{test}: standard cells {cell_mw:.3f} mW, clock tree {1000.0 * groups['Clock'][3]:.3f} mW, "
                 f"SRAMs {1000.0 * groups['Macro'][3]:.3f} mW, {annotated:.1f}% of pins annotated")
        if annotated < LEAST_ANNOTATED_PCT:
            raise PowerError(f"{test}: only {annotated:.1f}% of pins have activity, too few to decide")
        rows[test] = {
            "measurement": measurement, "bench_run": test,
            "window_ns": f"{windows[test]['start']:.1f}-{windows[test]['end']:.1f}",
            "corner": CORNER, "parasitics": "extracted" if spef_file else "placement estimate",
            "standard_cells_mw": f"{cell_mw:.3f}", "clock_tree_mw": f"{1000.0 * groups['Clock'][3]:.3f}",
            "srams_mw": f"{1000.0 * groups['Macro'][3]:.3f}", "block_mw": f"{1000.0 * groups['Total'][3]:.3f}"}

    # List what each SRAM draws in idle
    for name, values in sorted(results["idle"]["srams"].items()):
        plain_name = name.replace("\\", "")
        progress(f"idle: SRAM {plain_name} {1000.0 * values[3]:.3f} mW, of which leakage {1000.0 * values[2]:.3f} mW")

    # Judge the rounded figures, as a later --table run reads them
    failures = judge(rows, "the measurement")
    write_table(rows, table)
    progress(f"power at {CORNER}, {rows[FULL_LOAD]['parasitics']} parasitics, written to {table}")
    return report(rows, failures)


def check_table(path):
    progress(f"reading {path}")
    rows = read_table(path)
    failures = judge(rows, path)
    progress(f"power at {CORNER}, {rows[FULL_LOAD]['parasitics']} parasitics, from {path}")
    return report(rows, failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF")
    parser.add_argument("--table", help="judge this power table instead of measuring")
    parser.add_argument("--spef", help="parasitics of a routed DEF; placement estimates otherwise")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "power"))
    parser.add_argument("--threads", type=int, default=3, help="threads for each tool run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--source", default=ROOT, help="folder that holds the testbench and its cases")
    arguments = parser.parse_args()
    if (arguments.def_file is None) == (arguments.table is None):
        parser.error("give either a DEF to measure or --table with a power table")
    if arguments.table:
        return check_table(arguments.table)
    return measure(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, cell_models.ModelError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
