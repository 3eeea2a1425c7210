#!/usr/bin/env python3
"""Power measurements and shares"""

import argparse
import concurrent.futures
import csv
import glob
import math
import os
import re
import shlex
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = ROOT
BENCH = "tb/regnitz_rrg_tb.sv"
BENCH_TOP = "regnitz_rrg_tb"
SIMULATOR_SCOPE = "regnitz_rrg_tb.dut"
ANALYSIS_SCOPE = "regnitz_rrg_tb/dut"
CORNER = "TT, 0.7 V, 25 C"
FULL_LOAD = "workload"
MEASUREMENTS = (("full load", FULL_LOAD), ("idle", "idle"), ("partial load", "partial"))
LIMITS_PCT = {"idle": 12.0, "partial": 40.0}
BLOCK_LIMITS_MW = {FULL_LOAD: 84.0, "idle": 7.0, "partial": 32.0}
LEAST_ANNOTATED_PCT = 95.0

# Speed grades
# One layout serves both grades, and the limits are the same for each. A grade's SDC sets the
# core period, which must equal the one here.
class Grade:
    def __init__(self, name, label, period_ns, sdc):
        self.name = name
        self.label = label
        self.period_ns = period_ns
        self.sdc = sdc
        self.table = f"power_table_{label}.csv"


GRADES = {
    "1.2": Grade("1.2 GHz", "1200", 0.8333, "regnitz_rrg_func.sdc"),
    "1.3": Grade("1.3 GHz", "1300", 0.7692, "regnitz_rrg_1300_func.sdc"),
}
SDC_PERIOD = re.compile(r"^\s*set\s+core_period\s+([\d.]+)\s*$", re.MULTILINE)

MEASURED_COLUMNS = ["grade", "clock_period_ns", "simulated_period_ns", "measurement", "bench_run", "window_ns",
                    "corner", "parasitics", "standard_cells_mw", "clock_tree_mw", "srams_mw", "block_mw"]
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
CLOCK_PERIOD = re.compile(r"^power: clk period ([\d.]+)$")
ESCAPED = re.compile(r"\\([^\[\]])")

# Lines of the activity file
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SAIF_CLOCK = re.compile(r"^\(clk \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)")
SAIF_TIME = re.compile(r"\((T0|T1|TX|TZ) (\d+)\)")


class PowerError(Exception):
    pass


OUTPUT = threading.Lock()


def progress(text):
    with OUTPUT:
        sys.stdout.write(f"power_shares: {text}\n")
        sys.stdout.flush()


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


def simulate(simulator, file_list, test, grade, work, threads, timeout):
    plusargs = [f"+test={test}", f"+period_ns={grade.period_ns}"]
    threads_env = {"SIM_THREADS": str(threads)}

    # Run the test whole, which must pass and marks the window
    log = os.path.join(work, f"{test}.log")
    progress(f"{grade.name} {test}: running the testbench on the netlist at {grade.period_ns} ns")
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
                raise PowerError(f"{test} fails on the netlist at {grade.period_ns} ns, see {log}")
    if not passed or set(window) != {"start", "end"} or window["end"] <= window["start"]:
        raise PowerError(f"{test} gives no pass or no activity window in {log}")
    progress(f"{grade.name} {test}: passes, window {window['start']:.1f} to {window['end']:.1f} ns")

    # Run it again up to the end of the window, recording activity inside it
    saif = os.path.join(work, f"{test}.saif")
    activity_log = os.path.join(work, f"{test}_activity.log")
    progress(f"{grade.name} {test}: recording activity")
    run(command + ["--log", activity_log, "--activity", saif, "--scope", SIMULATOR_SCOPE,
                   "--from-ns", f"{window['start']:.1f}", "--to-ns", f"{window['end']:.1f}"] + plusargs,
        activity_log + ".run", timeout, threads_env, SOURCE)
    readable, simulated_ps = readable_saif(saif, grade)
    return readable, window, simulated_ps


def simulated_period_ps(saif):
    """Clock period of the recorded window, from its length and the toggles of the block's clk port"""
    duration = None
    instances = 0
    with open(saif) as handle:
        for line in handle:
            if line.startswith("(INSTANCE "):
                instances += 1
                if instances > 2:
                    break
                continue
            match = SAIF_DURATION.match(line.strip())
            if match:
                duration = int(match.group(1))
            match = SAIF_CLOCK.match(line)
            if match and instances == 2 and duration:
                toggles = int(match.group(1))
                if toggles < 2:
                    raise PowerError(f"{saif}: clk does not toggle in the window")
                return round(2.0 * duration / toggles)
    raise PowerError(f"{saif} gives no window length or no clk net of the block")


