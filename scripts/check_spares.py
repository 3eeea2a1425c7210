#!/usr/bin/env python3
"""Spare cell clusters"""

import argparse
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
SETTING_FORMS = {
    "spare_prefix": re.compile(r"^([A-Za-z]\w*)$"),
    "spare_grid": re.compile(r"^\{(\d+) (\d+)\}$"),
    "spare_cluster_count": re.compile(r"^(\d+)$"),
    "spare_reach": re.compile(r"^(\d+(?:\.\d+)?)$"),
    "spare_clearance": re.compile(r"^(\d+(?:\.\d+)?)$"),
    "spare_tie_cell": re.compile(r"^(\w+)$"),
}
MIX_LINE = re.compile(r"^  ([a-z]\w*) (\w+) (\d+)$")
HALO = re.compile(r"^set (macro_halo_[xy]) (\d+(?:\.\d+)?)$")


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
    missing = [name for name in ("spare_prefix", "spare_cluster_count", "spare_tie_cell", "macro_halo_x",
                                 "macro_halo_y") if name not in settings]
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

def read_def(path, prefix):
    if not os.path.isfile(path):
        raise SpareError(f"missing DEF {path}")
    design = {"components": {}, "rows": [], "pins": {}}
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
            elif section == "NETS":
                for inst, pin in check_floorplan.CONNECTION.findall(statement.split(" + ")[0]):
                    if inst.startswith(prefix):
                        design["pins"][(inst, pin)] = words[1]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written from the final layout")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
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
    progress(f"reading {arguments.netlist}")
    cells = netlist.read_netlist(arguments.netlist)["instances"]
    progress(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file, prefix)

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
    for cluster, expected in clusters.items():
        problems = []
        tie = f"{cluster}_tie"
        tie_net = cells.get(tie, (None, {}))[1].get("L")
        if tie_net is None:
            problems.append(f"{tie} drives no net in the netlist")
        tie_net_def = layout["pins"].get((tie, "L"))
        if tie_net_def is None:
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
            elif name != tie:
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
            if name != tie:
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
        else:
            found += 1
            x, y = layout["components"][tie][2:]
            progress(f"{cluster}: {len(expected)} cells, tied, fixed at ({x / units:.1f}, {y / units:.1f})")

    # Look for spares that the settings do not name
    named = {name for cells_of in clusters.values() for name in cells_of}
    extra = sorted((set(n for n in cells if n.startswith(prefix)) | set(n for n in layout["components"]
                   if n.startswith(prefix))) - named)
    if extra:
        failures.append(f"{len(extra)} cells named {prefix}* are not expected, such as {extra[0]}")
        progress(f"FAIL {failures[-1]}")

    counts = {}
    for cells_of in clusters.values():
        for name, master in cells_of.items():
            counts[master] = counts.get(master, 0) + 1
    progress(", ".join(f"{counts[m]} {m}" for m in sorted(counts)))
    if failures:
        progress(f"FAIL {found} of {len(clusters)} clusters complete, {len(failures)} problems")
        return 1
    progress(f"PASS all {len(clusters)} clusters complete: {sum(counts.values())} cells tied, "
             f"fixed and off the scan chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        progress(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
