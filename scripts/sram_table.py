#!/usr/bin/env python3
"""Per-SRAM timing table"""

import argparse
import csv
import glob
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_cells  # noqa: E402
import netlist  # noqa: E402

NUMBER = r"(-?\d+(?:\.\d+)?|none)"
NAME = r"(\S+)"
LINES = {
    "session": re.compile(rf"^session {NAME} (slow|fast) period {NUMBER}$"),
    "block": re.compile(rf"^block setup {NUMBER} hold {NUMBER}$"),
    "sram": re.compile(rf"^sram {NAME} {NAME}$"),
    "input": re.compile(rf"^input {NAME} clock {NAME} setup {NUMBER} hold {NUMBER} start {NAME} "
                        rf"hold_cells (\d+) hold_delay {NUMBER}$"),
    "clock": re.compile(rf"^clock {NAME} late {NUMBER} early {NUMBER} gate {NAME} gate_setup {NUMBER} "
                        rf"gate_hold {NUMBER}$"),
    "output": re.compile(rf"^output {NAME} setup {NUMBER} hold {NUMBER}$"),
    "launch": re.compile(rf"^launch {NAME} registers (\d+) others (\d+) min {NUMBER} median {NUMBER} "
                         rf"max {NUMBER}$"),
    "end": re.compile(r"^end srams (\d+)$"),
}
FLOW_LINE = re.compile(r"^\S+\s+(slow|fast)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+"
                       r"hold WNS\s+(-?[\d.]+) ps")


class TableError(Exception):
    pass


def progress(text):
    print(f"sram_table: {text}", flush=True)


def number(text, where, optional=False):
    if text == "none":
        if optional:
            return None
        raise TableError(f"{where}: no number where one is needed")
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: cannot parse {text!r} as a number") from None


def read_report(path, corner):
    """Read one session's report into its block figures and SRAMs."""
    if not os.path.isfile(path):
        raise TableError(f"missing report {path}")
    report = {"session": None, "block": None, "srams": {}, "end": None}
    sram = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{line_number}"
            if report["end"] is not None:
                raise TableError(f"{where}: text after the end line")
            kind = line.split(" ", 1)[0]
            pattern = LINES.get(kind)
            match = pattern.match(line) if pattern else None
            if not match:
                raise TableError(f"{where}: unparsed line: {line[:120]}")
            fields = match.groups()
            if kind == "session":
                if fields[1] != corner:
                    raise TableError(f"{where}: a {fields[1]} session where {corner} was expected")
                report["session"] = {"mode": fields[0], "period": number(fields[2], where)}
            elif kind == "block":
                report["block"] = {"setup": number(fields[0], where), "hold": number(fields[1], where)}
            elif kind == "sram":
                if fields[0] in report["srams"]:
                    raise TableError(f"{where}: SRAM {fields[0]} twice")
                sram = {"master": fields[1], "inputs": {}, "clocks": {}}
                report["srams"][fields[0]] = sram
            elif kind == "end":
                report["end"] = int(fields[0])
            elif sram is None:
                raise TableError(f"{where}: {kind} line before any SRAM")
            elif kind == "input":
                sram["inputs"][fields[0]] = {
                    "clock": None if fields[1] == "none" else fields[1],
                    "setup": number(fields[2], where, optional=True),
                    "hold": number(fields[3], where, optional=True),
                    "start": fields[4],
                    "hold_cells": int(fields[5]),
                    "hold_delay": number(fields[6], where),
                }
            elif kind == "clock":
                gate = None if fields[3] == "none" else fields[3]
                sram["clocks"][fields[0]] = {
                    "late": number(fields[1], where),
                    "early": number(fields[2], where),
                    "gate": gate,
                    "gate_setup": number(fields[4], where, optional=gate is None),
                    "gate_hold": number(fields[5], where, optional=gate is None),
                }
            elif kind == "output":
                clock = sram["clocks"].get(fields[0])
                if clock is None:
                    raise TableError(f"{where}: output line of {fields[0]} before its clock line")
                clock["out_setup"] = number(fields[1], where, optional=True)
                clock["out_hold"] = number(fields[2], where, optional=True)
            elif kind == "launch":
                clock = sram["clocks"].get(fields[0])
                if clock is None:
                    raise TableError(f"{where}: launch line of {fields[0]} before its clock line")
                registers = int(fields[1])
                clock["launch"] = {
                    "registers": registers,
                    "others": int(fields[2]),
                    "min": number(fields[3], where, optional=registers == 0),
                    "median": number(fields[4], where, optional=registers == 0),
                    "max": number(fields[5], where, optional=registers == 0),
                }
    if report["session"] is None or report["block"] is None:
        raise TableError(f"{path}: no session or block line")
    if report["end"] is None:
        raise TableError(f"{path}: no end line, so the report is cut short")
    if report["end"] != len(report["srams"]):
        raise TableError(f"{path}: the end line counts {report['end']} SRAMs, the report holds "
                         f"{len(report['srams'])}")
    return report


