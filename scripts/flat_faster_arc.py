#!/usr/bin/env python3
"""Timing model copy with one output arc made faster"""

import argparse
import csv
import re
import sys


def choose_pin(table, mode, corner, period):
    # Take the output whose model setup slack stands highest above flat, so that the faster arc
    # must push it past the limit.
    best = None
    with open(table) as source:
        for row in csv.DictReader(source):
            if (row["mode"], row["corner"], row["period"], row["check"]) != (mode, corner, period, "setup"):
                continue
            if row["difference"] == "" or not row["pin"].startswith("u_slot0/"):
                continue
            pin = row["pin"].split("/", 1)[1]
            if not re.match(r"(residual_|symbol_ready|prdata|pready|pslverr|irq)", pin):
                continue
            difference = float(row["difference"])
            if best is None or difference > best[0]:
                best = (difference, pin)
    if best is None:
        sys.exit(f"flat_faster_arc: FAIL no timed output of u_slot0 in {table}")
    print(f"flat_faster_arc: {best[1]} has the model {best[0]:+.2f} ps against flat in setup")
    return best[1]


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"flat_faster_arc: FAIL unbalanced braces from line {start + 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing model to copy")
    parser.add_argument("--output", required=True, help="copy with the faster arc")
    parser.add_argument("--pin", help="output pin whose clock arc gets faster")
    parser.add_argument("--choose-from", metavar="TABLE", help="flat_compare table to choose the pin from")
    parser.add_argument("--run", nargs=3, default=["func", "slow", "833.3"], metavar=("MODE", "CORNER", "PERIOD"))
    parser.add_argument("--faster", type=float, default=20.0, help="ps taken off every late delay of the arc")
    options = parser.parse_args()

    pin = options.pin or choose_pin(options.choose_from, *options.run)
    lines = open(options.lib).read().split("\n")
    heads = [index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{']
    if len(heads) != 1:
        sys.exit(f"flat_faster_arc: FAIL {len(heads)} pins named {pin} in {options.lib}")
    pin_end = block_end(lines, heads[0])

    # Find the late clock arc: the early one carries an sdf_cond
    arc = None
    index = heads[0] + 1
    while index < pin_end:
        if lines[index].strip() == "timing() {":
            end = block_end(lines, index)
            body = "\n".join(lines[index:end])
            if "timing_type : rising_edge;" in body and "sdf_cond" not in body:
                arc = (index, end)
                break
            index = end
        index += 1
    if arc is None:
        sys.exit(f"flat_faster_arc: FAIL no late rising_edge arc on {pin}")

    # Take the time off every value of its delay tables
    changed = 0
    table = None
    for index in range(arc[0], arc[1]):
        stripped = lines[index].strip()
        if re.match(r"(cell_rise|cell_fall)\(", stripped):
            table = stripped
        elif re.match(r"\w+\(", stripped) and not stripped.startswith("values("):
            table = None
        if table and "values(" in lines[index] or (table and lines[index].lstrip().startswith('"')):
            def faster(match):
                return f"{float(match.group(0)) - options.faster:g}"
            lines[index] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", faster, lines[index])
            changed += 1
    if changed == 0:
        sys.exit(f"flat_faster_arc: FAIL no delay table in the arc of {pin}")
    with open(options.output, "w") as output:
        output.write("\n".join(lines))
    print(f"flat_faster_arc: {pin}: clock arc {options.faster:g} ps faster on {changed} table lines, "
          f"written to {options.output}")


if __name__ == "__main__":
    main()
