#!/usr/bin/env python3
"""Placed cells by class"""

import argparse
import re
import sys

CLASSES = [
    ("function", "function cells of the synthesized netlist"),
    ("scan", "scan buffers of the layout"),
    ("clock", "clock tree buffers"),
    ("hold", "hold cells"),
    ("repair", "other cells of timing repair"),
    ("spare", "spare cells, ties included"),
    ("revision", "revision tie cells"),
    ("tap", "tap cells"),
    ("macro", "SRAMs"),
]
FILL = ("FILLER", "DECAP")
MACROS = ("fakeram", "fakeregfile")


def progress(text):
    print(f"cell_classes: {text}", flush=True)


def read_components(path):
    components = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                words = pending.split()
                pending = ""
                if words[0] != "-":
                    raise ValueError(f"unparsed component: {' '.join(words)[:120]}")
                source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
                components.append((words[1].replace("\\", ""), words[2], source))
    if inside or not components:
        raise ValueError(f"{path} has no complete COMPONENTS section")
    return components


def classify(name, master, source, spare_prefix):
    if master.startswith(MACROS):
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith(spare_prefix):
        return "spare"
    if ".u_revision." in name:
        return "revision"
    if re.match(r"^scan_(enable|link|in|out)_buffer", name):
        return "scan"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if name.startswith("clkbuf_") or "clock_buffer" in name:
        return "clock"
    if source == "TIMING":
        return "repair"
    return "function"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()
    try:
        components = read_components(arguments.def_file)
    except (OSError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1

    counts = {label: 0 for label, _ in CLASSES}
    fill = 0
    for name, master, source in components:
        if master.startswith(FILL):
            fill += 1
            continue
        counts[classify(name, master, source, arguments.spare_prefix)] += 1
    for label, text in CLASSES:
        progress(f"{counts[label]:7d}  {text}")
    placed = sum(counts.values()) - counts["tap"] - counts["macro"]
    progress(f"{placed:7d}  placed standard cells, without taps and {fill} fill cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
