#!/usr/bin/env python3
"""Spare cell clusters"""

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
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SCAN_PINS = {"SI", "SE"}

BLOCK_START = re.compile(r"^# Spare cells$")
SETTING = re.compile(r"^set (spare_\w+) (.*)$")
NUMBER = re.compile(r"^(\d+(?:\.\d+)?)$")
SETTING_FORMS = {
    "spare_prefix": re.compile(r"^([A-Za-z]\w*)$"),
    "spare_cluster_count": re.compile(r"^(\d+)$"),
    "spare_rounds": re.compile(r"^(\d+)$"),
    "spare_trial_cells": re.compile(r"^(\d+)$"),
    "spare_trial_margin": NUMBER,
    "spare_flop_distance": NUMBER,
    "spare_clearance": NUMBER,
    "spare_tie_cell": re.compile(r"^(\w+)$"),
    "spare_revision_cells": re.compile(r"^\{(\S+)\}$"),
    "spare_twin_distance": NUMBER,
}
MIX_LINE = re.compile(r"^  ([a-z]\w*) (\w+) (\d+)$")
HALO = re.compile(r"^set (macro_halo_[xy]) (\d+(?:\.\d+)?)$")
CLOCK_SETTINGS = ("scan_core_clock", "scan_apb_clock", "clock_gate_pattern")
CLOCK_SETTING = re.compile(rf"^set ({'|'.join(CLOCK_SETTINGS)}) (\S+)$")
SUPPLY = ("POWER", "GROUND")


class SpareError(Exception):
    pass


def progress(text):
    print(f"check_spares: {text}", flush=True)


# Expected clusters from the settings