def check_report(path, report, expected):
    """Hold every SRAM of a report to a full set of sections."""
    found = set(report["srams"])
    missing = [name for name in expected if name not in found]
    if missing:
        raise TableError(f"{path}: no section of SRAM {', '.join(missing)}")
    extra = sorted(found - set(expected))
    if extra:
        raise TableError(f"{path}: SRAMs not on the expected list: {', '.join(extra)}")
    for name, sram in report["srams"].items():
        if not sram["inputs"]:
            raise TableError(f"{path}: SRAM {name} has no input pin section")
        if not sram["clocks"]:
            raise TableError(f"{path}: SRAM {name} has no clock pin section")
        timed = [pin for pin in sram["inputs"].values() if pin["setup"] is not None and pin["hold"] is not None]
        if not timed:
            raise TableError(f"{path}: no input pin of SRAM {name} is timed")
        for pin_name, pin in sram["inputs"].items():
            if pin["clock"] is not None and pin["clock"] not in sram["clocks"]:
                raise TableError(f"{path}: input {pin_name} is checked against {pin['clock']}, "
                                 f"which is no clock pin of {name}")
        outputs = 0
        for clock_name, clock in sram["clocks"].items():
            for section in ("out_setup", "launch"):
                if section not in clock:
                    raise TableError(f"{path}: clock pin {clock_name} has no {section.split('_')[0]} line")
            pins = [pin for pin in sram["inputs"].values() if pin["clock"] == clock_name]
            if pins and clock["launch"]["registers"] == 0:
                raise TableError(f"{path}: no register launches into the inputs of {clock_name}")
            if clock["out_setup"] is not None:
                outputs += 1
        if outputs == 0:
            raise TableError(f"{path}: no path starts at a clock pin of SRAM {name}")


