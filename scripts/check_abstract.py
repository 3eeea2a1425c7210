#!/usr/bin/env python3
"""Abstract check"""

import argparse
import fnmatch
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_def, read_settings  # noqa: E402

# Pin edges of the outline, from its floorplan description
# Pins on the west and east edges lie on the horizontal pin layer, those on the south and
# north edges on the vertical one. The counts are the specification's port bits per edge.
EDGES = {}
EDGE_LAYERS = {}
EDGE_COUNTS = {}
PORT_BITS = {
    "composite_*": 30, "symbol_*": 11, "residual_*": 30,
    "clk": 1, "rst_n": 1, "pclk": 1, "presetn": 1, "paddr*": 12, "psel": 1, "penable": 1, "pwrite": 1,
    "pwdata*": 32, "prdata*": 32, "pready": 1, "pslverr": 1, "irq": 1,
    "scan_mode": 1, "scan_enable": 1, "scan_in*": 16, "scan_out*": 16, "scan_*": 34,
}
SETTINGS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def load_edges(floorplan):
    settings = read_settings(SETTINGS_FILE, ["south_pins", "north_pins", "west_pins", "east_pins",
                                             "pin_layer_horizontal", "pin_layer_vertical"], floorplan)
    EDGES.clear()
    for edge in ("south", "north", "west", "east"):
        patterns = settings[f"{edge}_pins"].split()
        if not patterns:
            continue
        EDGES[edge] = patterns
        EDGE_LAYERS[edge] = settings["pin_layer_horizontal" if edge in ("west", "east") else "pin_layer_vertical"]
        unknown = [pattern for pattern in patterns if pattern not in PORT_BITS]
        if unknown:
            raise CheckError(f"no port count for {', '.join(unknown)} of the {edge} edge")
        EDGE_COUNTS[edge] = sum(PORT_BITS[pattern] for pattern in patterns)
    if sum(EDGE_COUNTS.values()) != 191:
        raise CheckError(f"the edges of floorplan {floorplan or 'default'} hold {sum(EDGE_COUNTS.values())} "
                         f"port bits, not 191")


SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


def progress(text):
    print(f"check_abstract: {text}", flush=True)


# LEF reading

class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for line in handle:
                self.words += line.split("#", 1)[0].replace(";", " ; ").split()
        self.position = 0

    def more(self):
        return self.position < len(self.words)

    def take(self):
        if not self.more():
            raise CheckError(f"LEF {self.path} ends inside a statement")
        self.position += 1
        return self.words[self.position - 1]

    def expect(self, wanted):
        word = self.take()
        if word != wanted:
            raise CheckError(f"LEF {self.path}: {word} where {wanted} belongs")

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def value(self, what):
        words = self.statement()
        if not words:
            raise CheckError(f"LEF {self.path}: {what} without a value")
        return words[0]


