#!/usr/bin/env python3
"""Placed cells by origin"""

import argparse
import re
import sys

# Names that the flow gives the cells it adds
ORIGINS = [
    ("scan", re.compile(r"^scan_(in|out|enable|link)_buffer")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|sram_clock_buffer|\S+_root_buffer)")),
    ("port buffers", re.compile(r"^((input|output)\d+|\S+_port_buffer\d*)$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup and slew repair", re.compile(r"^(rebuffer|remap|split|wire|max_length|max_cap|load_slew|gate_clone|clone|place)\d*")),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^- (\S+) (\S+)(.*?)(?: ;)?$")


def progress(text):
    print(f"cell_origins: {text}", flush=True)


def read_components(path):
    cells = []
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                declared = int(text.split()[1])
                inside = True
                continue
            if text == "END COMPONENTS":
                inside = False
                break
            if not inside or not text.startswith("- "):
                continue
            match = COMPONENT.match(text)
            if not match:
                raise ValueError(f"unparsed component line: {text}")
            name, master, rest = match.groups()
            source = re.search(r"\+ SOURCE (\w+)", rest)
            cells.append((name, master, source.group(1) if source else ""))
    if declared is None or inside:
        raise ValueError(f"{path} has no complete COMPONENTS section")
    if declared != len(cells):
        raise ValueError(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


def count_netlist(path):
    count = 0
    cell_line = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            if cell_line.match(line):
                count += 1
    if count == 0:
        raise ValueError(f"no cells found in {path}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist, for its cell count")
    arguments = parser.parse_args()

    progress(f"reading {arguments.def_file}")
    counts = {"synthesis": 0, "tie cells": 0, "macros": 0, "taps": 0, "fill": 0}
    counts.update({name: 0 for name, _ in ORIGINS})
    unknown = []
    for name, master, source in read_components(arguments.def_file):
        leaf = name.split("/")[-1].split(".")[-1]
        if master.startswith("TAPCELL"):
            counts["taps"] += 1
            continue
        if master.startswith(PHYSICAL):
            counts["fill"] += 1
            continue
        if master.startswith("fake"):
            counts["macros"] += 1
            continue
        if master.startswith("TIE") and source == "TIMING":
            counts["tie cells"] += 1
            continue
        for origin, pattern in ORIGINS:
            if pattern.match(leaf):
                counts[origin] += 1
                break
        else:
            if source == "TIMING":
                unknown.append(f"{name} ({master})")
            else:
                counts["synthesis"] += 1
    if unknown:
        progress(f"FAIL {len(unknown)} added cells of unknown origin, such as {', '.join(unknown[:3])}")
        return 1

    placed = sum(counts[key] for key in counts if key not in ("macros", "taps", "fill"))
    print(f"{'origin':<24}{'cells':>8}")
    if arguments.netlist:
        print(f"{'(synthesized netlist)':<24}{count_netlist(arguments.netlist):>8}")
    for key in ["synthesis", "tie cells"] + [name for name, _ in ORIGINS]:
        print(f"{key:<24}{counts[key]:>8}")
    print(f"{'placed standard cells':<24}{placed:>8}")
    print(f"{'taps':<24}{counts['taps']:>8}")
    print(f"{'macros':<24}{counts['macros']:>8}")
    print(f"{'fill':<24}{counts['fill']:>8}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
