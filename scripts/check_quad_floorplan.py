#!/usr/bin/env python3
"""Quad floorplan check"""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import time

# The row as planned
SLOT_NAMES = ["u_slot0", "u_slot1", "u_slot2", "u_slot3"]
SLOT_ORIENTATION = "N"
FIRST_ORIGIN_X = 25.0
SLOT_PITCH_X = 160.0
PLAN_DIE = (650.0, 240.0)
PLAN_DIE_TOLERANCE = 0.02
EDGE_MARGIN_MIN = 10.8
WEST_GAP = 25.0
# The east margin only closes the core, so a few rows of cells past the last slot are enough.
EAST_CORE_MIN = 5.0

# Pins by edge
SLOT_EDGE_PORTS = {"south": ["composite_*", "symbol_*"], "north": ["residual_*"]}
WEST_PORTS = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq*",
              "clk", "pclk", "rst_n", "presetn", "scan_mode", "scan_enable", "scan_in*", "scan_out*"]
EDGES = ("west", "east", "north", "south")

# Bump grid of the chip, from every slot's origin
BUMP_OFFSET = (25.0, 25.0)
BUMP_PITCH = (40.0, 42.5)
# The bump pads land on the slots' M9 straps, so the supply may cross a slot on these layers only.
SUPPLY_OVER_SLOTS = {"Pad", "V9", "M9"}

SETTINGS = [
    "design", "slot_master", "slot_lef", "tech_lef", "die_width", "die_height", "row_height",
    "pin_layer_vertical", "pin_layer_horizontal", "blocked_layers", "power_net", "ground_net",
    "pad_size", "pad_layer",
]
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ROUTING_OPTIONS = ("SHAPE", "STYLE", "MASK")
DETAIL_LINES = 6


class CheckError(Exception):
    pass


def progress(text):
    print(f"check_quad_floorplan: {text}", flush=True)


class Items:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def report(self, name, problems, text):
        if problems:
            self.failed += 1
            progress(f"FAIL {name}: {text}")
            for problem in problems[:DETAIL_LINES]:
                progress(f"       {problem}")
            if len(problems) > DETAIL_LINES:
                progress(f"       and {len(problems) - DETAIL_LINES} more")
        else:
            self.passed += 1
            progress(f"ok   {name}: {text}")

    def skip(self, name, text):
        self.skipped += 1
        progress(f"skip {name}: {text}")


# Settings and views

