#!/usr/bin/env python3
"""Vt mix, outline and routing layers"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_LIMIT_PCT = 32.0
SIGNAL_TOP_LAYER = 7
VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLOORPLAN_FIGURES = re.compile(r"^check_floorplan: (die .* aspect [\d.]+.*|utilization [\d.]+%.*)$")
SHOWN_LINES = re.compile(r"FAIL|ports|grid straps|checks passed|checks failed")
SEGMENT_SKIP = {"(", ")", "*", "RECT", "MASK", "VIRTUAL", "TAPER", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


class LayoutError(Exception):
    pass


def progress(text):
    print(f"check_layout: {text}", flush=True)


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# Vt mix

def check_vt(design):
    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(PHYSICAL_ONLY):
            continue
        suffix = next((s for s in VT_SUFFIXES if master.endswith(s)), None)
        if suffix is None:
            if master.startswith("fake"):
                continue
            raise LayoutError(f"cell {name} of {master} has no Vt suffix")
        counts[VT_SUFFIXES[suffix]] += 1
    total = sum(counts.values())
    if total == 0:
        raise LayoutError("no standard cells")
    share = 100.0 * counts["SLVT"] / total
    progress(f"Vt mix: {counts['LVT']} LVT, {counts['SLVT']} SLVT, {counts['RVT']} RVT cells; "
             f"SLVT {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
    return share <= SLVT_LIMIT_PCT


# Floorplan check, run as it stands

def run_floorplan_check(def_file):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), def_file]
    progress(f"running {' '.join(command[1:])}")
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise LayoutError("the floorplan check still runs after 900 s")
    figures = []
    for line in result.stdout.splitlines():
        match = FLOORPLAN_FIGURES.match(line)
        if match:
            figures.append(match.group(1))
        if match or SHOWN_LINES.search(line):
            progress(f"  {line}")
    if len(figures) != 2:
        raise LayoutError(f"the floorplan check gave no outline figures: {result.stderr.strip()[-200:]}")
    return result.returncode == 0


# Routing layers

def via_layers(def_file, tech_lef):
    layers = {}
    with open(tech_lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
        layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
    section = None
    for statement in check_floorplan.statements(def_file):
        words = statement.split()
        if words[0] == "VIAS":
            section = "VIAS"
        elif section == "VIAS" and statement == "END VIAS":
            return layers
        elif section == "VIAS":
            named = set(re.findall(r"\+ RECT (\S+)", statement))
            stack = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if stack:
                named.update(stack.groups())
            if not named:
                raise LayoutError(f"unparsed via: {statement[:120]}")
            layers[words[1]] = named
        elif words[0] == "COMPONENTS":
            break
    return layers


def check_wires(def_file, tech_lef):
    vias = via_layers(def_file, tech_lef)
    used = {}
    wired_nets = 0
    above = []
    in_nets = False
    for statement in check_floorplan.statements(def_file):
        if statement.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if statement == "END NETS":
            break
        net = statement.split()[1]
        layers = set()
        for segment in re.split(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD)| NEW ", statement)[1:]:
            words = segment.split()
            layers.add(words[0])
            for word in words[1:]:
                if word in SEGMENT_SKIP or re.fullmatch(r"-?\d+", word):
                    continue
                if word in ("+", "SHAPE", "STYLE", "TAPERRULE", "USE"):
                    break
                if word not in vias:
                    raise LayoutError(f"net {net}: unparsed wire word {word}")
                layers.update(vias[word])
        if not layers:
            continue
        wired_nets += 1
        for layer in layers:
            used[layer] = used.get(layer, 0) + 1
        high = [layer for layer in layers if (metal_number(layer) or 0) > SIGNAL_TOP_LAYER]
        if high:
            above.append((net, sorted(high)))
    if wired_nets == 0:
        return None
    metals = sorted((layer for layer in used if metal_number(layer)), key=metal_number)
    progress(f"{wired_nets} routed nets on {', '.join(f'{layer} ({used[layer]})' for layer in metals)}")
    for net, layers in above[:5]:
        progress(f"  net {net} uses {', '.join(layers)}")
    if above:
        progress(f"FAIL {len(above)} signal nets reach above M{SIGNAL_TOP_LAYER}")
    return not above


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--routed", action="store_true", help="require routed signal wires")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        raise LayoutError(f"missing DEF {arguments.def_file}")

    settings = check_floorplan.read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
    progress(f"reading {arguments.def_file}")
    design = check_floorplan.read_def(arguments.def_file)
    results = {"Vt mix": check_vt(design)}
    results["floorplan"] = run_floorplan_check(arguments.def_file)

    wires = check_wires(arguments.def_file, settings["tech_lef"])
    if wires is None:
        if arguments.routed:
            raise LayoutError("no routed signal wires in a DEF given as routed")
        progress("no routed signal wires: routing layers left to a routed DEF")
    else:
        results["routing layers"] = wires

    failed = [name for name, passed in results.items() if not passed]
    if failed:
        progress(f"FAIL {', '.join(failed)}")
        return 1
    progress(f"passed: {', '.join(results)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, check_floorplan.CheckError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