def readable_saif(saif, grade):
    # Take the escapes off the instance names but keep those of brackets, as the timer writes them
    readable = saif.replace(".saif", "_names.saif")

    # Scale the times to the grade's period
    # The simulator resolves the half period to 1 ps, so clk runs at 834 ps for 833.3 and at 770 ps
    # for 769.2. Every time in the file is scaled so that each cycle of activity lasts the grade's
    # period, with the toggle counts left as they are.
    simulated_ps = simulated_period_ps(saif)
    grade_ps = 1000.0 * grade.period_ns
    if abs(simulated_ps - grade_ps) > 1.0:
        raise PowerError(f"{saif}: clk runs at {simulated_ps} ps in the simulation, not at the {grade_ps:.1f} ps "
                         f"of {grade.name}")
    scale = grade_ps / simulated_ps
    progress(f"{grade.name} {os.path.basename(saif)}: clk at {simulated_ps} ps in the simulation, times scaled by "
             f"{scale:.5f} to {grade_ps:.1f} ps")

    def scaled(match):
        return f"({match.group(1)} {round(int(match.group(2)) * scale)})"

    instances = 0
    with open(saif) as source, open(readable, "w") as target:
        for line in source:
            if line.startswith("(INSTANCE "):
                line = ESCAPED.sub(r"\1", line)
                instances += 1
            elif SAIF_DURATION.match(line.strip()):
                duration = int(SAIF_DURATION.match(line.strip()).group(1))
                line = f"(DURATION {round(duration * scale)})\n"
            elif "(T0 " in line:
                line = SAIF_TIME.sub(scaled, line)
            target.write(line)
    if instances < 2:
        raise PowerError(f"{saif} holds no cell instances")
    progress(f"{grade.name} {os.path.basename(saif)}: {instances} instances")
    return readable, simulated_ps


# Power analysis

def parse_report(output, names, grade, log):
    """Read each run's group table and SRAM rows, and fail on any line it does not know"""
    sram_count = None
    clock_ps = None
    results = {}
    current = None
    for line in output.splitlines():
        line = line.strip()
        if current is None:
            count = SRAM_COUNT.match(line)
            if count:
                sram_count = int(count.group(1))
            period = CLOCK_PERIOD.match(line)
            if period:
                clock_ps = float(period.group(1))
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

    # Check the clock and that every run is whole and adds up
    if clock_ps is None:
        raise PowerError(f"the power report gives no clk period, see {log}")
    if abs(clock_ps - 1000.0 * grade.period_ns) > 0.05:
        raise PowerError(f"the power analysis clocks clk at {clock_ps} ps, not at the "
                         f"{1000.0 * grade.period_ns:.1f} ps of {grade.name}, see {log}")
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


def grade_constraints(grade):
    sdc = os.path.join(ROOT, "constraints", grade.sdc)
    if not os.path.isfile(sdc):
        raise PowerError(f"missing constraints {sdc}")
    with open(sdc) as handle:
        periods = SDC_PERIOD.findall(handle.read())
    if len(periods) != 1 or abs(float(periods[0]) - 1000.0 * grade.period_ns) > 0.05:
        raise PowerError(f"{sdc} sets core_period {' and '.join(periods) or 'nowhere'}, not the "
                         f"{1000.0 * grade.period_ns:.1f} ps of {grade.name}")
    return sdc


def analyse(def_file, spef_file, activities, grade, work, threads, timeout):
    env = {"LAYOUT_DEF": def_file, "SDC_FILE": grade_constraints(grade), "ACTIVITY_SCOPE": ANALYSIS_SCOPE,
           "THREADS": str(threads), "ACTIVITY_FILES": " ".join(f"{name} {path}" for name, path in activities.items())}
    if spef_file:
        env["SPEF_FILE"] = spef_file
    progress(f"{grade.name}: analysing power at {CORNER}")
    log = os.path.join(work, "power.log")
    output = run(["openroad", "-no_splash", "-exit", "-threads", str(threads), os.path.join(ROOT, "scripts", "power.tcl")],
                 log, timeout, env)
    return parse_report(output, list(activities), grade, log)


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
        grade = None
        names = {measurement: test for measurement, test in MEASUREMENTS}
        grades = {known.name: known for known in GRADES.values()}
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
            grade = check_grade(row, grades, grade, path)
            rows[test] = row
    missing = [measurement for measurement, test in MEASUREMENTS if test not in rows]
    if missing:
        raise PowerError(f"{path} lacks the row of {', '.join(missing)}")
    return rows, grade