def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing settings file {path}")
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set, so the settings cannot find the platform")
    script = [f"source {{{path}}}"]
    script += [f'puts "{name}\\t[join [set {name}] {{ }}]"' for name in SETTINGS]
    result = subprocess.run(["tclsh"], input="\n".join(script), text=True, capture_output=True)
    if result.returncode != 0:
        raise CheckError(f"settings did not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name not in SETTINGS:
            raise CheckError(f"unparsed settings line: {line}")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise CheckError(f"settings lack {', '.join(missing)}")
    return settings


def lef_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing LEF {path}")
    with open(path) as handle:
        return re.sub(r"#.*", "", handle.read())


def read_tech(path, units):
    text = lef_text(path)
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if re.search(r"TYPE ROUTING", body) and width:
            widths[name] = round(float(width.group(1)) * units)
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.split(";"):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.append((layer, tuple(round(float(v) * units) for v in words[1:5])))
            else:
                raise CheckError(f"unparsed line in via {name} of {path}: {line.strip()}")
        vias[name] = shapes
    if not widths or not vias:
        raise CheckError(f"no routing layers or vias in {path}")
    return widths, vias


def read_macro(path, master, units):
    text = lef_text(path)
    match = re.search(rf"^MACRO {re.escape(master)}\s*\n(.*?)^END {re.escape(master)}\s*$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} holds no macro {master}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"macro {master} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.split(";"):
            words = line.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            if "RECT" in words:
                values = words[words.index("RECT") + 1:]
                shapes.append((layer, tuple(round(float(v) * units) for v in values[:4])))
        if not shapes:
            raise CheckError(f"pin {name} of {master} has no shapes")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return {"width": round(float(size.group(1)) * units), "height": round(float(size.group(2)) * units),
            "pins": pins}


# DEF reading

def statements(path):
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and len(words) == 2 and not pending:
                yield words
                continue
            pending.extend(words)
            if pending[-1].endswith(";"):
                if pending[-1] == ";":
                    pending.pop()
                else:
                    pending[-1] = pending[-1][:-1]
                if pending:
                    yield pending
                pending = []
    if pending:
        raise CheckError(f"DEF {path} ends inside a statement")


def numbers_in_parentheses(words, start):
    """Read '( a b [c] )' from words[start], returning the values and the index past it"""
    if words[start] != "(":
        raise CheckError(f"expected a point at {' '.join(words[start:start + 6])}")
    end = words.index(")", start)
    return words[start + 1:end], end + 1


def orient_point(x, y, orientation):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def orient_rect(rect, orientation, dx=0, dy=0):
    x1, y1 = orient_point(rect[0], rect[1], orientation)
    x2, y2 = orient_point(rect[2], rect[3], orientation)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def read_def(path, slot_master):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    design = {"components": {}, "component_count": 0, "halos": {}, "pins": {}, "nets": [], "special": [],
              "blockages": [], "vias": {}, "ndr": {}, "rows": [], "tracks": {}}
    section = None
    for words in statements(path):
        if section:
            if words == ["END", section]:
                section = None
            elif words[0] != "-":
                raise CheckError(f"unparsed line in {section}: {' '.join(words[:20])}")
            elif section == "COMPONENTS":
                design["component_count"] += 1
                if words[2] == slot_master or "HALO" in words:
                    read_component(design, words)
            elif section == "PINS":
                read_pin(design, words)
            elif section == "NETS":
                design["nets"].append(words)
            elif section == "SPECIALNETS":
                design["special"].append(words)
            elif section == "BLOCKAGES":
                design["blockages"].append(read_blockage(words))
            elif section == "VIAS":
                design["vias"][words[1]] = read_via(words)
            elif section == "NONDEFAULTRULES":
                design["ndr"][words[1]] = read_rule(words)
            continue
        keyword = words[0]
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "GCELLGRID", "TECHNOLOGY", "HISTORY"):
            continue
        if keyword == "DESIGN":
            design["name"] = words[1]
        elif keyword == "UNITS":
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            values = [int(v) for v in words if re.fullmatch(r"-?\d+", v)]
            if len(values) < 4:
                raise CheckError(f"unparsed die area: {' '.join(words)}")
            design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif keyword == "ROW":
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "count": int(words[7]), "step": int(words[11])})
        elif keyword == "TRACKS":
            design["tracks"].setdefault((words[-1], words[1]), (int(words[2]), int(words[6])))
        elif keyword in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES",
                         "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS"):
            section = keyword
        elif words == ["END", "DESIGN"]:
            design["complete"] = True
        else:
            raise CheckError(f"unparsed line: {' '.join(words[:20])}")
    for key in ("name", "units", "die", "complete"):
        if key not in design:
            raise CheckError(f"DEF {path} has no {key}")
    if not design["rows"]:
        raise CheckError(f"DEF {path} has no rows")
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"unparsed component {name}: {' '.join(words)}")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
            component["status"] = keyword
            values, index = numbers_in_parentheses(words, index + 2)
            component["x"], component["y"] = int(values[0]), int(values[1])
            component["orient"] = words[index]
            index += 1
        elif keyword == "UNPLACED":
            component["status"] = keyword
            index += 2
        elif keyword == "HALO":
            offset = 3 if words[index + 2] == "SOFT" else 2
            design["halos"][name] = tuple(int(v) for v in words[index + offset:index + offset + 4])
            index += offset + 4
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        else:
            raise CheckError(f"unparsed field {keyword} in component {name}")
    design["components"][name] = component


