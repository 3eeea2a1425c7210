#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# The outlines of the specification, by the kind that the floorplan description names: the tall
# derivative is 1.6 times as high as wide, the wide block 1.6 times as wide as high, both at 54%
# utilization. The derivative's macros keep a full channel of logic at each pin edge and none
# stands in front of a pin group. The wide block is held to its rules as released.
OUTLINES = {
    "tall": {"aspect": 1.6, "utilization": 0.54, "utilization_tolerance": 0.005,
             "pin_edge_channels": 1.0, "pin_fronts": True},
    "wide": {"aspect": 1.6, "utilization": 0.54, "utilization_tolerance": 0.01,
             "pin_edge_channels": 0.5, "pin_fronts": False},
}
ASPECT_TOLERANCE = 0.005
MACRO_COUNT = 10
UPRIGHT = {"N": "R0", "FN": "MY"}
SIGNAL_TOP_LAYER = 7
GRID_LAYERS = ["M8", "M9"]
RAIL_LAYERS = ["M1", "M2"]
EDGES = ("west", "east", "north", "south")
SCAN_ENABLE_PORT = "scan_enable"

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_masters", "platform_dir", "run_dir", "floorplan_name", "floorplan_kind",
    "macro_halo_x", "macro_halo_y", "macro_channel", "facing_channel", "pin_front_depth",
    "west_pins", "east_pins", "north_pins", "south_pins", "signal_layers", "clock_layers", "grid_layers",
    "scan_chain_count", "sync_first_stage", "scan_core_clock", "scan_apb_clock", "clock_gate_pattern",
]


class CheckError(Exception):
    pass


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        if not condition:
            self.failures += 1
            progress(f"FAIL {text}")


def progress(text):
    print(f"check_floorplan: {text}", flush=True)


# Settings and views

