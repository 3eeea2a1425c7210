#!/usr/bin/env python3
"""Hold cells by class"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HOLD_NAME = re.compile(r"^hold\d+$")
CLASSES = [
    ("input port", "from an input port"),
    ("sram input", "into an SRAM pin"),
    ("scan input", "into a scan flop's SI"),
    ("output port", "to an output port"),
    ("sram output", "from an SRAM's read data"),
    ("register", "between registers"),
]


class HoldError(Exception):
    pass


def progress(text):
    print(f"hold_cells: {text}", flush=True)


def pin_directions(paths):
    """Return the direction of each pin by master, from LEF files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            master, body = match.groups()
            pins = directions.setdefault(master, {})
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
    return directions


def direction_of(directions, master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    pins = directions.get(master)
    if pins is None:
        raise HoldError(f"no LEF view of master {master}")
    for name in (pin, base):
        if name in pins:
            return pins[name]
    raise HoldError(f"master {master} has no pin {pin}")


def index(design, directions):
    drivers = {}
    sinks = {}
    for name, direction in design["ports"].items():
        if direction == "input":
            drivers[name] = ("port", name, None)
        else:
            sinks.setdefault(name, []).append(("port", name, None))
    for inst, (master, pins) in design["instances"].items():
        for pin, net in pins.items():
            if not net:
                continue
            if direction_of(directions, master, pin) == "OUTPUT":
                drivers[net] = ("cell", inst, pin)
            else:
                sinks.setdefault(net, []).append(("cell", inst, pin))
    for net, source in design["assigns"].items():
        drivers.setdefault(net, drivers.get(source))
    return drivers, sinks


def classify(name, design, drivers, sinks, macros):
    """Name the class of the path that hold cell NAME was put into."""
    instances = design["instances"]

    # Walk back through the hold cells and buffers to the start
    net = instances[name][1].get("A")
    seen = set()
    start = None
    while net is not None and net not in seen:
        seen.add(net)
        start = drivers.get(net)
        if start is None or start[0] == "port":
            break
        master, pins = instances[start[1]]
        if not (HOLD_NAME.match(start[1]) or master.startswith(("BUF", "HB"))):
            break
        net = pins.get("A")
    if start is not None and start[0] == "port":
        return "input port"
    if start is not None and instances[start[1]][0] in macros:
        return "sram output"

    # Walk forward to the ends
    ends = []
    pending = [instances[name][1].get("Y")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for kind, inst, pin in sinks.get(net, []):
            if kind == "port":
                ends.append("output port")
                continue
            master, pins = instances[inst]
            if HOLD_NAME.match(inst) or (master.startswith(("BUF", "HB")) and pin == "A"):
                pending.append(pins.get("Y"))
            elif master in macros:
                ends.append("sram input")
            elif pin == "SI":
                ends.append("scan input")
            else:
                ends.append("register")
    for label, _ in CLASSES:
        if label in ends:
            return label
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written from the final layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--csv", help="write the counts here too")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    macro_lefs = [os.path.join(arguments.platform, "lef", f"{m}.lef")
                  for m in ("fakeram_256x64", "fakeram7_64x28", "fakeregfile_64x64")]
    for path in [arguments.netlist] + macro_lefs:
        if not os.path.isfile(path):
            raise HoldError(f"missing file {path}")
    if not lefs:
        raise HoldError(f"no cell LEF under {arguments.platform}")
    directions = pin_directions(lefs + macro_lefs)
    macros = {"fakeram_256x64", "fakeram7_64x28", "fakeregfile_64x64"}

    progress(f"reading {arguments.netlist}")
    design = netlist.read_netlist(arguments.netlist)
    drivers, sinks = index(design, directions)
    holds = sorted(n for n in design["instances"] if HOLD_NAME.match(n))
    if not holds:
        raise HoldError("no hold cell (hold<N>) in the netlist")

    counts = {label: 0 for label, _ in CLASSES}
    for name in holds:
        counts[classify(name, design, drivers, sinks, macros)] += 1
    for label, text in CLASSES:
        progress(f"{counts[label]:6d}  {text}")
    progress(f"{len(holds):6d}  hold cells in all")
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("class,cells\n")
            for label, _ in CLASSES:
                handle.write(f"{label},{counts[label]}\n")
            handle.write(f"all,{len(holds)}\n")


if __name__ == "__main__":
    try:
        main()
    except (HoldError, netlist.NetlistError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
