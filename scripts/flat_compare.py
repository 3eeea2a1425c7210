#!/usr/bin/env python3
"""Slot pin slack: block timing model against flat timing"""

import argparse
import csv
import re
import sys
from collections import defaultdict

FAIL_MARGIN = 10.0
NOTE_MARGIN = 5.0

# Each slot must show paths through at least one pin of each group in both runs.
REQUIRED = {
    "func": ["composite_valid", "composite_start", "composite_link", "composite_sample", "symbol_valid",
             "symbol_index", "symbol_link", "symbol_ready", "residual_valid", "residual_start", "residual_link",
             "residual_sample", "psel", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"],
    "shift": ["scan_in", "scan_out"],
}

RUN = re.compile(r"run (flat|model) (func|shift) (slow|fast) (\S+)$")
SUMMARY = re.compile(r"summary setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) endpoints (\d+)$")
CLOCK = re.compile(r"clock (\S+) mean_arrival (\S+)$")
REGION = re.compile(r"region (\S+) setup_wns (\S+) hold_wns (\S+)$")
PIN = re.compile(r"pin (\S+) (input|output|bidirect|inout) (data|clock) setup (\S+) hold (\S+)$")
SLACK = re.compile(r"-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


def slack(text, path, number):
    if text == "none":
        return None
    if not SLACK.match(text):
        raise ReportError(f"{path}:{number}: slack '{text}' is no number")
    return float(text)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"missing report {path} ({error.strerror})")
    report = {"pins": {}, "regions": {}, "clocks": {}, "path": path}
    ended = False
    for number, line in enumerate(lines, 1):
        if ended:
            raise ReportError(f"{path}:{number}: line after the end: {line}")
        if match := RUN.match(line):
            report["run"] = match.groups()
        elif match := SUMMARY.match(line):
            values = match.groups()
            report["summary"] = {
                "setup_wns": slack(values[0], path, number), "setup_tns": float(values[1]),
                "hold_wns": slack(values[2], path, number), "hold_tns": float(values[3]),
                "endpoints": int(values[4])}
        elif match := CLOCK.match(line):
            report["clocks"][match.group(1)] = slack(match.group(2), path, number)
        elif match := REGION.match(line):
            name, setup, hold = match.groups()
            report["regions"][name] = (slack(setup, path, number), slack(hold, path, number))
        elif match := PIN.match(line):
            name, direction, kind, setup, hold = match.groups()
            if name in report["pins"]:
                raise ReportError(f"{path}:{number}: pin {name} twice")
            report["pins"][name] = {"direction": direction, "kind": kind,
                                    "setup": slack(setup, path, number), "hold": slack(hold, path, number)}
        elif line == "end":
            ended = True
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    for part in ("run", "summary"):
        if part not in report:
            raise ReportError(f"{path}: no {part} line")
    if not ended:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if not report["pins"]:
        raise ReportError(f"{path}: no slot pins")
    return report


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/", 1)[1])


def slot_of(pin):
    return pin.split("/", 1)[0]


def show(value):
    return "none" if value is None else f"{value:.2f}"


def compare(model, flat, rows, failures, notes):
    view_m, mode, corner, period = model["run"]
    view_f, mode_f, corner_f, period_f = flat["run"]
    run = f"{mode} {corner} {period}"
    if view_m != "model" or view_f != "flat" or (mode, corner, period) != (mode_f, corner_f, period_f):
        failures.append(f"{run}: reports {model['path']} and {flat['path']} are not one run's model and flat views")
        return None
    timed = defaultdict(set)
    compared = 0
    untimed = []
    worst_optimism = None
    worst_pessimism = None
    for pin in sorted(set(model["pins"]) | set(flat["pins"])):
        if pin not in model["pins"] or pin not in flat["pins"]:
            side = "model" if pin not in model["pins"] else "flat"
            failures.append(f"{run}: pin {pin} missing from the {side} report")
            continue
        entry_m = model["pins"][pin]
        entry_f = flat["pins"][pin]
        if entry_m["kind"] == "clock":
            continue
        for check in ("setup", "hold"):
            value_m = entry_m[check]
            value_f = entry_f[check]
            row = {"pin": pin, "mode": mode, "corner": corner, "period": period, "check": check,
                   "model_slack": show(value_m), "flat_slack": show(value_f), "difference": "", "status": "ok"}
            if value_m is None and value_f is None:
                row["status"] = "untimed"
                untimed.append(f"{pin} {check}")
            elif value_m is None or value_f is None:
                side = "model" if value_m is None else "flat"
                row["status"] = "no path"
                failures.append(f"{run}: {pin} {check} has no path in the {side} run "
                                f"(model {show(value_m)}, flat {show(value_f)})")
            else:
                difference = value_m - value_f
                row["difference"] = f"{difference:.2f}"
                compared += 1
                timed[(slot_of(pin), group_of(pin))].add(check)
                if worst_optimism is None or difference > worst_optimism[0]:
                    worst_optimism = (difference, pin, check)
                if worst_pessimism is None or difference < worst_pessimism[0]:
                    worst_pessimism = (difference, pin, check)
                if difference > FAIL_MARGIN:
                    row["status"] = "optimistic"
                    failures.append(f"{run}: {pin} {check}: the model is {difference:.2f} ps more optimistic "
                                    f"than flat (model {value_m:.2f}, flat {value_f:.2f})")
                if abs(difference) > NOTE_MARGIN:
                    if row["status"] == "ok":
                        row["status"] = "beyond 5 ps"
                    notes.append((run, group_of(pin), check, difference, pin, value_m, value_f))
            rows.append(row)
    slots = sorted({slot_of(pin) for pin in model["pins"]})
    for slot in slots:
        for group in REQUIRED[mode]:
            if "setup" not in timed[(slot, group)]:
                failures.append(f"{run}: no pin of {slot}'s {group} is timed in both runs")
    if compared == 0:
        failures.append(f"{run}: no slot pin is timed in both runs")
    return {"run": run, "compared": compared, "untimed": untimed,
            "optimism": worst_optimism, "pessimism": worst_pessimism}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("MODEL", "FLAT"),
                        help="reports of one run with the timing model and flat")
    parser.add_argument("--table", required=True, help="CSV table of every slot pin and check")
    parser.add_argument("--differences", required=True, help="list of every difference beyond 5 ps")
    parser.add_argument("--flat-must-meet", action="store_true", help="fail on negative flat setup or hold slack")
    options = parser.parse_args()

    rows = []
    failures = []
    notes = []
    results = []
    for model_path, flat_path in options.pair:
        try:
            model = read_report(model_path)
            flat = read_report(flat_path)
        except ReportError as error:
            failures.append(str(error))
            continue
        result = compare(model, flat, rows, failures, notes)
        if result is None:
            continue
        results.append(result)
        summary = flat["summary"]
        print(f"flat_compare: {result['run']}: flat setup WNS {show(summary['setup_wns'])} ps TNS "
              f"{summary['setup_tns']:.2f} ps, hold WNS {show(summary['hold_wns'])} ps TNS {summary['hold_tns']:.2f} ps")
        for clock in sorted(set(model["clocks"]) | set(flat["clocks"])):
            print(f"flat_compare: {result['run']}:   port budgets from a mean {clock} arrival of "
                  f"{show(model['clocks'].get(clock))} ps (model), {show(flat['clocks'].get(clock))} ps (flat)")
        for region, (setup, hold) in flat["regions"].items():
            print(f"flat_compare: {result['run']}:   {region} setup WNS {show(setup)} ps, hold WNS {show(hold)} ps")
        optimism = result["optimism"]
        pessimism = result["pessimism"]
        if optimism:
            print(f"flat_compare: {result['run']}: {result['compared']} checks compared; model against flat from "
                  f"{pessimism[0]:+.2f} ps ({pessimism[1]} {pessimism[2]}) to {optimism[0]:+.2f} ps "
                  f"({optimism[1]} {optimism[2]}); {len(result['untimed'])} untimed in both")
        if options.flat_must_meet:
            for check in ("setup", "hold"):
                worst = summary[f"{check}_wns"]
                if worst is not None and worst < 0:
                    failures.append(f"{result['run']}: flat {check} WNS {worst:.2f} ps is negative")

    with open(options.table, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=["pin", "mode", "corner", "period", "check", "model_slack",
                                                    "flat_slack", "difference", "status"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"flat_compare: {len(rows)} rows in {options.table}")

    # Group the differences beyond 5 ps by run, pin group and check
    groups = defaultdict(list)
    for run, group, check, difference, pin, value_m, value_f in notes:
        groups[(run, group, check)].append(difference)
    with open(options.differences, "w") as output:
        for run, group, check, difference, pin, value_m, value_f in notes:
            output.write(f"{run} {pin} {check} model {value_m:.2f} flat {value_f:.2f} difference {difference:+.2f}\n")
    for (run, group, check), values in sorted(groups.items()):
        print(f"flat_compare: beyond 5 ps: {run} {group} {check}: {len(values)} pins, "
              f"{min(values):+.2f} to {max(values):+.2f} ps")
    print(f"flat_compare: {len(notes)} differences beyond 5 ps listed in {options.differences}")

    if failures:
        for line in failures[:60]:
            print(f"flat_compare: FAIL {line}")
        if len(failures) > 60:
            print(f"flat_compare: FAIL and {len(failures) - 60} more")
        print(f"flat_compare: FAIL {len(failures)} faults in {len(options.pair)} runs")
        return 1
    print(f"flat_compare: PASS {len(results)} runs, no model more than {FAIL_MARGIN:.0f} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
