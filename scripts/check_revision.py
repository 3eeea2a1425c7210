#!/usr/bin/env python3
"""Revision tie cells"""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_64x28.lef", "fakeregfile_64x64.lef"]

SETTING = re.compile(r"^set (spare_revision_cells|spare_twin_distance) \{?([^{}]+?)\}?$")
PARAMETER = re.compile(r"parameter\s+logic\s*\[(\d+):0\]\s*REVISION\s*=\s*\d*'h([0-9A-Fa-f_]+)")
BIT = re.compile(r"\[(\d+)\]\.u_(high|low)$")
TIE_CLASS = re.compile(r"^\s*CLASS\s+CORE\s+(TIEHIGH|TIELOW)\s*;", re.M)
VALUES = {"high": 1, "low": 0}
OTHER = {"high": "low", "low": "high"}


class RevisionError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def progress(text):
    print(f"check_revision: {text}", flush=True)


def read_settings(path):
    if not os.path.isfile(path):
        raise RevisionError(f"missing settings file {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    missing = [name for name in ("spare_revision_cells", "spare_twin_distance") if name not in settings]
    if missing:
        raise RevisionError(f"the settings lack {', '.join(missing)}")
    try:
        settings["spare_twin_distance"] = float(settings["spare_twin_distance"])
    except ValueError:
        raise RevisionError(f"unparsed spare_twin_distance '{settings['spare_twin_distance']}'")
    return settings


def read_revision(path):
    if not os.path.isfile(path):
        raise RevisionError(f"missing RTL {path}")
    with open(path) as handle:
        found = PARAMETER.findall(handle.read())
    if len(found) != 1:
        raise RevisionError(f"{path} holds {len(found)} REVISION parameters, not one")
    high, digits = found[0]
    return int(digits.replace("_", ""), 16), int(high) + 1


def tie_values(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            kind = TIE_CLASS.search(match.group(2))
            if kind:
                values[match.group(1)] = 1 if kind.group(1) == "TIEHIGH" else 0
    return values


# Revision cells and their nets in the DEF

def read_def(path, pattern):
    if not os.path.isfile(path):
        raise RevisionError(f"missing DEF {path}")
    layout = {"components": {}, "nets": {}}
    section = None
    for statement in check_floorplan.statements(path):
        words = statement.split()
        if section:
            if statement == f"END {section}":
                section = None
            elif section == "COMPONENTS":
                match = check_floorplan.COMPONENT.match(statement)
                if not match:
                    raise RevisionError(f"unparsed component: {statement[:120]}")
                name, master, source, status, x, y, orient = match.groups()
                name = name.replace("\\", "")
                if fnmatch.fnmatchcase(name, pattern):
                    layout["components"][name] = (master, status, int(x or 0), int(y or 0))
            elif section == "NETS":
                connections = [(inst.replace("\\", ""), pin) for inst, pin in
                               check_floorplan.CONNECTION.findall(statement.split(" + ")[0])]
                if any(fnmatch.fnmatchcase(inst, pattern) for inst, pin in connections):
                    layout["nets"][words[1].replace("\\", "")] = connections
            continue
        if words[0] == "UNITS":
            layout["units"] = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
    if "units" not in layout:
        raise RevisionError(f"DEF {path} has no units")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written from the final layout")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "rrg_revision.sv"),
                        help="RTL whose REVISION parameter gives the expected value")
    parser.add_argument("--revision", help="expected value instead of the RTL's, such as 0x03")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.def_file):
        if not os.path.isfile(path):
            raise RevisionError(f"missing file {path}")

    settings = read_settings(arguments.settings)
    pattern = settings["spare_revision_cells"]
    twin_distance = settings["spare_twin_distance"]
    revision, width = read_revision(arguments.rtl)
    if arguments.revision is not None:
        try:
            revision = int(arguments.revision, 0)
        except ValueError:
            raise RevisionError(f"unparsed revision '{arguments.revision}'")
        if not 0 <= revision < 1 << width:
            raise RevisionError(f"revision {arguments.revision} does not fit in {width} bits")
    progress(f"expecting revision {revision:#04x} in {width} bits, cells {pattern}, twins within {twin_distance} um")

    lefs = [os.path.join(PLATFORM, "lef", name) for name in LEFS]
    masters = check_floorplan.read_lef(lefs)
    values = tie_values(lefs[:2])
    progress(f"reading {arguments.netlist}")
    design = netlist.read_netlist(arguments.netlist)
    progress(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file, pattern)
    units = layout["units"]

    # Find the cells of each bit
    cells = {}
    problems = []
    for source, names in (("netlist", design["instances"]), ("DEF", layout["components"])):
        for name in names:
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            match = BIT.search(name)
            if not match:
                problems.append(f"{name} in the {source} names no bit and value")
                continue
            cells.setdefault(int(match.group(1)), {})[match.group(2)] = name
    stray = sorted(bit for bit in cells if bit >= width)
    if stray:
        problems.append(f"cells of bit {stray[0]} lie beyond the {width} bits of the revision")

    # Index the loads of the nets that the ties drive
    tie_nets = {pins[pin] for name, (master, pins) in design["instances"].items()
                if fnmatch.fnmatchcase(name, pattern) for pin in pins}
    loads = {net: [] for net in tie_nets}
    for name, (master, pins) in design["instances"].items():
        known = masters.get(master, {"pins": {}})["pins"]
        for pin, net in pins.items():
            if net in loads and known.get(pin, {}).get("direction") != "OUTPUT":
                loads[net].append(f"{name}/{pin}")
    for port, direction in design["ports"].items():
        if port in loads and direction != "input":
            loads[port].append(f"port {port}")
    for target, source in design["assigns"].items():
        if source in loads:
            loads[source].append(f"assign {target}")

    read_value = 0
    for bit in range(width):
        value = revision >> bit & 1
        reader = "high" if value else "low"
        twin = OTHER[reader]
        found = []
        names = {kind: cells.get(bit, {}).get(kind) for kind in ("high", "low")}

        # Check the netlist
        outputs = {}
        for kind, name in names.items():
            if name is None or name not in design["instances"]:
                found.append(f"bit {bit} has no u_{kind} in the netlist")
                continue
            master, pins = design["instances"][name]
            if values.get(master) != VALUES[kind]:
                found.append(f"bit {bit} u_{kind} is {master}, no tie {kind} cell")
            signals = [pin for pin in pins if pin in masters.get(master, {"pins": {}})["pins"]]
            outputs[kind] = pins[signals[0]] if len(signals) == 1 else None
        loaded = {kind: loads.get(net, []) if net else [] for kind, net in outputs.items()}
        if loaded.get(twin) and not loaded.get(reader):
            found.append(f"bit {bit} reads u_{twin} ({VALUES[twin]}) on {outputs[twin]}, but revision "
                         f"{revision:#04x} needs u_{reader} ({value})")
        else:
            if reader in outputs and not loaded.get(reader):
                found.append(f"bit {bit} u_{reader} drives no load, so nothing reads the bit")
            if loaded.get(twin):
                found.append(f"bit {bit} twin u_{twin} drives {', '.join(loaded[twin][:2])}, not an open net")
        if loaded.get("high"):
            read_value |= 1 << bit

        # Check the DEF
        boxes = {}
        for kind, name in names.items():
            if name is None or name not in layout["components"]:
                found.append(f"bit {bit} has no u_{kind} in the DEF")
                continue
            master, status, x, y = layout["components"][name]
            if status != "FIXED":
                found.append(f"bit {bit} u_{kind} is {status or 'unplaced'} in the DEF, not FIXED")
            size = masters.get(master)
            if size is None:
                found.append(f"bit {bit} u_{kind} is {master}, which the LEFs lack")
                continue
            boxes[kind] = (x / units + size["width"] / 2, y / units + size["height"] / 2)
            connected = [(net, connections) for net, connections in layout["nets"].items()
                         if any(inst == name for inst, pin in connections)]
            def_net = connected[0][0] if len(connected) == 1 else None
            if kind in outputs and def_net != outputs[kind]:
                found.append(f"bit {bit} u_{kind} drives {outputs[kind] or 'no net'} in the netlist and "
                             f"{def_net or 'no net'} in the DEF")
            elif kind == reader and def_net and not any(not fnmatch.fnmatchcase(inst, pattern)
                                                        for inst, pin in connected[0][1]):
                found.append(f"bit {bit} u_{kind} drives {def_net}, which has no load in the DEF")
        apart = None
        if len(boxes) == 2:
            apart = math.dist(boxes["high"], boxes["low"])
            if apart > twin_distance:
                found.append(f"bit {bit} twins stand {apart:.2f} um apart, more than {twin_distance} um")

        if found:
            problems.extend(found)
            more = f" and {len(found) - 1} more" if len(found) > 1 else ""
            progress(f"FAIL {found[0]}{more}")
            for problem in found[1:]:
                progress(f"  {problem}")
            continue
        x, y = boxes[reader]
        progress(f"bit {bit} reads u_{reader} ({value}) on {outputs[reader]}, {plural(len(loaded[reader]), 'load')}, "
                 f"twin u_{twin} open, {apart:.2f} um apart, both FIXED at ({x:.1f}, {y:.1f})")

    progress(f"the netlist reads revision {read_value:#04x}")
    if problems:
        progress(f"FAIL {plural(len(problems), 'problem')} with the revision cells")
        return 1
    progress(f"PASS revision {revision:#04x} read from {width} tie pairs, twins open, within {twin_distance} um "
             f"and FIXED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        progress(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