def read_pin(design, words):
    name = words[1]
    pin = {"net": None, "special": False, "direction": None, "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = words[index]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
        elif keyword == "PORT":
            shapes = []
        elif keyword in ("LAYER", "POLYGON"):
            layer = words[index]
            points = []
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    values, index = numbers_in_parentheses(words, index)
                    points.append((int(values[0]), int(values[1])))
                else:
                    index += 1
            if len(points) < 2:
                raise CheckError(f"unparsed shape of pin {name}")
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values, index = numbers_in_parentheses(words, index)
            orientation = words[index]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"unparsed orientation of pin {name}: {orientation}")
            x, y = int(values[0]), int(values[1])
            pin["ports"].append([(layer, orient_rect(rect, orientation, x, y)) for layer, rect in shapes])
        elif keyword in ("USE", "VIA", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR", "ANTENNAPINPARTIALMETALAREA",
                         "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
                         "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                         "ANTENNAPINMAXCUTCAR"):
            continue
        else:
            raise CheckError(f"unparsed field {keyword} in pin {name}")
    design["pins"][name] = pin


def read_blockage(words):
    blockage = {"layer": None, "rects": []}
    index = 1
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            blockage["layer"] = words[index + 1]
            index += 2
        elif word in ("RECT", "POLYGON"):
            points = []
            index += 1
            while index < len(words) and words[index] == "(":
                values, index = numbers_in_parentheses(words, index)
                points.append((int(values[0]), int(values[1])))
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            blockage["rects"].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            index += 1
    return blockage


def read_via(words):
    name = words[1]
    shapes = []
    params = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"unparsed via {name}: {' '.join(words[index:index + 8])}")
        keyword = words[index + 1]
        index += 2
        arguments = []
        while index < len(words) and words[index] != "+":
            arguments.append(words[index])
            index += 1
        if keyword in ("RECT", "POLYGON"):
            values = [int(v) for v in arguments[1:] if re.fullmatch(r"-?\d+", v)]
            shapes.append((arguments[0], (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
        else:
            params[keyword] = arguments
    if "VIARULE" in params:
        shapes = via_rule_shapes(name, params)
    if not shapes:
        raise CheckError(f"via {name} has no shapes")
    return shapes


def via_rule_shapes(name, params):
    try:
        cut_x, cut_y = (int(v) for v in params["CUTSIZE"])
        bottom, cut, top = params["LAYERS"]
        space_x, space_y = (int(v) for v in params["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in params["ENCLOSURE"])
        rows, columns = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(v) for v in params.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in params.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise CheckError(f"unparsed via rule of {name}: {error}")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    cuts = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)

    # Take the whole cut array as one rectangle; a PATTERN only leaves cuts out
    def grown(box, ex, ey, dx, dy):
        return (box[0] - ex + dx, box[1] - ey + dy, box[2] + ex + dx, box[3] + ey + dy)

    return [(bottom, grown(cuts, bottom_x, bottom_y, offsets[0], offsets[1])), (cut, cuts),
            (top, grown(cuts, top_x, top_y, offsets[2], offsets[3]))]


def read_rule(words):
    widths = {}
    for index, word in enumerate(words):
        if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
            widths[words[index + 1]] = int(words[index + 3])
    return widths


# Routing geometry

def net_connections(words):
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        values, index = numbers_in_parentheses(words, index)
        connections.append((values[0], values[1]))
    return connections, index


def route_shapes(words, start, special, widths, vias):
    """Yield (layer, rect) of every wire, via and patch of a net statement from words[start]"""
    index = start
    routing = False
    layer = None
    width = 0
    point = None
    wire_started = False
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if routing and keyword in ROUTING_OPTIONS:
                index += 3
            elif keyword in ROUTING_STARTS:
                routing = True
                index += 3 if keyword == "SHIELD" else 2
                layer, width, point, wire_started = None, 0, None, False
                if index < len(words) and words[index] not in ("+", "NEW"):
                    layer = words[index]
                    index += 1
                    if special:
                        width = int(words[index])
                        index += 1
            elif keyword in ("RECT", "POLYGON") and special:
                routing = False
                shape_layer = words[index + 2]
                index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    values, index = numbers_in_parentheses(words, index)
                    points.append((int(values[0]), int(values[1])))
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                yield shape_layer, (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "VIA" and special:
                routing = False
                via = words[index + 2]
                index += 3
                orientation = "N"
                if words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    values, index = numbers_in_parentheses(words, index)
                    yield from place_via(vias, via, int(values[0]), int(values[1]), orientation)
            else:
                routing = False
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            index += 1
            layer = words[index]
            index += 1
            if special:
                width = int(words[index])
                index += 1
            point, wire_started = None, False
        elif word == "(":
            values, index = numbers_in_parentheses(words, index)
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            wire_width = width if special else widths.get(layer)
            if wire_width is None:
                raise CheckError(f"no width for a wire on {layer}")
            extension = int(values[2]) if len(values) > 2 else (0 if special else wire_width // 2)
            if point is not None and wire_started:
                yield layer, wire_rect(point, (x, y), wire_width, point_extension, extension)
            point, point_extension, wire_started = (x, y), extension, True
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            values, index = numbers_in_parentheses(words, index + 1)
            dx1, dy1, dx2, dy2 = (int(v) for v in values)
            yield layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
        elif word == "VIRTUAL":
            values, index = numbers_in_parentheses(words, index + 1)
            point = (int(values[0]), int(values[1]))
        elif word in vias:
            index += 1
            orientation = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            if index < len(words) and words[index] == "DO":
                columns, rows, step_x, step_y = (int(words[index + k]) for k in (1, 3, 5, 6))
                index += 7
            else:
                columns, rows, step_x, step_y = 1, 1, 0, 0
            for column in range(columns):
                for row in range(rows):
                    yield from place_via(vias, word, point[0] + column * step_x, point[1] + row * step_y, orientation)
            metals = sorted({shape_layer for shape_layer, _ in vias[word] if shape_layer in widths})
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            point_extension = 0 if special else widths.get(layer, 0) // 2
        else:
            raise CheckError(f"unparsed routing word {word} in net {words[1]}")


def wire_rect(start, end, width, start_extension, end_extension):
    half = width / 2
    (x1, y1), (x2, y2) = start, end
    if (x1, y1) > (x2, y2):
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        start_extension, end_extension = end_extension, start_extension
    if x1 == x2:
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    if y1 == y2:
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    raise CheckError(f"diagonal wire from {start} to {end}")


def place_via(vias, name, x, y, orientation):
    if name not in vias:
        raise CheckError(f"unknown via {name}")
    for layer, rect in vias[name]:
        yield layer, orient_rect(rect, orientation, x, y)


# Geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def um(value, units):
    return value / units


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Items

def check_slots(design, macro, settings, items):
    units = design["units"]
    slots = {name: c for name, c in design["components"].items() if c["master"] == settings["slot_master"]}
    problems = []
    if sorted(slots) != SLOT_NAMES:
        problems.append(f"instances of {settings['slot_master']}: {', '.join(sorted(slots)) or 'none'}")
    for name in SLOT_NAMES:
        if name not in slots:
            problems.append(f"{name} is missing")
    items.report("slots", problems, f"{len(slots)} instances of {settings['slot_master']}, "
                                    f"{', '.join(sorted(slots))}")

    # Find the grid that the rows and the slot's pin tracks share
    site_steps = {row["step"] for row in design["rows"]}
    if len(site_steps) != 1:
        raise CheckError(f"rows of {len(site_steps)} site widths")
    site = site_steps.pop()
    row_x = min(row["x"] for row in design["rows"])
    if any((row["x"] - row_x) % site for row in design["rows"]):
        raise CheckError("rows are not on one site grid")
    row_y = min(row["y"] for row in design["rows"])
    row_height = round(float(settings["row_height"]) * units)
    vertical, horizontal = settings["pin_layer_vertical"], settings["pin_layer_horizontal"]
    if (vertical, "X") not in design["tracks"] or (horizontal, "Y") not in design["tracks"]:
        raise CheckError(f"DEF has no {vertical} X or {horizontal} Y tracks")
    track_x, pitch_x = design["tracks"][(vertical, "X")]
    track_y, pitch_y = design["tracks"][(horizontal, "Y")]
    pin_x = {(rect[0] + rect[2]) // 2 for pin in macro["pins"].values() if pin["use"] == "SIGNAL"
             for layer, rect in pin["shapes"] if layer == vertical}
    pin_y = {(rect[1] + rect[3]) // 2 for pin in macro["pins"].values() if pin["use"] == "SIGNAL"
             for layer, rect in pin["shapes"] if layer == horizontal}
    if not pin_x or not pin_y:
        raise CheckError(f"slot has no signal pins on {vertical} or {horizontal}")
    phases_x = {(track_x - x) % pitch_x for x in pin_x}
    phases_y = {(track_y - y) % pitch_y for y in pin_y}
    step = site * pitch_x // math.gcd(site, pitch_x)
    problems = []
    if len(phases_x) != 1 or len(phases_y) != 1:
        problems.append(f"the slot's {vertical} or {horizontal} pins are not on one track grid")
    phase_x, phase_y = min(phases_x), min(phases_y)
    items.report("grid", problems, f"sites of {um(site, units):.3f} um from x {um(row_x, units):.3f} and {vertical} "
                                   f"tracks of {um(pitch_x, units):.3f} um, so the slots step by "
                                   f"{um(step, units):.3f} um; rows of {um(row_height, units):.3f} um from y "
                                   f"{um(row_y, units):.3f}")

    def on_grid(x):
        return (x - row_x) % site == 0 and (x - phase_x) % pitch_x == 0

    # Hold each slot to the grid point nearest its nominal origin
    ys = set()
    for index, name in enumerate(SLOT_NAMES):
        slot = slots.get(name)
        if slot is None:
            continue
        nominal = round((FIRST_ORIGIN_X + index * SLOT_PITCH_X) * units)
        nearest = min((x for x in range(nominal - step, nominal + step + 1) if on_grid(x)),
                      key=lambda x: (abs(x - nominal), x), default=None)
        slot_problems = []
        if slot["status"] != "FIXED":
            slot_problems.append(f"{slot['status']}, not FIXED")
        if slot["orient"] != SLOT_ORIENTATION:
            slot_problems.append(f"{slot['orient']}, not {SLOT_ORIENTATION} (R0)")
        if slot["x"] is None:
            slot_problems.append("not placed")
        else:
            ys.add(slot["y"])
            if nearest is None or slot["x"] != nearest:
                slot_problems.append(f"x {um(slot['x'], units):.3f} is not the grid point "
                                     f"{um(nearest or 0, units):.3f} nearest {um(nominal, units):.3f}")
            if abs(slot["x"] - nominal) * 2 > step:
                slot_problems.append(f"{um(slot['x'] - nominal, units):+.3f} um from {um(nominal, units):.3f}, "
                                     f"more than half a grid step")
            if not on_grid(slot["x"]):
                slot_problems.append(f"x {um(slot['x'], units):.3f} is off the sites or the {vertical} tracks")
            if (slot["y"] - row_y) % row_height != 0 or (slot["y"] - phase_y) % pitch_y != 0:
                slot_problems.append(f"y {um(slot['y'], units):.3f} is off the rows or the {horizontal} tracks")
        where = (f"({um(slot['x'], units):.3f}, {um(slot['y'], units):.3f}) um" if slot["x"] is not None
                 else "unplaced")
        offset = f", {um(slot['x'] - nominal, units):+.3f} um from {um(nominal, units):.3f}" if slot["x"] is not None else ""
        items.report(name, slot_problems, f"{slot['status']} {slot['orient']} at {where}{offset}")
    problems = [f"slots stand at y {', '.join(f'{um(y, units):.3f}' for y in sorted(ys))}"] if len(ys) > 1 else []
    items.report("row", problems, f"slots on {'one y' if len(ys) == 1 else f'{len(ys)} y positions'}, "
                                  f"on the rows and {horizontal} tracks")
    # Place the outline and pins of each slot
    placed = {}
    for name, slot in slots.items():
        if slot["x"] is None or name not in SLOT_NAMES or slot["orient"] not in ORIENTATIONS:
            continue
        placed[name] = {"box": place_in_slot((0, 0, macro["width"], macro["height"]), macro, slot),
                        "pins": {pin_name: [(layer, place_in_slot(rect, macro, slot)) for layer, rect in pin["shapes"]]
                                 for pin_name, pin in macro["pins"].items()}}
    return placed, step


def place_in_slot(rect, macro, slot):
    outline = orient_rect((0, 0, macro["width"], macro["height"]), slot["orient"])
    return orient_rect(rect, slot["orient"], slot["x"] - outline[0], slot["y"] - outline[1])


def check_die(design, settings, boxes, items):
    units = design["units"]
    die = design["die"]
    width, height = um(die[2] - die[0], units), um(die[3] - die[1], units)
    wanted = (float(settings["die_width"]), float(settings["die_height"]))
    problems = []
    if (round(width * units), round(height * units)) != tuple(round(v * units) for v in wanted):
        problems.append(f"the description sets {wanted[0]:.3f} x {wanted[1]:.3f} um")
    for value, plan, sense in ((width, PLAN_DIE[0], "width"), (height, PLAN_DIE[1], "height")):
        if abs(value / plan - 1) > PLAN_DIE_TOLERANCE:
            problems.append(f"{sense} {value:.3f} um is more than {100 * PLAN_DIE_TOLERANCE:.0f}% off {plan:.0f} um")
    items.report("die", problems, f"{width:.3f} x {height:.3f} um, the description's {wanted[0]:.3f} x "
                                  f"{wanted[1]:.3f} um, plan about {PLAN_DIE[0]:.0f} x {PLAN_DIE[1]:.0f} um")
    if len(boxes) != len(SLOT_NAMES):
        items.report("margins", ["not every slot is placed"], "unmeasured")
        return
    # Measure the margins around the row
    ordered = [boxes[name] for name in SLOT_NAMES]
    south = min(box[1] for box in ordered) - die[1]
    north = die[3] - max(box[3] for box in ordered)
    beside = [row["x"] + row["count"] * row["step"] for row in design["rows"]
              if ordered[-1][1] <= row["y"] < ordered[-1][3] and row["x"] >= ordered[-1][2]]
    core_east = max(beside, default=ordered[-1][2])
    east = die[2] - ordered[-1][2]
    problems = []
    minimum = round(EDGE_MARGIN_MIN * units)
    for value, side in ((south, "south"), (north, "north")):
        if value < minimum:
            problems.append(f"{side} margin {um(value, units):.3f} um is under {EDGE_MARGIN_MIN} um")
    if core_east - ordered[-1][2] < round(EAST_CORE_MIN * units):
        problems.append(f"the core ends {um(core_east - ordered[-1][2], units):.3f} um east of u_slot3, "
                        f"under {EAST_CORE_MIN} um")
    items.report("margins", problems, f"south {um(south, units):.3f}, north {um(north, units):.3f}, east "
                                      f"{um(east, units):.3f} um (core {um(core_east - ordered[-1][2], units):.3f} um "
                                      f"past u_slot3)")

    # Each gap is 25 um give or take the snap of the two slots beside it
    gaps = [ordered[0][0] - die[0]] + [ordered[i][0] - ordered[i - 1][2] for i in range(1, len(ordered))]
    tolerance = units * 0.5
    problems = [f"gap west of {name} is {um(gap, units):.3f} um" for name, gap in zip(SLOT_NAMES, gaps)
                if abs(gap - WEST_GAP * units) > tolerance]
    items.report("west gaps", problems, f"{', '.join(f'{um(g, units):.3f}' for g in gaps)} um, "
                                        f"about {WEST_GAP:.0f} um each")


def check_pins(design, macro, slots, items):
    die = design["die"]
    units = design["units"]
    widths = {}
    for pin_name in macro["pins"]:
        bus, _ = bus_of(pin_name)
        widths[bus] = widths.get(bus, 0) + 1
    counts = {edge: 0 for edge in EDGES}
    per_slot = {(edge, name): 0 for edge in SLOT_EDGE_PORTS for name in SLOT_NAMES}
    problems = {edge: [] for edge in EDGES}
    unplanned = []
    for port, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        wanted = [edge for edge, patterns in list(SLOT_EDGE_PORTS.items()) + [("west", WEST_PORTS)]
                  if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            unplanned.append(f"{port} belongs to {len(wanted)} edges of the plan")
            continue
        edge = wanted[0]
        shapes = [shape for port_shapes in pin["ports"] for shape in port_shapes]
        if not shapes:
            problems[edge].append(f"{port} is not placed")
            continue
        # Find the edges that the port's shapes touch
        touching = set()
        for layer, rect in shapes:
            touching.update(side for side, touch in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                                     ("south", rect[1] == die[1]), ("north", rect[3] == die[3]))
                            if touch)
        if touching != {edge}:
            problems[edge].append(f"{port} on the {' and '.join(sorted(touching)) or 'no'} edge")
            continue
        counts[edge] += 1
        if edge == "west":
            continue

        # Find the slot pin above or below the port
        bus, bit = bus_of(port)
        width = widths.get(bus)
        if width is None or bit is None:
            problems[edge].append(f"{port} matches no pin of the slot")
            continue
        slot = SLOT_NAMES[bit // width] if bit // width < len(SLOT_NAMES) else None
        if slot not in slots:
            problems[edge].append(f"{port} belongs to no placed slot")
            continue
        box = slots[slot]["box"]
        slot_pin = slots[slot]["pins"].get(f"{bus}[{bit % width}]" if width > 1 else bus)
        centre = (shapes[0][1][0] + shapes[0][1][2]) / 2
        pin_rect = slot_pin[0][1] if slot_pin else None
        pin_centre = (pin_rect[0] + pin_rect[2]) / 2 if pin_rect else None
        if not box[0] <= centre <= box[2]:
            problems[edge].append(f"{port} at x {um(centre, units):.3f} is outside {slot}'s "
                                  f"{um(box[0], units):.3f} to {um(box[2], units):.3f} um")
        elif pin_centre is None or abs(centre - pin_centre) > (pin_rect[2] - pin_rect[0]) / 2:
            problems[edge].append(f"{port} at x {um(centre, units):.3f} is not at {slot}'s pin")
        else:
            per_slot[(edge, slot)] += 1

    # Every slot pin of an edge has its port
    for edge in SLOT_EDGE_PORTS:
        expected = sum(1 for name in macro["pins"] if any(fnmatch.fnmatchcase(name, p) for p in SLOT_EDGE_PORTS[edge]))
        for slot in SLOT_NAMES:
            if per_slot[(edge, slot)] != expected:
                problems[edge].append(f"{per_slot[(edge, slot)]} {edge} ports at {slot}'s pins, "
                                      f"where it has {expected}")
        spread = ", ".join(str(per_slot[(edge, slot)]) for slot in SLOT_NAMES)
        items.report(f"{edge} pins", problems[edge], f"{counts[edge]} ({spread} at the slots' own pins) of "
                                                     f"{', '.join(SLOT_EDGE_PORTS[edge])}")
    items.report("west pins", problems["west"], f"{counts['west']} of APB, irq, clocks, resets and scan")
    items.report("port plan", unplanned, f"{sum(counts.values())} signal ports on their edges, "
                                         f"{', '.join(f'{counts[edge]} {edge}' for edge in EDGES)}")


def check_blockages(design, settings, boxes, items):
    layers = settings["blocked_layers"].split()
    if not layers:
        items.skip("blockages", "the description blocks no layer over the slots")
        return
    problems = []
    for name, box in sorted(boxes.items()):
        missing = [layer for layer in layers
                   if not any(b["layer"] == layer and any(contains(rect, box) for rect in b["rects"])
                              for b in design["blockages"])]
        if missing:
            problems.append(f"{name} has no blockage on {', '.join(missing)}")
    halos = f", halos on {len(design['halos'])} instances" if design["halos"] else ""
    items.report("blockages", problems, f"{' '.join(layers)} blocked over {len(boxes) - len(problems)} of "
                                        f"{len(SLOT_NAMES)} slots{halos}")


def check_wires(design, slots, tech_widths, vias, routed, path, items):
    units = design["units"]
    boxes = {name: slot["box"] for name, slot in slots.items()}
    routed_nets = 0
    shapes = 0
    pin_ends = 0
    problems = []
    # Allow a wire into a slot only inside a pin of its own net
    for words in design["nets"]:
        connections, index = net_connections(words)
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = design["ndr"].get(words[words.index("NONDEFAULTRULE") + 1])
            if rule is None:
                raise CheckError(f"net {words[1]} names an unknown rule")
        widths = dict(tech_widths, **(rule or {}))
        if not any(word in ROUTING_STARTS for word in words[index:]):
            continue
        routed_nets += 1
        allowed = [shape for inst, pin in connections if inst in slots for shape in slots[inst]["pins"].get(pin, [])]
        for layer, rect in route_shapes(words, index, False, widths, vias):
            shapes += 1
            for name, box in boxes.items():
                if not overlaps(rect, box):
                    continue
                inside = intersection(rect, box)
                if any(pin_layer == layer and contains(pin_rect, inside) for pin_layer, pin_rect in allowed):
                    pin_ends += 1
                    continue
                problems.append(f"net {words[1]} has {layer} at ({um(rect[0], units):.3f}, {um(rect[1], units):.3f}) "
                                f"({um(rect[2], units):.3f}, {um(rect[3], units):.3f}) over {name}")
    if routed_nets == 0:
        if routed:
            items.report("signal wires", [f"{path} holds no routed net"], "no routing to check")
        else:
            items.skip("signal wires", f"{os.path.basename(path)} holds no routing, so the wires over the slots "
                                       f"are checked on the routed DEF only")
        return
    items.report("signal wires", problems, f"{shapes} shapes of {routed_nets} routed nets, none over a slot "
                                           f"but {pin_ends} that end in a slot pin of their net" if not problems
                 else f"{len(problems)} shape{'s' * (len(problems) != 1)} over a slot")


def check_supply(design, settings, boxes, tech_widths, vias, items):
    units = design["units"]
    pad_layer = settings["pad_layer"]
    pads = {settings["power_net"]: [], settings["ground_net"]: []}
    problems = []
    layers_over = set()
    shapes = 0
    for words in design["special"]:
        net = words[1]
        for layer, rect in route_shapes(words, 2, True, tech_widths, vias):
            shapes += 1
            if layer == pad_layer and net in pads:
                pads[net].append(rect)
            for name, box in boxes.items():
                if overlaps(rect, box):
                    if layer in SUPPLY_OVER_SLOTS:
                        layers_over.add(layer)
                    else:
                        problems.append(f"{net} has {layer} at ({um(rect[0], units):.3f}, {um(rect[1], units):.3f}) "
                                        f"({um(rect[2], units):.3f}, {um(rect[3], units):.3f}) over {name}")
    items.report("supply over slots", problems, f"{shapes} shapes of {len(design['special'])} supply nets, over the "
                                                f"slots on {', '.join(sorted(layers_over)) or 'no layer'} only"
                 if not problems else f"{len(problems)} shape{'s' * (len(problems) != 1)} over a slot on layers other than "
                                      f"{', '.join(sorted(SUPPLY_OVER_SLOTS))}")
    return pads


def check_bumps(design, settings, boxes, step, pads, items):
    units = design["units"]
    die = design["die"]
    power, ground = settings["power_net"], settings["ground_net"]
    half = round(float(settings["pad_size"]) * units) // 2
    pitch_x, pitch_y = (round(v * units) for v in BUMP_PITCH)
    origin_x = round((FIRST_ORIGIN_X + BUMP_OFFSET[0]) * units)
    if "u_slot0" not in boxes:
        items.report("bumps", ["u_slot0 is not placed"], "no grid")
        return
    origin_y = boxes["u_slot0"][1] + round(BUMP_OFFSET[1] * units)

    # Each slot's own bump at (25, 25) falls on a VDD bump of the grid, give or take its snap
    problems = []
    for name, box in sorted(boxes.items()):
        x, y = box[0] + round(BUMP_OFFSET[0] * units), box[1] + round(BUMP_OFFSET[1] * units)
        column, row = round((x - origin_x) / pitch_x), round((y - origin_y) / pitch_y)
        miss = x - (origin_x + column * pitch_x), y - (origin_y + row * pitch_y)
        if (column + row) % 2 or max(abs(v) for v in miss) * 2 > step:
            problems.append(f"{name}'s bump at ({um(x, units):.3f}, {um(y, units):.3f}) misses the VDD bumps")

    # Look for every bump whose pad fits on the die
    columns = range(math.ceil((die[0] + half - origin_x) / pitch_x), math.floor((die[2] - half - origin_x) / pitch_x) + 1)
    rows = range(math.ceil((die[1] + half - origin_y) / pitch_y), math.floor((die[3] - half - origin_y) / pitch_y) + 1)
    found = {power: 0, ground: 0}
    for column in columns:
        for row in rows:
            net = power if (column + row) % 2 == 0 else ground
            other = ground if net == power else power
            x, y = origin_x + column * pitch_x, origin_y + row * pitch_y
            square = (x - half, y - half, x + half, y + half)
            where = f"({um(x, units):.3f}, {um(y, units):.3f})"
            if not any(contains(rect, square) for rect in pads[net]):
                problems.append(f"no {net} pad at {where}")
            elif any(overlaps(rect, square) for rect in pads[other]):
                problems.append(f"{other} pad shapes overlap the {net} pad at {where}")
            else:
                found[net] += 1
    total = len(columns) * len(rows)
    items.report("bumps", problems, f"{found[power]} {power} and {found[ground]} {ground} pads of the {total} bumps "
                                    f"on the die, {BUMP_PITCH[0]:g} x {BUMP_PITCH[1]:g} um from "
                                    f"({um(origin_x, units):.3f}, {um(origin_y, units):.3f}), each slot's at "
                                    f"({BUMP_OFFSET[0]:g}, {BUMP_OFFSET[1]:g}) on {power}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                                           "quad", "settings.tcl"))
    parser.add_argument("--routed", action="store_true", help="require routed nets and check their wires")
    arguments = parser.parse_args()
    started = time.time()

    # Read the description, the layout and the views
    settings = read_settings(os.path.abspath(arguments.settings))
    progress(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file, settings["slot_master"])
    if design["name"] != settings["design"]:
        raise CheckError(f"DEF holds {design['name']}, not {settings['design']}")
    units = design["units"]
    tech_widths, vias = read_tech(settings["tech_lef"], units)
    vias.update(design["vias"])
    macro = read_macro(settings["slot_lef"], settings["slot_master"], units)
    progress(f"slot {settings['slot_master']} {um(macro['width'], units):g} x {um(macro['height'], units):g} um "
             f"from {settings['slot_lef']}; {design['component_count']} components, {len(design['nets'])} nets")

    # Check the items in the order of the plan
    items = Items()
    slots, step = check_slots(design, macro, settings, items)
    boxes = {name: slot["box"] for name, slot in slots.items()}
    check_die(design, settings, boxes, items)
    check_pins(design, macro, slots, items)
    check_blockages(design, settings, boxes, items)
    check_wires(design, slots, tech_widths, vias, arguments.routed, arguments.def_file, items)
    pads = check_supply(design, settings, boxes, tech_widths, vias, items)
    check_bumps(design, settings, boxes, step, pads, items)

    skipped = f", {items.skipped} skipped" if items.skipped else ""
    elapsed = time.time() - started
    if items.failed:
        progress(f"{items.failed} of {items.passed + items.failed} items failed{skipped} ({elapsed:.0f} s)")
        return 1
    progress(f"all {items.passed} items passed{skipped} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        progress(f"FAIL {error}")
        sys.exit(1)