def check_grade(row, grades, table_grade, path):
    """Return the grade of a row, which must be that of the rows before it and run at its period"""
    grade = grades.get(row["grade"])
    if grade is None:
        raise PowerError(f"{path}: {row['measurement']} is of grade '{row['grade']}', not of "
                         f"{' or '.join(grades)}")
    if table_grade is not None and grade is not table_grade:
        raise PowerError(f"{path} holds rows of {table_grade.name} and of {grade.name}")
    period = figure(row, "clock_period_ns", path)
    simulated = figure(row, "simulated_period_ns", path)
    if abs(period - grade.period_ns) > 1e-6:
        raise PowerError(f"{path}: {row['measurement']} is clocked at {row['clock_period_ns']} ns, not at the "
                         f"{grade.period_ns} ns of {grade.name}")
    if abs(simulated - grade.period_ns) > 0.001:
        raise PowerError(f"{path}: {row['measurement']} was simulated at {row['simulated_period_ns']} ns, more than "
                         f"1 ps from the {grade.period_ns} ns of {grade.name}")
    return grade


def report(rows, grade, source):
    progress(f"{grade.name}, clk {grade.period_ns} ns, power at {CORNER}, {rows[FULL_LOAD]['parasitics']} "
             f"parasitics, {source}")
    progress(f"{'measurement':<13} {'run':<9} {'cells mW':>9} {'clock tree mW':>14} {'SRAMs mW':>9} "
             f"{'share %':>8} {'limit %':>8} {'result':>6}  {'block mW':>9} {'limit mW':>9} {'result':>6}")
    for _, test in MEASUREMENTS:
        row = rows[test]
        progress(f"{row['measurement']:<13} {row['bench_run']:<9} {row['standard_cells_mw']:>9} "
                 f"{row['clock_tree_mw']:>14} {row['srams_mw']:>9} {row['share_of_full_load_pct']:>8} "
                 f"{row['limit_pct'] or '-':>8} {row['result'] or '-':>6}  {row['block_mw']:>9} "
                 f"{row['block_limit_mw']:>9} {row['block_result']:>6}")


def verdict(grade, failures):
    for text in failures:
        progress(f"FAIL {grade.name} {text}")
    limits = len(LIMITS_PCT) + len(BLOCK_LIMITS_MW)
    if failures:
        progress(f"FAIL {grade.name}: {len(failures)} of {limits} power limits missed")
        return 1
    progress(f"{grade.name}: all {limits} power limits met: both shares and the three block totals")
    return 0