def read_settings(path, names=SETTINGS, floorplan=None):
    if not os.path.isfile(path):
        raise CheckError(f"missing settings file {path}")
    script = [f"source {{{path}}}"]
    script += [f'puts "{name}\\t[join [set {name}] {{ }}]"' for name in names]
    environment = dict(os.environ)
    if floorplan:
        environment["FLOORPLAN"] = floorplan
    result = subprocess.run(["tclsh"], input="\n".join(script), text=True, capture_output=True, env=environment)
    if result.returncode != 0:
        raise CheckError(f"settings did not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name not in names:
            raise CheckError(f"unparsed settings line: {line}")
        settings[name] = value
    missing = [name for name in names if name not in settings]
    if missing:
        raise CheckError(f"settings lack {', '.join(missing)}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if not size or not kind:
                raise CheckError(f"LEF macro {name} in {path} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [tuple(float(v) for v in rect.groups()) for rect in
                         re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)]
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    return masters


# DEF reading

COMPONENT = re.compile(
    r"^- (\S+) (\S+)(?: \+ SOURCE (\w+))?(?: \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
    r"(?: \( (-?\d+) (-?\d+) \) (\w+))?)?(?: \+ HALO [-\d ]+)?$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SPECIAL_SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))?")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES")


def statements(path):
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and len(words) == 2 and not pending:
                yield " ".join(words)
                continue
            pending.extend(words)
            if pending[-1].endswith(";"):
                pending[-1] = pending[-1][:-1]
                statement = " ".join(pending).strip()
                pending = []
                if statement:
                    yield statement
    if pending:
        raise CheckError(f"DEF {path} ends inside a statement")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": []}
    section = None
    for statement in statements(path):
        words = statement.split()
        if section:
            if statement == f"END {section}":
                section = None
            elif words[0] != "-":
                raise CheckError(f"unparsed line in {section}: {statement[:120]}")
            elif section == "COMPONENTS":
                read_component(design, statement)
            elif section == "PINS":
                read_pin(design, statement)
            elif section == "NETS":
                design["nets"][words[1]] = CONNECTION.findall(statement.split(" + ")[0])
            elif section == "SPECIALNETS":
                for layer, width, shape in SPECIAL_SEGMENT.findall(statement):
                    design["special"].append((words[1], layer, int(width), shape))
            continue
        if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID"):
            continue
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", statement)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in SECTIONS:
            section = words[0]
        elif statement == "END DESIGN":
            design["complete"] = True
        else:
            raise CheckError(f"unparsed line: {statement[:120]}")
    for key in ("name", "units", "die", "complete"):
        if key not in design:
            raise CheckError(f"DEF {path} has no {key}")
    if not design["rows"]:
        raise CheckError(f"DEF {path} has no rows")
    return design


def read_component(design, statement):
    match = COMPONENT.match(statement)
    if not match:
        raise CheckError(f"unparsed component: {statement[:120]}")
    name, master, source, status, x, y, orient = match.groups()
    design["components"][name] = {
        "master": master,
        "source": source or "NETLIST",
        "x": int(x) if x else None,
        "y": int(y) if y else None,
        "orient": orient,
    }


def read_pin(design, statement):
    name = statement.split()[1]
    pin = {"shapes": [], "placed": None, "special": False, "direction": None}
    for part in statement.split(" + ")[1:]:
        words = part.split()
        if words[0] in ("NET", "USE", "PORT"):
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "SPECIAL":
            pin["special"] = True
        elif words[0] == "LAYER":
            numbers = [int(v) for v in re.findall(r"-?\d+", " ".join(words[2:]))]
            if len(numbers) != 4:
                raise CheckError(f"unparsed pin shape in {name}: {part[:80]}")
            pin["shapes"].append((words[1], numbers))
        elif words[0] in ("PLACED", "FIXED", "COVER"):
            pin["placed"] = (int(words[2]), int(words[3]))
        else:
            raise CheckError(f"unparsed pin field in {name}: {part[:80]}")
    design["pins"][name] = pin


# Geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, master, units):
    return (component["x"], component["y"], component["x"] + round(master["width"] * units),
            component["y"] + round(master["height"] * units))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unparsed layer {name}")
    return int(match.group(1))


def layer_range(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high)


# Checks

def check_outline(design, masters, settings, checks):
    units = design["units"]
    heights = {masters[c["master"]]["height"] for c in design["components"].values()
               if masters[c["master"]]["class"] == "CORE"}
    if len(heights) != 1:
        raise CheckError(f"standard cells of {len(heights)} heights")
    row_height = round(heights.pop() * units)
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    outline = OUTLINES[settings["floorplan_kind"]]
    if settings["floorplan_kind"] == "tall":
        aspect, sense = die_height / die_width, "height over width"
    else:
        aspect, sense = die_width / die_height, "width over height"
    progress(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f} ({sense}), "
             f"core {width:.3f} x {height:.3f} um")
    checks.expect(abs(aspect / outline["aspect"] - 1) <= ASPECT_TOLERANCE,
                  f"die aspect {aspect:.4f} ({sense}) is more than {100 * ASPECT_TOLERANCE:.1f}% off "
                  f"{outline['aspect']} for the {settings['floorplan_kind']} outline")

    # Check that the core margin is the same on every side
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    progress(f"core margins {', '.join(f'{m / units:.3f}' for m in margins)} um (west, south, east, north)")
    checks.expect(max(margins) - min(margins) <= 1, f"core margins differ: {[m / units for m in margins]}")

    # Cells that timing repair added are left out, so the figure is that of the
    # netlist as synthesized and swapped for scan.
    netlist_area = 0.0
    added_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        # Leave out fill and decap, which a finished layout adds in every free site
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["source"] == "TIMING":
            added_area += area
        else:
            netlist_area += area
    utilization = netlist_area / (width * height)
    progress(f"utilization {100 * utilization:.2f}% of the netlist cells, taps and macros, "
             f"{100 * (netlist_area + added_area) / (width * height):.2f}% with the cells that placement added")
    tolerance = outline["utilization_tolerance"]
    checks.expect(abs(utilization - outline["utilization"]) <= tolerance,
                  f"utilization {100 * utilization:.2f}% is more than {100 * tolerance:.1f} points off "
                  f"{100 * outline['utilization']:.0f}%")
    return core