def hold_cells_of_srams(netlist_path, platform, macro_masters):
    """Class every hold cell and find the SRAM input pins that each one reaches."""
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    macro_lefs = [os.path.join(platform, "lef", f"{master}.lef") for master in macro_masters]
    for path in [netlist_path] + macro_lefs:
        if not os.path.isfile(path):
            raise TableError(f"missing file {path}")
    if not lefs:
        raise TableError(f"no cell LEF under {platform}")
    directions = hold_cells.pin_directions(lefs + macro_lefs)
    progress(f"reading {netlist_path}")
    design = netlist.read_netlist(netlist_path)
    drivers, sinks = hold_cells.index(design, directions)
    instances = design["instances"]
    names = sorted(name for name in instances if hold_cells.HOLD_NAME.match(name))
    if not names:
        raise TableError(f"no hold cell (hold<N>) in {netlist_path}")

    classes = {label: 0 for label, _ in hold_cells.CLASSES}
    reached = {}
    for name in names:
        classes[hold_cells.classify(name, design, drivers, sinks, set(macro_masters))] += 1

        # Walk forward through hold cells and buffers to the SRAM pins
        ends = set()
        pending = [instances[name][1].get("Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for kind, inst, pin in sinks.get(net, []):
                if kind == "port":
                    continue
                master, pins = instances[inst]
                if hold_cells.HOLD_NAME.match(inst) or (master.startswith(("BUF", "HB")) and pin == "A"):
                    pending.append(pins.get("Y"))
                elif master in macro_masters:
                    ends.add(f"{inst}/{pin}")
        if ends:
            reached[name] = ends
    return classes, len(names), reached


def median(values):
    return statistics.median(values) if values else None


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def rows_of_grade(grade, slow, fast, reached, expected):
    """Build one row for each SRAM clock pin."""
    rows = []
    for name in expected:
        for clock_name in sorted(fast["srams"][name]["clocks"]):
            slow_clock = slow["srams"][name]["clocks"][clock_name]
            fast_clock = fast["srams"][name]["clocks"][clock_name]
            fast_pins = {pin: data for pin, data in fast["srams"][name]["inputs"].items()
                         if data["clock"] == clock_name}
            slow_pins = {pin: data for pin, data in slow["srams"][name]["inputs"].items()
                         if data["clock"] == clock_name}
            cells = {cell for cell, ends in reached.items() if ends & set(fast_pins)}
            delays = [pin["hold_delay"] for pin in fast_pins.values()]
            row = {
                "grade": grade,
                "sram": name,
                "master": fast["srams"][name]["master"],
                "clock_pin": clock_name.rsplit("/", 1)[-1],
                "input_pins": len(fast_pins),
                "hold_cells": len(cells),
                "hold_delay_max_ff": max(delays) if delays else None,
                "hold_delay_median_ff": median(delays),
                "input_setup_ss": lowest(pin["setup"] for pin in slow_pins.values()),
                "gate": fast_clock["gate"] or "none",
                "gate_setup_ss": slow_clock["gate_setup"],
                "output_setup_ss": slow_clock["out_setup"],
                "input_hold_ff": lowest(pin["hold"] for pin in fast_pins.values()),
                "output_hold_ff": fast_clock["out_hold"],
                "clock_ss": slow_clock["late"],
                "clock_ff": fast_clock["late"],
                "clock_ratio": slow_clock["late"] / fast_clock["late"] if fast_clock["late"] else None,
                "launch_registers": fast_clock["launch"]["registers"],
            }
            for corner, clock in (("ss", slow_clock), ("ff", fast_clock)):
                for figure in ("min", "median", "max"):
                    row[f"launch_{figure}_{corner}"] = clock["launch"][figure]
                launch = clock["launch"]["median"]
                row[f"lead_{corner}"] = launch - clock["late"] if launch is not None else None
            rows.append(row)
    return rows


def text(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def short(name):
    return (name.replace("u_symbol_intake.u_constellation.u_macro", "constellation")
            .replace("u_symbol_ring.g_memory[", "ring[").replace("].u_sram.u_macro", "]")
            .replace("u_tap_memory.u_macro", "tap").replace("u_correlator.g_memory[", "correlator[")
            .replace("].u_memory.u_macro", "]"))


def table_lines(rows):
    slack_head = ("SRAM", "clock", "pins", "hold cells", "FF max", "FF median", "in setup", "ENA setup",
                  "out setup", "in hold")
    slack_rows = [(short(row["sram"]), row["clock_pin"], text(row["input_pins"]), text(row["hold_cells"]),
                   text(row["hold_delay_max_ff"]), text(row["hold_delay_median_ff"]),
                   text(row["input_setup_ss"]), text(row["gate_setup_ss"]), text(row["output_setup_ss"]),
                   text(row["input_hold_ff"])) for row in rows]
    clock_head = ("SRAM", "clock", "pin SS", "pin FF", "SS/FF", "regs", "regs SS", "regs FF", "lead SS",
                  "lead FF")
    clock_rows = [(short(row["sram"]), row["clock_pin"], text(row["clock_ss"]), text(row["clock_ff"]),
                   text(row["clock_ratio"], 3), text(row["launch_registers"]),
                   f"{text(row['launch_min_ss'])}/{text(row['launch_median_ss'])}/{text(row['launch_max_ss'])}",
                   f"{text(row['launch_min_ff'])}/{text(row['launch_median_ff'])}/{text(row['launch_max_ff'])}",
                   text(row["lead_ss"]), text(row["lead_ff"])) for row in rows]
    lines = []
    for head, body in ((slack_head, slack_rows), (clock_head, clock_rows)):
        widths = [max(len(cell) for cell in column) for column in zip(head, *body)]
        lines.append("  ".join(cell.rjust(width) if index > 1 else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(head, widths))))
        lines.append("  ".join("-" * width for width in widths))
        for cells in body:
            lines.append("  ".join(cell.rjust(width) if index > 1 else cell.ljust(width)
                                   for index, (cell, width) in enumerate(zip(cells, widths))))
        lines.append("")
    return lines


def flow_figures(flow, grade, design):
    """Read the flow's own final figures of a grade, where its report exists."""
    mode = grade[len(design) + 1:] if grade.startswith(design + "_") else grade
    path = os.path.join(flow, "reports", f"final_timing_{mode}.rpt")
    if not os.path.isfile(path):
        return None, path
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FLOW_LINE.match(line)
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    if set(figures) != {"slow", "fast"}:
        raise TableError(f"{path}: no summary lines of both corners")
    return figures, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the CSV files and the table")
    parser.add_argument("--netlist", required=True, help="netlist written from the final database")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("NAME", "SS", "FF"),
                        help="a grade's constraints name and its SS and FF reports")
    parser.add_argument("--sram", action="append", required=True, help="an SRAM instance that must be there")
    parser.add_argument("--flow", help="flow folder, whose final timing reports are compared")
    parser.add_argument("--design", default="regnitz_rrg")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()
    expected = arguments.sram
    macro_masters = ["fakeram_256x64", "fakeram7_64x28", "fakeregfile_64x64"]

    # Read and check every session
    grades = []
    for grade, slow_path, fast_path in arguments.grade:
        progress(f"reading {grade}: {slow_path}, {fast_path}")
        slow = read_report(slow_path, "slow")
        fast = read_report(fast_path, "fast")
        for path, report in ((slow_path, slow), (fast_path, fast)):
            check_report(path, report, expected)
            if report["session"]["mode"] != grade:
                raise TableError(f"{path}: a session of {report['session']['mode']}, not {grade}")
        for name in expected:
            for section in ("inputs", "clocks"):
                if set(slow["srams"][name][section]) != set(fast["srams"][name][section]):
                    raise TableError(f"{grade}: SRAM {name} has other {section} at SS than at FF")
        grades.append((grade, slow, fast))

    # Class the hold cells
    classes, total, reached = hold_cells_of_srams(arguments.netlist, arguments.platform, macro_masters)
    for label, description in hold_cells.CLASSES:
        progress(f"{classes[label]:6d}  hold cells {description}")
    progress(f"{total:6d}  hold cells in all")

    # Build, write and print the tables
    os.makedirs(arguments.out, exist_ok=True)
    lines = [
        "Times are in ps, one row for each SRAM clock pin. Pins counts the timed inputs of that clock.",
        "Hold cells counts the cells that reach them, FF max and median the delay that these cells add",
        "on each pin's worst hold path at FF. Setup slack is at SS, into the inputs, at the clock gate's",
        "enable and on the paths from the SRAM's clock; hold slack is at FF. Pin SS and FF give the late",
        "arrival of the rising edge at the SRAM pin, regs that at the registers of the same clock that",
        "launch into its inputs (min/median/max), and lead their median less the SRAM pin's arrival.",
        "",
    ]
    for grade, slow, fast in grades:
        rows = rows_of_grade(grade, slow, fast, reached, expected)
        columns = list(rows[0])
        csv_path = os.path.join(arguments.out, f"sram_table_{grade}.csv")
        with open(csv_path, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns)
            writer.writeheader()
            for row in rows:
                writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value)
                                 for key, value in row.items()})
        progress(f"{len(rows)} SRAM clock pins of {grade} written to {csv_path}")

        period = slow["session"]["period"]
        lines.append(f"{grade}, clk period {period:.1f} ps")
        lines.append("")
        setup = slow["block"]["setup"]
        hold = fast["block"]["hold"]
        lines.append(f"Block: worst setup at SS {setup:+.1f} ps, worst hold at FF {hold:+.1f} ps")
        if arguments.flow:
            figures, path = flow_figures(arguments.flow, grade, arguments.design)
            if figures is None:
                lines.append(f"The flow's report {path} is missing, so the block figures are not compared.")
            else:
                lines.append(f"The flow's final report: setup at SS {figures['slow'][0]:+.1f} ps, "
                             f"hold at FF {figures['fast'][1]:+.1f} ps ({path})")
        lines.append("")
        lines.extend(table_lines(rows))
        lines.append(f"Hold cells that reach an SRAM input: {len(reached)}, "
                     f"{sum(row['hold_cells'] for row in rows)} counted by clock pin.")
        lines.append("")

    lines.append("Hold cells by class")
    for label, description in hold_cells.CLASSES:
        lines.append(f"  {classes[label]:6d}  {description}")
    lines.append(f"  {total:6d}  in all")
    with open(os.path.join(arguments.out, "hold_classes.csv"), "w") as handle:
        handle.write("class,cells\n")
        for label, _ in hold_cells.CLASSES:
            handle.write(f"{label},{classes[label]}\n")
        handle.write(f"all,{total}\n")

    table_path = os.path.join(arguments.out, "sram_table.txt")
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"PASS table of {len(expected)} SRAMs in {len(grades)} grades written to {table_path}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, hold_cells.HoldError, netlist.NetlistError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