def measure_grade(arguments, grade, def_file, spef_file, file_list, threads):
    work = os.path.join(arguments.work, grade.label)
    os.makedirs(work, exist_ok=True)
    activities = {}
    windows = {}
    simulated_ps = {}
    for _, test in MEASUREMENTS:
        activities[test], windows[test], simulated_ps[test] = simulate(arguments.simulator, file_list, test, grade,
                                                                       work, threads, arguments.timeout)
    results = analyse(def_file, spef_file, activities, grade, work, threads, arguments.timeout)

    # Split each run into standard cells, their clock tree, and the SRAMs
    rows = {}
    for measurement, test in MEASUREMENTS:
        groups = results[test]["groups"]
        annotated = 100.0 * results[test]["saif"] / (results[test]["saif"] + results[test]["unannotated"])
        cell_mw = 1000.0 * (groups["Total"][3] - groups["Macro"][3])
        progress(f"{grade.name} {test}: standard cells {cell_mw:.3f} mW, "
                 f"clock tree {1000.0 * groups['Clock'][3]:.3f} mW, SRAMs {1000.0 * groups['Macro'][3]:.3f} mW, "
                 f"{annotated:.1f}% of pins annotated")
        if annotated < LEAST_ANNOTATED_PCT:
            raise PowerError(f"{test}: only {annotated:.1f}% of pins have activity, too few to decide")
        rows[test] = {
            "grade": grade.name, "clock_period_ns": f"{grade.period_ns}",
            "simulated_period_ns": f"{simulated_ps[test] / 1000.0:.3f}", "measurement": measurement, "bench_run": test,
            "window_ns": f"{windows[test]['start']:.1f}-{windows[test]['end']:.1f}",
            "corner": CORNER, "parasitics": "extracted" if spef_file else "placement estimate",
            "standard_cells_mw": f"{cell_mw:.3f}", "clock_tree_mw": f"{1000.0 * groups['Clock'][3]:.3f}",
            "srams_mw": f"{1000.0 * groups['Macro'][3]:.3f}", "block_mw": f"{1000.0 * groups['Total'][3]:.3f}"}

    # List what each SRAM draws in idle
    for name, values in sorted(results["idle"]["srams"].items()):
        plain_name = name.replace("\\", "")
        progress(f"{grade.name} idle: SRAM {plain_name} {1000.0 * values[3]:.3f} mW, of which leakage "
                 f"{1000.0 * values[2]:.3f} mW")

    # Judge the rounded figures, as a later --table run reads them
    failures = judge(rows, f"the measurement at {grade.name}")
    table = os.path.join(arguments.work, grade.table)
    write_table(rows, table)
    progress(f"{grade.name}: written to {table}")
    return rows, failures


def measure(arguments):
    global SOURCE
    SOURCE = os.path.abspath(arguments.source)
    arguments.work = os.path.abspath(arguments.work)
    grades = [GRADES[key] for key in dict.fromkeys(arguments.grade or GRADES)]

    # Remove the last tables, so that a failed run leaves none
    for grade in grades:
        table = os.path.join(arguments.work, grade.table)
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
    for grade in grades:
        grade_constraints(grade)

    # Measure the grades side by side on one netlist, splitting the threads between them
    netlist = write_netlist(def_file, arguments.work, arguments.threads, arguments.timeout)
    file_list = write_file_list(netlist, arguments.work)
    threads = max(1, arguments.threads // len(grades))
    progress(f"measuring {' and '.join(grade.name for grade in grades)} with {threads} threads"
             f"{' each' if len(grades) > 1 else ''}")
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(grades)) as pool:
        futures = {grade: pool.submit(measure_grade, arguments, grade, def_file, spef_file, file_list, threads)
                   for grade in grades}
        for grade, future in futures.items():
            try:
                outcomes[grade] = future.result()
            except (PowerError, cell_models.ModelError, OSError) as error:
                outcomes[grade] = error

    # Give each grade's table, then every verdict last
    for grade in grades:
        if not isinstance(outcomes[grade], Exception):
            report(outcomes[grade][0], grade, f"written to {os.path.join(arguments.work, grade.table)}")
    status = 0
    for grade in grades:
        if isinstance(outcomes[grade], Exception):
            progress(f"FAIL {grade.name}: {outcomes[grade]}")
            status = 1
        else:
            status |= verdict(grade, outcomes[grade][1])
    if status:
        progress(f"FAIL power not measured or over its limits at "
                 f"{' and '.join(grade.name for grade in grades if check_failed(outcomes[grade]))}")
    else:
        progress(f"power within every limit at {' and '.join(grade.name for grade in grades)}")
    return status


def check_failed(outcome):
    return isinstance(outcome, Exception) or bool(outcome[1])


def check_table(paths):
    status = 0
    for path in paths:
        progress(f"reading {path}")
        try:
            rows, grade = read_table(path)
            failures = judge(rows, path)
        except PowerError as error:
            progress(f"FAIL {error}")
            status = 1
            continue
        report(rows, grade, f"from {path}")
        status |= verdict(grade, failures)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF")
    parser.add_argument("--table", action="append", help="judge this power table instead of measuring (repeatable)")
    parser.add_argument("--grade", action="append", choices=sorted(GRADES),
                        help="speed grade to measure, in GHz (repeatable, default every grade)")
    parser.add_argument("--spef", help="parasitics of a routed DEF; placement estimates otherwise")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "power"))
    parser.add_argument("--threads", type=int, default=3, help="threads in all, shared between the grades")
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