def read_settings(path):
    if not os.path.isfile(path):
        raise SpareError(f"missing settings file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    settings = {"mix": []}
    for line in lines:
        match = HALO.match(line)
        if match:
            settings[match.group(1)] = float(match.group(2))
        match = CLOCK_SETTING.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    starts = [index for index, line in enumerate(lines) if BLOCK_START.match(line)]
    if len(starts) != 1:
        raise SpareError(f"{path} holds {len(starts)} '# Spare cells' blocks, not one")

    in_mix = False
    for line in lines[starts[0] + 1:]:
        if in_mix:
            if line == "}":
                in_mix = False
                continue
            match = MIX_LINE.match(line)
            if not match:
                raise SpareError(f"unparsed line in spare_mix: '{line}'")
            kind, master, count = match.groups()
            if any(kind == entry[0] for entry in settings["mix"]):
                raise SpareError(f"spare_mix names {kind} twice")
            settings["mix"].append((kind, master, int(count)))
            continue
        if line == "":
            break
        if line.startswith("#"):
            continue
        if line == "set spare_mix {":
            in_mix = True
            continue
        match = SETTING.match(line)
        if not match or match.group(1) not in SETTING_FORMS:
            raise SpareError(f"unparsed line in the spare settings: '{line}'")
        name, value = match.groups()
        form = SETTING_FORMS[name].match(value)
        if not form:
            raise SpareError(f"unparsed value of {name}: '{value}'")
        settings[name] = form.group(1)
    if in_mix:
        raise SpareError("spare_mix is not closed")
    missing = [name for name in ("spare_prefix", "spare_cluster_count", "spare_tie_cell", "spare_flop_distance",
                                 "macro_halo_x", "macro_halo_y", "clock_gate_pattern") if name not in settings]
    if missing or not settings["mix"]:
        raise SpareError(f"the settings lack {', '.join(missing) or 'spare_mix'}")
    return settings


def expected_cells(settings):
    clusters = {}
    prefix = settings["spare_prefix"]
    for cluster in range(int(settings["spare_cluster_count"])):
        name = f"{prefix}c{cluster:02d}"
        cells = {f"{name}_tie": settings["spare_tie_cell"]}
        for kind, master, count in settings["mix"]:
            for index in range(count):
                cells[f"{name}_{kind}_{index}"] = master
        clusters[name] = cells
    return clusters


# Spare instances of the DEF

def read_def(path, prefix, flop_masters):
    if not os.path.isfile(path):
        raise SpareError(f"missing DEF {path}")
    design = {"components": {}, "rows": [], "pins": {}, "nets": {}, "flops": {}}
    section = None
    for statement in check_floorplan.statements(path):
        words = statement.split()
        if section:
            if statement == f"END {section}":
                section = None
            elif section == "COMPONENTS":
                match = check_floorplan.COMPONENT.match(statement)
                if not match:
                    raise SpareError(f"unparsed component: {statement[:120]}")
                name, master, source, status, x, y, orient = match.groups()
                if name.startswith(prefix) or master.startswith("fake"):
                    design["components"][name] = (master, status, int(x or 0), int(y or 0))
                elif master in flop_masters:
                    design["flops"][name] = (master, None if x is None else int(x), None if y is None else int(y))
            elif section == "NETS":
                connections = check_floorplan.CONNECTION.findall(statement.split(" + ")[0])
                for inst, pin in connections:
                    if inst.startswith(prefix):
                        design["pins"][(inst, pin)] = words[1]
                        design["nets"][words[1]] = connections
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
    if "units" not in design or not design["rows"]:
        raise SpareError(f"DEF {path} has no units or no rows")
    return design


# Spares that a metal-only ECO used

def read_used(path, spares):
    if not os.path.isfile(path):
        raise SpareError(f"missing used list {path}")
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 1 or words[0] not in spares:
                raise SpareError(f"{path} line {number}: '{line.strip()}' is not the name of a spare")
            if words[0] in used:
                raise SpareError(f"{path} line {number}: {words[0]} is listed again, first on line {used[words[0]]}")
            used[words[0]] = number
    return set(used)


def signal_pins(masters, master):
    return {pin: data for pin, data in masters[master]["pins"].items() if data["use"] not in SUPPLY}


def index_nets(design, masters):
    drivers = {}
    loads = {}
    for name, (master, pins) in design["instances"].items():
        known = masters.get(master, {"pins": {}})["pins"]
        for pin, net in pins.items():
            direction = known.get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((name, pin))
            elif direction == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    for port, direction in design["ports"].items():
        if direction == "input":
            drivers.setdefault(port, []).append(("port", port))
        elif direction == "output":
            loads.setdefault(port, []).append(("port", port))
    for target, source in design["assigns"].items():
        drivers.setdefault(target, []).append(("assign", source))
        loads.setdefault(source, []).append(("assign", target))
    return drivers, loads


# Walk back through buffers, inverters and clock gates to a port

def clock_source(net, cells, masters, drivers, gate_pattern):
    tree = []
    for _ in range(100):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, tree
        inst, pin = found[0]
        if inst == "port":
            return net, tree
        if inst == "assign":
            net = pin
            continue
        master, pins = cells[inst]
        inputs = {p: d for p, d in signal_pins(masters, master).items() if d["direction"] == "INPUT"}
        if fnmatch.fnmatchcase(master, gate_pattern):
            through = [p for p, d in inputs.items() if d["use"] == "CLOCK"]
        else:
            through = list(inputs)
        tree.append(inst)
        if len(through) != 1 or through[0] not in pins:
            return None, tree
        net = pins[through[0]]
    return None, tree


def still_tied(pins, signals, tie_net):
    return all(pins.get(pin) == tie_net if data["direction"] == "INPUT" else not pins.get(pin)
               for pin, data in signals.items())


def check_used(name, cells, layout, masters, nets, tie_net, settings):
    problems = []
    notes = []
    drivers, loads = nets
    pins = cells[name][1]
    for pin, data in signal_pins(masters, cells[name][0]).items():
        net = pins.get(pin)
        if data["direction"] == "INPUT":
            if not net:
                problems.append(f"{name}/{pin} is open")
            elif net == tie_net:
                problems.append(f"{name}/{pin} is on its tie net {tie_net}, though {name} is listed as used")
            elif net not in drivers:
                problems.append(f"{name}/{pin} is on {net}, which has no driver")
        elif not net:
            problems.append(f"{name}/{pin} drives no net, though {name} is listed as used")
        elif net not in loads:
            problems.append(f"{name}/{pin} drives {net}, which has no load")

        # Compare with the DEF
        net_def = layout["pins"].get((name, pin))
        if (net_def or "").replace("\\", "") != (net or ""):
            problems.append(f"{name}/{pin} is on '{net or ''}' in the netlist and '{net_def or ''}' in the DEF")
        elif net_def and data["direction"] == "OUTPUT":
            def_loads = [(inst, other) for inst, other in layout["nets"][net_def] if inst == "PIN" or
                         masters.get(cells.get(inst.replace("\\", ""), ("",))[0], {"pins": {}})["pins"]
                         .get(other, {}).get("direction") == "INPUT"]
            if not def_loads:
                problems.append(f"{name}/{pin} drives {net_def}, which has no load in the DEF")

        # Trace the clock back to its port
        if data["use"] == "CLOCK" and net and net != tie_net:
            root, tree = clock_source(net, cells, masters, drivers, settings["clock_gate_pattern"])
            clocks = (settings["scan_core_clock"], settings["scan_apb_clock"])
            if root not in clocks:
                last = f", stopping at {tree[-1]} ({cells[tree[-1]][0]})" if tree else ""
                problems.append(f"{name}/{pin} is on {net}, which no clock tree drives from "
                                f"{' or '.join(clocks)}{last}")
            elif not tree:
                problems.append(f"{name}/{pin} is on the port {root}, not on a net of its clock tree")
            else:
                gates = [inst for inst in tree if fnmatch.fnmatchcase(cells[inst][0], settings["clock_gate_pattern"])]
                notes.append(f"{name}/{pin} on {net}, {len(tree)} tree cells from {root}, "
                             f"gated by {', '.join(gates) if gates else 'none'}")
    return problems, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written from the final layout")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--used", metavar="FILE",
                        help="spares that a metal-only ECO connected: a text file with one instance name a "
                             "line (spare_c07_nand2_1), where '#' starts a comment. Each listed spare must "
                             "have no input on its tie net and a load on every output, and every other "
                             "spare must still be tied and open")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.def_file):
        if not os.path.isfile(path):
            raise SpareError(f"missing file {path}")

    settings = read_settings(arguments.settings)
    clusters = expected_cells(settings)
    prefix = settings["spare_prefix"]
    progress(f"{len(clusters)} clusters of {sum(len(c) for c in clusters.values())} cells expected "
             f"from {arguments.settings}")

    masters = check_floorplan.read_lef(
        [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
        + [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_64x28",
                                                                     "fakeregfile_64x64")])
    unknown = sorted({m for cells_of in clusters.values() for m in cells_of.values() if m not in masters})
    if unknown:
        raise SpareError(f"the settings name cells that the LEFs lack: {', '.join(unknown)}")
    flop_masters = {name for name, data in masters.items() if data["class"] == "CORE" and "CLK" in data["pins"]
                    and not fnmatch.fnmatchcase(name, settings["clock_gate_pattern"])}

    # Read the used list
    used = set()
    if arguments.used:
        lacking = [name for name in CLOCK_SETTINGS if name not in settings]
        if lacking:
            raise SpareError(f"the settings lack {', '.join(lacking)}, which the check of used spares needs")
        spares = {name for cluster, cells_of in clusters.items() for name in cells_of if name != f"{cluster}_tie"}
        used = read_used(arguments.used, spares)
        progress(f"{len(used)} spares listed as used in {arguments.used}")

    progress(f"reading {arguments.netlist}")
    design = netlist.read_netlist(arguments.netlist)
    cells = design["instances"]
    progress(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file, prefix, flop_masters)
    nets = index_nets(design, masters) if used else None

    # Core and macro keep-outs in DEF units
    units = layout["units"]
    row_height = round(masters[settings["spare_tie_cell"]]["height"] * units)
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + row_height)
    halo_x = round(settings["macro_halo_x"] * units)
    halo_y = round(settings["macro_halo_y"] * units)
    keep_outs = []
    for name, (master, status, x, y) in layout["components"].items():
        if master.startswith("fake"):
            width = round(masters[master]["width"] * units)
            height = round(masters[master]["height"] * units)
            keep_outs.append((name, (x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y)))
    if len(keep_outs) != 10:
        raise SpareError(f"{len(keep_outs)} macros in the DEF, 10 expected")

    # Index the nets that reach a spare
    spare_nets = {}
    for name, (master, pins) in cells.items():
        if name.startswith(prefix):
            for net in pins.values():
                spare_nets[net] = []
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net in spare_nets:
                spare_nets[net].append((name, pin))

    failures = []
    found = 0
    used_kinds = {}
    for cluster, expected in clusters.items():
        for name in expected:
            if name in used:
                kind = name[len(cluster) + 1:].rsplit("_", 1)[0]
                used_kinds.setdefault(cluster, {}).setdefault(kind, 0)
                used_kinds[cluster][kind] += 1

    for cluster, expected in clusters.items():
        problems = []
        notes = []
        tie = f"{cluster}_tie"
        spent = all(name in used for name in expected if name != tie)
        tie_net = cells.get(tie, (None, {}))[1].get("L")
        if tie_net is None and not spent:
            problems.append(f"{tie} drives no net in the netlist")
        tie_net_def = layout["pins"].get((tie, "L"))
        if tie_net_def is None and not spent:
            problems.append(f"{tie} drives no net in the DEF")
        loads = set()
        for name, master in expected.items():
            pins = masters[master]["pins"]
            signals = {pin: data["direction"] for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
            if SCAN_PINS & set(pins):
                problems.append(f"{name} of {master} has scan pins")

            # Check the connections
            if name not in cells:
                problems.append(f"{name} is missing from the netlist")
            elif cells[name][0] != master:
                problems.append(f"{name} is {cells[name][0]} in the netlist, not {master}")
            elif name in used:
                loads.update((name, pin) for pin, direction in signals.items() if direction == "INPUT")
                if still_tied(cells[name][1], signal_pins(masters, master), tie_net):
                    problems.append(f"{name} is listed as used but is still tied and open")
                else:
                    found_problems, found_notes = check_used(name, cells, layout, masters, nets, tie_net, settings)
                    problems.extend(found_problems)
                    notes.extend(found_notes)
            elif name != tie:
                if arguments.used and not still_tied(cells[name][1], signal_pins(masters, master), tie_net):
                    problems.append(f"{name} is used but not listed in {arguments.used}")
                for pin, direction in signals.items():
                    net = cells[name][1].get(pin, "")
                    if direction == "INPUT":
                        loads.add((name, pin))
                        if net != tie_net:
                            problems.append(f"{name}/{pin} is on '{net}', not on the tie net {tie_net}")
                    elif net:
                        problems.append(f"{name}/{pin} drives {net}")

            # Check the placement
            if name not in layout["components"]:
                problems.append(f"{name} is missing from the DEF")
                continue
            def_master, status, x, y = layout["components"][name]
            if def_master != master:
                problems.append(f"{name} is {def_master} in the DEF, not {master}")
                continue
            if status != "FIXED":
                problems.append(f"{name} is {status} in the DEF, not FIXED")
            box = (x, y, x + round(masters[master]["width"] * units), y + row_height)
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                problems.append(f"{name} lies outside the core")
            for macro, keep_out in keep_outs:
                if check_floorplan.overlaps(box, keep_out):
                    problems.append(f"{name} lies on {macro} or its halo")
            if name != tie and name not in used:
                for pin, direction in signals.items():
                    net = layout["pins"].get((name, pin))
                    if direction == "INPUT" and (net is None or net != tie_net_def):
                        problems.append(f"{name}/{pin} is on '{net}' in the DEF, not on {tie_net_def}")
                    elif direction == "OUTPUT" and net:
                        problems.append(f"{name}/{pin} drives {net} in the DEF")

        # Check that the tie net serves its cluster alone
        if tie_net is not None:
            strangers = sorted(f"{inst}/{pin}" for inst, pin in spare_nets.get(tie_net, [])
                               if inst != tie and (inst, pin) not in loads)
            if tie_net_def is not None and tie_net_def != tie_net:
                problems.append(f"{tie}/L drives {tie_net} in the netlist and {tie_net_def} in the DEF")
            if strangers:
                problems.append(f"tie net {tie_net} also reaches {', '.join(strangers[:3])}")
        if problems:
            failures.extend(problems)
            more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
            progress(f"FAIL {cluster}: {problems[0]}{more}")
            if arguments.used:
                for problem in problems[1:]:
                    progress(f"  {problem}")
            continue
        found += 1
        x, y = layout["components"][tie][2:]
        place = f"({x / units:.1f}, {y / units:.1f})"
        if cluster not in used_kinds:
            progress(f"{cluster}: {len(expected)} cells, tied, fixed at {place}")
            continue
        connected = sorted(name[len(cluster) + 1:] for name in expected if name in used)
        progress(f"{cluster}: {len(expected)} cells, fixed at {place}, {len(connected)} used "
                 f"({', '.join(connected)}), {len(expected) - 1 - len(connected)} tied")
        for note in notes:
            progress(f"  {note}")

    # Look for spares that the settings do not name
    named = {name for cells_of in clusters.values() for name in cells_of}
    extra = sorted((set(n for n in cells if n.startswith(prefix)) | set(n for n in layout["components"]
                   if n.startswith(prefix))) - named)
    if extra:
        failures.append(f"{len(extra)} cells named {prefix}* are not expected, such as {extra[0]}")
        progress(f"FAIL {failures[-1]}")

    # Measure the reach of the clusters
    # Each flop is measured from its centre to the centre of the box around the nearest cluster's cells.
    limit = float(settings["spare_flop_distance"])
    centres = {}
    for cluster, expected in clusters.items():
        boxes = []
        for name in expected:
            if name in layout["components"]:
                master, status, x, y = layout["components"][name]
                if master in masters:
                    boxes.append((x, y, x + round(masters[master]["width"] * units), y + row_height))
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / units,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / units)
    unplaced = sorted(name for name, (master, x, y) in layout["flops"].items() if x is None)
    worst = None
    beyond = 0
    if not layout["flops"] or not centres:
        failures.append(f"the DEF holds {len(layout['flops'])} flops and {len(centres)} clusters, so no reach "
                        f"can be measured")
        progress(f"FAIL {failures[-1]}")
    elif unplaced:
        failures.append(f"{len(unplaced)} flops are not placed, such as {unplaced[0]}")
        progress(f"FAIL {failures[-1]}")
    else:
        for name, (master, x, y) in layout["flops"].items():
            flop_x = x / units + masters[master]["width"] / 2
            flop_y = y / units + masters[master]["height"] / 2
            distance, cluster = min((math.hypot(flop_x - centre_x, flop_y - centre_y), cluster)
                                    for cluster, (centre_x, centre_y) in centres.items())
            beyond += distance > limit
            if worst is None or distance > worst[0]:
                worst = (distance, name.replace("\\", ""), master, flop_x, flop_y, cluster)
        distance, name, master, flop_x, flop_y, cluster = worst
        progress(f"{len(layout['flops'])} flops, the farthest {name} ({master}) at ({flop_x:.1f}, {flop_y:.1f}), "
                 f"{distance:.1f} um from the centre of {cluster}")
        if beyond:
            failures.append(f"flop {name} lies {distance:.1f} um from the centre of the nearest cluster {cluster}, "
                            f"and {beyond} flops lie more than {limit} um from one")
            progress(f"FAIL {failures[-1]}")

    counts = {}
    for cells_of in clusters.values():
        for name, master in cells_of.items():
            counts[master] = counts.get(master, 0) + 1
    progress(", ".join(f"{counts[m]} {m}" for m in sorted(counts)))

    # Count the used and the left spares by kind
    if arguments.used:
        kinds = [kind for kind, master, count in settings["mix"]]
        for cluster, by_kind in used_kinds.items():
            progress(f"used in {cluster}: " + ", ".join(f"{by_kind[k]} {k}" for k in kinds if k in by_kind))
        total = {kind: sum(by_kind.get(kind, 0) for by_kind in used_kinds.values()) for kind in kinds}
        left = {kind: count * len(clusters) - total[kind] for kind, master, count in settings["mix"]}
        progress(f"used: {len(used)} spares in {len(used_kinds)} clusters"
                 + (" (" + ", ".join(f"{total[k]} {k}" for k in kinds if total[k]) + ")" if used else ""))
        progress(f"left: {sum(left.values())} spares (" + ", ".join(f"{left[k]} {k}" for k in kinds) + ")")

    if failures:
        progress(f"FAIL {found} of {len(clusters)} clusters complete, {len(failures)} problems")
        return 1
    if arguments.used:
        progress(f"PASS all {len(clusters)} clusters complete: {sum(counts.values())} cells fixed and off the "
                 f"scan chains, {len(used)} spares used as listed, {sum(left.values())} spares still tied and open, "
                 f"every flop within {worst[0]:.1f} um of a cluster centre")
        return 0
    progress(f"PASS all {len(clusters)} clusters complete: {sum(counts.values())} cells tied, "
             f"fixed and off the scan chains, every flop within {worst[0]:.1f} um of a cluster centre")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        progress(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