def micrometres(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise CheckError(f"unparsed number {text} in {where}")


def close(tokens, name, block, key):
    tokens.expect(name)
    if block[key] is None:
        raise CheckError(f"{name} has no {key.upper()}")
    return block


def read_abstract(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing LEF {path}")
    tokens = Tokens(path)
    macros = {}
    while tokens.more():
        word = tokens.take()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while (word := tokens.take()) != "END":
                tokens.statement()
            tokens.expect("UNITS")
        elif word == "MACRO":
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            tokens.expect("LIBRARY")
            if tokens.more():
                raise CheckError(f"LEF {path} goes on after END LIBRARY")
            return macros
        else:
            raise CheckError(f"unparsed LEF statement {word} in {path}")
    raise CheckError(f"LEF {path} has no END LIBRARY")


def read_macro(tokens, name):
    macro = {"class": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while (word := tokens.take()) != "END":
        if word == "PIN":
            pin = tokens.take()
            macro["pins"][pin] = read_lef_pin(tokens, pin)
        elif word == "OBS":
            while tokens.take() != "END":
                tokens.statement()
        elif word in ("SIZE", "ORIGIN"):
            words = tokens.statement()
            if len(words) != (3 if word == "SIZE" else 2) or (word == "SIZE" and words[1] != "BY"):
                raise CheckError(f"unparsed {word} of macro {name}: {' '.join(words)}")
            macro[word.lower()] = (micrometres(words[0], name), micrometres(words[-1], name))
        elif word in MACRO_STATEMENTS:
            words = tokens.statement()
            if word == "CLASS":
                macro["class"] = " ".join(words)
        else:
            raise CheckError(f"unparsed statement {word} in macro {name}")
    return close(tokens, name, macro, "size")


def read_lef_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while (word := tokens.take()) != "END":
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = tokens.value(f"{word} of pin {name}")
        elif word == "PORT":
            pin["shapes"] += read_port(tokens, name)
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise CheckError(f"unparsed statement {word} in pin {name}")
    return close(tokens, name, pin, "direction")


def read_port(tokens, name):
    shapes = []
    layer = None
    while (word := tokens.take()) != "END":
        if word == "LAYER":
            layer = tokens.value(f"LAYER of pin {name}")
            continue
        words = tokens.statement()
        if word in ("RECT", "POLYGON"):
            if words[:1] == ["MASK"]:
                words = words[2:]
            numbers = [micrometres(text, f"pin {name}") for text in words]
            if layer is None or len(numbers) < 4 or len(numbers) % 2 or (word == "RECT" and len(numbers) != 4):
                raise CheckError(f"unparsed {word} in pin {name}: {' '.join(words)}")
            shapes.append((layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
        elif word not in ("CLASS", "WIDTH"):
            raise CheckError(f"unparsed statement {word} in a port of pin {name}")
    return shapes


# Checks

def check_size(macro, design):
    units = design["units"]
    die = design["die"]
    width, height = (value * units for value in macro["size"])
    progress(f"SIZE {macro['size'][0]} by {macro['size'][1]} um, die {(die[2] - die[0]) / units} "
             f"by {(die[3] - die[1]) / units} um")
    failures = []
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"SIZE {macro['size'][0]} by {macro['size'][1]} um is not the die of the DEF")
    if macro["class"] != "BLOCK":
        failures.append(f"the macro is of CLASS {macro['class']}, not BLOCK")
    return failures


def check_ports(macro, design):
    pins = macro["pins"]
    ports = design["pins"]
    failures = [f"port {name} has no LEF pin" for name in sorted(set(ports) - set(pins))]
    failures += [f"LEF pin {name} is no port of the DEF" for name in sorted(set(pins) - set(ports))]
    for name in sorted(set(pins) & set(ports)):
        if pins[name]["direction"] != ports[name]["direction"]:
            failures.append(f"pin {name} is {pins[name]['direction']} in the LEF and "
                            f"{ports[name]['direction']} in the DEF")
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES:
            failures.append(f"pin {name} has USE {pin['use']} but is no supply")
    for name, use in SUPPLIES.items():
        if name not in pins:
            failures.append(f"no supply pin {name}")
        elif pins[name]["use"] != use or not pins[name]["shapes"]:
            failures.append(f"supply pin {name} has USE {pins[name]['use']} and {len(pins[name]['shapes'])} shapes")
    progress(f"{len(pins)} LEF pins against {len(ports)} ports, supplies {', '.join(SUPPLIES)}")
    return failures


def check_edges(macro, design):
    units = design["units"]
    die = design["die"]
    x_offset = die[0] + macro["origin"][0] * units
    y_offset = die[1] + macro["origin"][1] * units
    counts = dict.fromkeys(EDGES, 0)
    failures = []
    for name, pin in sorted(macro["pins"].items()):
        if name in SUPPLIES:
            continue
        edges = [edge for edge, patterns in EDGES.items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(edges) != 1:
            failures.append(f"pin {name} matches {len(edges)} edges of the specification")
            continue
        edge = edges[0]
        counts[edge] += 1
        shapes = sorted((layer, (x_offset + left * units, y_offset + bottom * units,
                                 x_offset + right * units, y_offset + top * units))
                        for layer, (left, bottom, right, top) in pin["shapes"])
        if not shapes:
            failures.append(f"pin {name} has no shapes")
            continue

        # Find the die edges that the shapes touch
        touching = set()
        for layer, (left, bottom, right, top) in shapes:
            if left < die[0] or bottom < die[1] or right > die[2] or top > die[3]:
                failures.append(f"pin {name} reaches out of the die")
            touching.update(side for side, on_edge in (("west", left == die[0]), ("east", right == die[2]),
                                                        ("north", top == die[3]), ("south", bottom == die[1]))
                            if on_edge)
        layers = sorted({layer for layer, _ in shapes})
        if touching != {edge} or layers != [EDGE_LAYERS[edge]]:
            failures.append(f"pin {name} lies on the {' and '.join(sorted(touching)) or 'no'} edge on "
                            f"{', '.join(layers)}, not on the {edge} edge on {EDGE_LAYERS[edge]}")

        # Compare with the pin of the DEF
        port = design["pins"].get(name)
        if port and not port["placed"]:
            failures.append(f"port {name} is not placed in the DEF")
        elif port:
            x, y = port["placed"]
            placed = sorted((layer, (x + left, y + bottom, x + right, y + top))
                            for layer, (left, bottom, right, top) in port["shapes"])
            if shapes != placed:
                failures.append(f"pin {name} lies elsewhere than the port of the DEF")
    for edge, count in counts.items():
        progress(f"{count} pins on the {edge} edge on {EDGE_LAYERS[edge]}")
        if count != EDGE_COUNTS[edge]:
            failures.append(f"{count} pins on the {edge} edge, where the specification has {EDGE_COUNTS[edge]}")
    return failures


def sides(macro, shapes):
    width, height = macro["size"]
    x_offset, y_offset = macro["origin"]
    touching = set()
    for _, (left, bottom, right, top) in shapes:
        touching.update(side for side, on_edge in (("west", left + x_offset == 0),
                                                    ("east", right + x_offset == width),
                                                    ("north", top + y_offset == height),
                                                    ("south", bottom + y_offset == 0)) if on_edge)
    if not touching:
        return "no edge"
    return f"the {' and '.join(sorted(touching))} edge{'s' if len(touching) > 1 else ''}"


def shape_text(shape):
    layer, corners = shape
    return f"{layer} {' '.join(str(value) for value in corners)}"


def shift(shapes, old_shapes):
    if len(shapes) != len(old_shapes):
        return None
    shifts = set()
    for (layer, new), (old_layer, old) in zip(shapes, old_shapes):
        if layer != old_layer or (new[2] - new[0], new[3] - new[1]) != (old[2] - old[0], old[3] - old[1]):
            return None
        shifts.add((new[0] - old[0], new[1] - old[1]))
    return shifts.pop() if len(shifts) == 1 else None


def compare_pin(name, pin, macro, old_pin, reference):
    failures = []
    for key in ("direction", "use"):
        if pin[key] != old_pin[key]:
            failures.append(f"pin {name} has {key.upper()} {pin[key]}, the reference {old_pin[key]}")
    shapes = sorted(pin["shapes"])
    old_shapes = sorted(old_pin["shapes"])
    layers = sorted({layer for layer, _ in shapes})
    old_layers = sorted({layer for layer, _ in old_shapes})
    if layers != old_layers:
        failures.append(f"pin {name} is on {', '.join(layers) or 'no layer'}, the reference on "
                        f"{', '.join(old_layers) or 'no layer'}")
    elif shapes != old_shapes:
        edge = sides(macro, shapes)
        old_edge = sides(reference, old_shapes)
        edges = f", now on {edge}, the reference on {old_edge}" if edge != old_edge else ""
        moved = shift(shapes, old_shapes)

        # Report a pin that moved whole by its step, any other by its first unlike shape
        if moved:
            failures.append(f"pin {name} is moved by {moved[0].normalize():f} {moved[1].normalize():f} um "
                            f"from {shape_text(old_shapes[0])} to {shape_text(shapes[0])}"
                            f"{edges or ', still on ' + edge}")
        else:
            new_only = sorted((Counter(shapes) - Counter(old_shapes)).elements())
            old_only = sorted((Counter(old_shapes) - Counter(shapes)).elements())
            failures.append(f"pin {name} has {len(new_only)} of its {len(shapes)} shapes unlike the reference and "
                            f"lacks {len(old_only)} of the reference's {len(old_shapes)}, first "
                            f"{shape_text(new_only[0]) if new_only else 'none'} against "
                            f"{shape_text(old_only[0]) if old_only else 'none'}{edges}")
    return failures


def check_reference(macro, reference, signal_pins_only=False):
    failures = []
    for key, word in (("size", "SIZE"), ("origin", "ORIGIN")):
        if macro[key] != reference[key]:
            failures.append(f"{word} {macro[key][0]} by {macro[key][1]} um, the reference {reference[key][0]} by "
                            f"{reference[key][1]} um")
    pins = macro["pins"]
    old_pins = reference["pins"]
    if signal_pins_only:
        pins = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
        old_pins = {name: pin for name, pin in old_pins.items() if name not in SUPPLIES}
        progress(f"supply pins {', '.join(SUPPLIES)} left out of the comparison with the reference")
    failures += [f"pin {name} of the reference is missing" for name in sorted(set(old_pins) - set(pins))]
    failures += [f"pin {name} is not in the reference" for name in sorted(set(pins) - set(old_pins))]
    for name in sorted(set(pins) & set(old_pins)):
        failures += compare_pin(name, pins[name], macro, old_pins[name], reference)
    progress(f"{len(set(pins) & set(old_pins))} pins and the size compared with the reference")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("def_file", help="final DEF that the abstract was written from")
    parser.add_argument("--reference", help="abstract of an earlier release that must have the same size and pins")
    parser.add_argument("--signal-pins", action="store_true",
                        help="compare only the signal pins with the reference, for a release that moves its straps")
    parser.add_argument("--floorplan", help="floorplan description whose pin edges apply, by default the flow's")
    arguments = parser.parse_args()
    load_edges(arguments.floorplan)

    progress(f"reading {arguments.lef}")
    macros = read_abstract(arguments.lef)
    progress(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    if list(macros) != [design["name"]]:
        raise CheckError(f"the LEF holds macros {', '.join(macros) or 'none'}, not {design['name']} alone")
    macro = macros[design["name"]]

    failures = 0
    for check in (check_size, check_ports, check_edges):
        for text in check(macro, design):
            progress(f"FAIL {text}")
            failures += 1

    # Compare with the abstract of the earlier release
    if arguments.reference:
        progress(f"reading the reference {arguments.reference}")
        references = read_abstract(arguments.reference)
        if list(references) != [design["name"]]:
            raise CheckError(f"the reference holds macros {', '.join(references) or 'none'}, "
                             f"not {design['name']} alone")
        for text in check_reference(macro, references[design["name"]], arguments.signal_pins):
            progress(f"FAIL {text}")
            failures += 1

    if failures:
        progress(f"{failures} {'failure' if failures == 1 else 'failures'} in {arguments.lef}")
        return 1
    if arguments.reference:
        progress(f"{len(macro['pins'])} pins, size and edges as specified and as in {arguments.reference}")
    else:
        progress(f"{len(macro['pins'])} pins, size and edges as specified")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