def check_macros(design, masters, settings, core, checks):
    units = design["units"]
    outline = OUTLINES[settings["floorplan_kind"]]
    need = round(outline["pin_edge_channels"] * float(settings["macro_channel"]) * units)
    facing = round(float(settings["facing_channel"]) * units)
    halo_x = round(float(settings["macro_halo_x"]) * units)
    halo_y = round(float(settings["macro_halo_y"]) * units)
    boxes = {}
    pin_sides = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        box = box_of(component, master, units)
        boxes[name] = box
        checks.expect(component["orient"] in UPRIGHT, f"macro {name} stands {component['orient']}, not R0 or MY")
        checks.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                      f"macro {name} leaves the core")
        pin_x = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL"
                 for rect in pin["rects"] for x in (rect[0], rect[2])]
        if not pin_x:
            raise CheckError(f"macro {component['master']} has no signal pins")
        on_left = max(pin_x) < master["width"] / 2
        checks.expect(on_left or min(pin_x) > master["width"] / 2, f"macro {name} has pins on both vertical edges")
        mirrored = component["orient"] in ("FN", "S")
        pin_sides[name] = "west" if on_left != mirrored else "east"
    checks.expect(len(boxes) == MACRO_COUNT, f"{len(boxes)} macros where {MACRO_COUNT} are planned")

    cells = [box_of(c, masters[c["master"]], units) + (name,) for name, c in design["components"].items()
             if masters[c["master"]]["class"] == "CORE" and c["x"] is not None]
    for name, box in sorted(boxes.items()):
        for other, other_box in boxes.items():
            if other < name:
                checks.expect(not overlaps(box, other_box), f"macros {name} and {other} overlap")

        # Look along the pin edge to the core edge and to every macro in front of it
        # A pin edge keeps a channel of logic before anything else, and two pin edges that face
        # each other keep facing_channel of logic between them.
        if pin_sides[name] == "west":
            core_gap = box[0] - core[0]
            front = (box[0] - need, box[1], box[0], box[3])
        else:
            core_gap = core[2] - box[2]
            front = (box[2], box[1], box[2] + need, box[3])
        checks.expect(core_gap >= need, f"pin edge of macro {name} faces the core edge {core_gap / units:.3f} um away")
        for other, other_box in boxes.items():
            if other == name or not (box[1] < other_box[3] and other_box[1] < box[3]):
                continue
            gap = box[0] - other_box[2] if pin_sides[name] == "west" else other_box[0] - box[2]
            if gap < 0:
                continue
            checks.expect(gap >= need, f"pin edge of macro {name} faces macro {other} across {gap / units:.3f} um, "
                                       f"less than {need / units:.3f} um")
            if pin_sides[other] != pin_sides[name] and name < other:
                checks.expect(gap >= facing, f"pin edges of macros {name} and {other} face each other across "
                                             f"{gap / units:.3f} um, less than {facing / units:.3f} um")
        logic = sum(1 for cell in cells if overlaps(cell, front))
        checks.expect(logic > 0, f"no logic in the channel at the pin edge of macro {name}")
        progress(f"macro {name} {UPRIGHT.get(design['components'][name]['orient'], '?')}, "
                 f"pins {pin_sides[name]}, {logic} cells at its pin edge")

    intruders = 0
    for cell in cells:
        for name, box in boxes.items():
            if overlaps(cell, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                intruders += 1
                if intruders <= 5:
                    progress(f"cell {cell[4]} lies in the keep-out of {name}")
    checks.expect(intruders == 0, f"{intruders} cells in macro keep-outs")
    progress(f"{len(cells)} cells clear of the macro keep-outs" if intruders == 0 else "keep-outs broken")
    return boxes


def check_pins(design, settings, boxes, core, checks):
    die = design["die"]
    units = design["units"]
    sides = {side: settings[f"{side}_pins"].split() for side in EDGES}
    counts = {side: 0 for side in EDGES}
    strays = {side: [] for side in EDGES}
    spans = {side: [] for side in EDGES}
    for port, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["placed"] is None or not pin["shapes"]:
            checks.expect(False, f"port {port} is not placed")
            continue
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        checks.expect(len(wanted) == 1, f"port {port} matches {len(wanted)} edges in the settings")
        x, y = pin["placed"]
        touching = set()
        for layer, (left, bottom, right, top) in pin["shapes"]:
            checks.expect(layer_number(layer) <= SIGNAL_TOP_LAYER, f"port {port} is on {layer}")
            touching.update(side for side, edge in (("west", x + left == die[0]), ("east", x + right == die[2]),
                                                    ("north", y + top == die[3]), ("south", y + bottom == die[1]))
                            if edge)
        if len(wanted) != 1:
            continue
        if touching == {wanted[0]}:
            counts[wanted[0]] += 1
            spans[wanted[0]].append(x if wanted[0] in ("south", "north") else y)
        else:
            strays[wanted[0]].append(f"{port} on the {' and '.join(sorted(touching)) or 'no'} edge")
    for side in EDGES:
        total = counts[side] + len(strays[side])
        checks.expect(not strays[side], f"{len(strays[side])} of {total} {side} ports are off the {side} edge, "
                                        f"such as {', '.join(strays[side][:2])}")
    progress(", ".join(f"{count} ports {side}" for side, count in counts.items()))

    # Look into the core in front of each pin group
    if not OUTLINES[settings["floorplan_kind"]]["pin_fronts"]:
        return
    depth = round(float(settings["pin_front_depth"]) * units)
    for side, positions in spans.items():
        if not positions:
            continue
        low, high = min(positions), max(positions)
        front = {"south": (low, core[1], high, core[1] + depth), "north": (low, core[3] - depth, high, core[3]),
                 "west": (core[0], low, core[0] + depth, high), "east": (core[2] - depth, low, core[2], high)}[side]
        blocking = sorted(name for name, box in boxes.items() if overlaps(front, box))
        checks.expect(not blocking, f"macro {', '.join(blocking)} stands in front of the {side} pins")
        progress(f"{side} pins span {low / units:.3f} to {high / units:.3f} um, "
                 f"{'no macro' if not blocking else len(blocking)} in the {depth / units:.1f} um in front of them")


def check_layers(design, settings, checks):
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        checks.expect(1 <= low <= high <= SIGNAL_TOP_LAYER, f"{key} {settings[key]} leave M1 to M{SIGNAL_TOP_LAYER}")
    checks.expect(settings["grid_layers"].split() == GRID_LAYERS, f"grid layers {settings['grid_layers']}")

    # Wires of width 0 are via placements, so M3 to M7 may hold only those and
    # the fill that the via stacks need.
    straps = set()
    for net, layer, width, shape in design["special"]:
        if layer in GRID_LAYERS:
            straps.add(layer)
        elif layer in RAIL_LAYERS:
            continue
        elif width > 0 and shape != "DRCFILL":
            checks.expect(False, f"{net} has a {shape or 'wire'} of {width / design['units']:.3f} um on {layer}")
    checks.expect(straps == set(GRID_LAYERS), f"grid straps on {sorted(straps)}")
    progress(f"grid straps on {', '.join(sorted(straps))}, signals on {settings['signal_layers']}")


def check_chains(design, masters, settings, checks):
    drivers = {}
    sinks = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in design["pins"]:
                    raise CheckError(f"net {net} names an unknown port {pin}")
                port_nets[pin] = net
                if design["pins"][pin]["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            if inst not in design["components"]:
                raise CheckError(f"net {net} names an unknown instance {inst}")
            pin_data = masters[design["components"][inst]["master"]]["pins"].get(pin)
            if pin_data is None:
                raise CheckError(f"net {net} names an unknown pin {inst}/{pin}")
            if pin_data["direction"] == "OUTPUT":
                drivers[net] = (inst, pin)
            sinks[(inst, pin)] = net

    def pins_of(inst):
        return masters[design["components"][inst]["master"]]["pins"]

    def signal_inputs(inst):
        return [p for p, v in pins_of(inst).items() if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]

    def driver_of(inst, pin):
        return drivers.get(sinks.get((inst, pin)))

    def through_buffers(point):
        for _ in range(100):
            if point is None or point[0] == "PIN" or "SI" in pins_of(point[0]):
                return point
            inputs = signal_inputs(point[0])
            if len(inputs) != 1:
                return point
            point = driver_of(point[0], inputs[0])
        raise CheckError("a trace through buffers does not end")

    def clock_of(inst):
        point = driver_of(inst, "CLK")
        for _ in range(100):
            if point is None or point[0] == "PIN":
                return point[1] if point else None
            point = driver_of(point[0], "CLK" if "CLK" in pins_of(point[0]) else "A")
        raise CheckError(f"the clock trace of {inst} does not end")

    def reaches_scan_enable(inst, pin, depth):
        point = through_buffers(driver_of(inst, pin))
        if point is None or depth == 0:
            return False
        if point[0] == "PIN":
            return point[1] == SCAN_ENABLE_PORT
        return any(reaches_scan_enable(point[0], p, depth - 1) for p in signal_inputs(point[0]))

    scan_flops = {name for name in design["components"] if "SI" in pins_of(name)}
    first_stage = re.compile(r"^(.+[./])" + re.escape(settings["sync_first_stage"]) + r"(\\?\[|\$)")
    prefixes = {match.group(1) for name in design["components"] for match in [first_stage.match(name)] if match}
    checks.expect(prefixes, "no synchronizers found")
    for inst in scan_flops:
        checks.expect(not any(inst.startswith(p) for p in prefixes), f"synchronizer flop {inst} is a scan flop")

    # Walk each chain back from its output port
    seen = set()
    sizes = []
    for index in range(int(settings["scan_chain_count"])):
        out_net = port_nets.get(f"scan_out[{index}]")
        if out_net is None:
            checks.expect(False, f"scan_out[{index}] has no net")
            continue
        point = through_buffers(drivers.get(out_net))
        chain = []
        while point and point[0] != "PIN":
            inst = point[0]
            if inst not in scan_flops or inst in seen:
                checks.expect(False, f"chain {index} reaches {inst}, which is no free scan flop")
                break
            seen.add(inst)
            chain.append(inst)
            point = through_buffers(driver_of(inst, "SI"))
        start = point[1] if point and point[0] == "PIN" else None
        checks.expect(start == f"scan_in[{index}]", f"chain {index} starts at {start}, not scan_in[{index}]")
        if not chain:
            checks.expect(False, f"chain {index} is empty")
            continue
        clocks = {clock_of(inst) for inst in chain}
        wanted = settings["scan_apb_clock"] if index == 0 else settings["scan_core_clock"]
        checks.expect(clocks == {wanted}, f"chain {index} runs on {sorted(map(str, clocks))}, not {wanted}")
        sizes.append(len(chain))
        progress(f"chain {index:2d}: {len(chain):5d} flops on {wanted}")
    checks.expect(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    if len(sizes) > 2:
        core_sizes = sizes[1:]
        checks.expect(max(core_sizes) - min(core_sizes) <= max(2, max(core_sizes) // 50),
                      f"core chains hold {min(core_sizes)} to {max(core_sizes)} flops")

    gates = [name for name, c in design["components"].items()
             if fnmatch.fnmatchcase(c["master"], settings["clock_gate_pattern"])]
    closed = [name for name in gates if not reaches_scan_enable(name, "SE", 4)]
    checks.expect(not closed, f"{len(closed)} of {len(gates)} clock gates miss scan_enable, such as {closed[:1]}")
    progress(f"{len(gates) - len(closed)} clock gates open in shift")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", help="placed DEF, by default place.def of the run folder")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--floorplan", help="floorplan description to check against, by default FLOORPLAN's")
    arguments = parser.parse_args()

    settings = read_settings(os.path.abspath(arguments.settings), floorplan=arguments.floorplan)
    if settings["floorplan_kind"] not in OUTLINES:
        raise CheckError(f"floorplan {settings['floorplan_name']} is of unknown kind {settings['floorplan_kind']}")
    progress(f"floorplan {settings['floorplan_name']}, {settings['floorplan_kind']} outline")
    def_file = arguments.def_file or os.path.join(settings["run_dir"], "place.def")
    progress(f"reading {def_file}")
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
    lefs += [f"{settings['platform_dir']}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    masters = read_lef(lefs)
    design = read_def(def_file)
    checks = Checks()
    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise CheckError(f"component {name} has unknown master {component['master']}")
        checks.expect(component["x"] is not None, f"component {name} is not placed")

    core = check_outline(design, masters, settings, checks)
    boxes = check_macros(design, masters, settings, core, checks)
    check_pins(design, settings, boxes, core, checks)
    check_layers(design, settings, checks)
    check_chains(design, masters, settings, checks)

    if checks.failures:
        progress(f"{checks.failures} checks failed")
        return 1
    progress("all checks passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        progress(f"FAIL {error}")
        sys.exit(1)
