#!/usr/bin/env python3
"""Metal-only route splice"""

import argparse
import collections
import functools
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROUTING_KEYWORDS = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")
ENTRY_START = re.compile(r"(?m)^[ \t]*- ")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
LIBRARY_VIA = re.compile(r"^VIA(\d)(\d)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PROBLEMS_SHOWN = 20


class SpliceError(Exception):
    pass


def progress(text):
    print(f"def_splice: {text}", flush=True)


# Sections and entries of a DEF

def read_text(path):
    if not os.path.isfile(path):
        raise SpliceError(f"missing file {path}")
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read()


def find_section(text, name, path, required=True):
    """Return (header start, body start, END line start, END line end) of a section."""
    start = text.find(f"\n{name} ") + 1
    header = re.compile(rf"{name} (\d+) ;[^\n]*\n").match(text, start) if start > 0 else None
    if not header:
        if required:
            raise SpliceError(f"{path} has no {name} section")
        return None
    end = text.find(f"\nEND {name}\n", header.end() - 1) + 1
    if end == 0:
        raise SpliceError(f"{path}: {name} section is not closed")
    return header.start(), header.end(), end, end + len(f"END {name}\n")


def split_entries(body):
    starts = [match.start() for match in ENTRY_START.finditer(body)]
    if body[:starts[0] if starts else len(body)].strip():
        raise SpliceError(f"unparsed text before the first entry: {body[:80]!r}")
    entries = collections.OrderedDict()
    for index, start in enumerate(starts):
        text = body[start:starts[index + 1] if index + 1 < len(starts) else len(body)]
        name = text.split(None, 2)[1]
        if name in entries:
            raise SpliceError(f"entry {name} appears twice")
        entries[name] = text
    return entries


def split_routing(text):
    """Return the entry's text ahead of its routing, and the routing with its closing ';'."""
    starts = [start for start in (text.find(keyword) for keyword in ROUTING_KEYWORDS) if start >= 0]
    if not starts:
        if not text.rstrip().endswith(";"):
            raise SpliceError(f"{text.split()[1]}: entry does not end with ';'")
        return text.rstrip()[:-1].rstrip(), None
    routing_start = min(starts)
    line_start = text.rfind("\n", 0, routing_start) + 1
    if text[line_start:routing_start].strip():
        line_start = routing_start
    head = text[:line_start].rstrip()
    routing = text[line_start:]
    if len(re.findall(r"(?<!\S)\+ [A-Z]", routing)) != 1:
        raise SpliceError(f"{text.split()[1]}: properties after the routing are not handled")
    return head, routing


def read_def(path):
    text = read_text(path)
    design = {"path": path, "text": text}
    nets = find_section(text, "NETS", path)
    design["nets_span"] = nets
    design["nets"] = split_entries(text[nets[1]:nets[2]])
    if int(re.match(r"NETS (\d+)", text[nets[0]:nets[1]]).group(1)) != len(design["nets"]):
        raise SpliceError(f"{path}: the NETS count differs from its {len(design['nets'])} entries")
    special = find_section(text, "SPECIALNETS", path, required=False)
    design["special"] = split_entries(text[special[1]:special[2]]) if special else {}
    vias = find_section(text, "VIAS", path, required=False)
    design["vias_span"] = vias
    design["vias"] = split_entries(text[vias[1]:vias[2]]) if vias else collections.OrderedDict()
    return design


# Routing geometry

@functools.lru_cache(maxsize=None)
def library_via_layers(name):
    match = LIBRARY_VIA.match(name)
    if not match:
        raise SpliceError(f"via {name} is neither defined in the DEF nor named as a library via")
    low, high = match.groups()
    return [f"M{low}", f"V{low}", f"M{high}"]


def via_layers(name, definitions):
    """Return the metal and cut layers of a via, from its DEF definition or the library's name."""
    if name in definitions:
        text = definitions[name]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            return list(match.groups())
        layers = sorted(set(re.findall(r"\+ RECT (\S+)", text)))
        if layers:
            return layers
        raise SpliceError(f"via {name} has no layers in its definition")
    return library_via_layers(name)


def parse_routing(routing, definitions, special):
    """Return the segments, patches and vias of a routing text.

    A segment is (layer, width, x1, y1, x2, y2) with width None in regular wiring, a patch
    is (layer, x1, y1, x2, y2), and a via is (name, x, y).
    """
    body = routing.replace("(", " ( ").replace(")", " ) ").split()
    if body[-1] != ";" or f"{body[0]} {body[1]} " not in ROUTING_KEYWORDS:
        raise SpliceError(f"unparsed routing: {routing[:60]!r}")
    segments, patches, vias = [], [], []
    statement_starts = [index for index, token in enumerate(body) if token == "NEW"]
    bounds = zip([1] + statement_starts, statement_starts + [len(body) - 1])
    for start, end in bounds:
        statement = body[start + 1:end]
        layer = statement[0]
        position = 1
        width = None
        if special:
            width = int(statement[1])
            position = 2
        while statement[position] in ("TAPER", "TAPERRULE", "STYLE", "+"):
            position += {"TAPER": 1, "TAPERRULE": 2, "STYLE": 2, "+": 3}[statement[position]]
        previous = None
        joined = False
        count = len(statement)
        while position < count:
            token = statement[position]
            if token == "(":
                x, y = statement[position + 1:position + 3]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if joined:
                    segments.append((layer, width, previous[0], previous[1], x, y))
                previous = (x, y)
                joined = True
                position = statement.index(")", position) + 1
            elif token == "VIRTUAL":
                joined = False
                position += 1
            elif token == "MASK":
                position += 2
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[position + 2:position + 6])
                patches.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                joined = False
                position += 7
            elif token in ("DO", "BY", "STEP"):
                raise SpliceError(f"via arrays in net routing are not handled: {' '.join(statement)}")
            else:
                if previous is None:
                    raise SpliceError(f"via {token} without a point: {' '.join(statement)}")
                vias.append((token, previous[0], previous[1]))
                layers = via_layers(token, definitions)
                if layer not in layers:
                    raise SpliceError(f"via {token} stands on {layer}: {' '.join(statement)}")
                layer = [name for name in layers if name != layer and name[0] == "M"][-1]
                position += 1
                if position < count and statement[position] in ORIENTATIONS:
                    position += 1
    return segments, patches, vias


def regular_shapes(routing, definitions):
    """Shapes of regular wiring as multisets, segments by their centre line, in half units."""
    segments, patches, vias = parse_routing(routing, definitions, special=False)
    lines = collections.Counter()
    for layer, width, x1, y1, x2, y2 in segments:
        lines[(layer, *sorted([(2 * x1, 2 * y1), (2 * x2, 2 * y2)]))] += 1
    rectangles = collections.Counter((layer, 2 * x1, 2 * y1, 2 * x2, 2 * y2) for layer, x1, y1, x2, y2 in patches)
    return lines, rectangles, collections.Counter(vias)


def compare_held(name, regular, special, definitions):
    """Hold a net's special wires in the scratch DEF to its regular wiring in the patched DEF.

    A special path ends at the edge of its box, and a regular segment half a width beyond its
    points, so a path matches a segment whose centre line lies half its width inside its ends,
    or else a patch that covers its box exactly.
    """
    lines, rectangles, vias = regular_shapes(regular, definitions)
    segments, patches, special_vias = parse_routing(special, definitions, special=True)
    if patches:
        return f"held net {name} has patches in the scratch DEF"
    for layer, width, x1, y1, x2, y2 in segments:
        (x1, y1), (x2, y2) = sorted([(x1, y1), (x2, y2)])
        if y1 == y2:
            line = (layer, (2 * x1 + width, 2 * y1), (2 * x2 - width, 2 * y2))
            box = (layer, 2 * x1, 2 * y1 - width, 2 * x2, 2 * y2 + width)
        elif x1 == x2:
            line = (layer, (2 * x1, 2 * y1 + width), (2 * x2, 2 * y2 - width))
            box = (layer, 2 * x1 - width, 2 * y1, 2 * x2 + width, 2 * y2)
        else:
            return f"held net {name} has a diagonal path in the scratch DEF"
        if lines[line] > 0:
            lines[line] -= 1
        elif rectangles[box] > 0:
            rectangles[box] -= 1
        else:
            return (f"held net {name} has a {layer} wire from ({x1}, {y1}) to ({x2}, {y2}) in the scratch DEF "
                    f"that the patched DEF lacks")
    vias.subtract(collections.Counter(special_vias))
    left = +lines + +rectangles
    if left:
        return f"held net {name} lost {sum(left.values())} wires of the patched DEF in the scratch DEF"
    if any(vias.values()):
        return f"held net {name} has other vias in the scratch DEF than in the patched DEF"
    return None


def connections(head):
    return sorted(CONNECTION.findall(head))


def head_words(head):
    """Words of an entry ahead of its routing, with the connections in any order."""
    return connections(head), CONNECTION.sub(" ", head).split()


# Layers of the route

def layer_key(name):
    """Sort a metal below the cut layer above it, and other layers last."""
    match = re.match(r"^([MV])(\d+)$", name)
    if not match:
        return (1000, name)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == "V" else 0), name)


def read_settings(path):
    """Return the signal layers and the grid's metal and cut layers of the layout settings."""
    if not os.path.isfile(path):
        raise SpliceError(f"missing settings file {path}")
    with open(path) as handle:
        text = handle.read()
    signal = re.search(r"(?m)^set signal_layers (M\d+-M\d+)$", text)
    grid = re.search(r"(?m)^set grid_layers \{([M\d ]+)\}$", text)
    if not signal or not grid:
        raise SpliceError(f"{path} sets no signal_layers or grid_layers")
    frozen = set()
    for metal in grid.group(1).split():
        level = int(metal[1:])
        frozen |= {metal, f"V{level - 1}"}
    return signal.group(1), frozen


def allowed_layers(route_layers, frozen):
    """Metal and cut layers up to the top routing layer, below it only pin access."""
    match = re.match(r"^M(\d+)-M(\d+)$", route_layers)
    if not match or int(match.group(1)) > int(match.group(2)):
        raise SpliceError(f"route layers '{route_layers}' are not of the form M2-M7")
    top = int(match.group(2))
    allowed = {f"M{level}" for level in range(1, top + 1)} | {f"V{level}" for level in range(1, top)}
    if allowed & frozen:
        raise SpliceError(f"route layers {route_layers} reach the grid's layers {', '.join(sorted(allowed & frozen))}")
    return allowed


# Splice

def splice(patched, scratch, route_names, problems):
    """Return the final DEF text and the via definitions that it adds."""
    for name in route_names:
        if name not in patched["nets"]:
            problems.append(f"listed net {name} is not in the patched DEF")
            continue
        if split_routing(patched["nets"][name])[1] is not None:
            problems.append(f"listed net {name} already has wiring in the patched DEF")
        if name not in scratch["nets"]:
            problems.append(f"listed net {name} is missing from the scratch DEF")
            continue
        head, routing = split_routing(scratch["nets"][name])
        if routing is None:
            problems.append(f"listed net {name} is unrouted in the scratch DEF")
        elif head_words(head) != head_words(split_routing(patched["nets"][name])[0]):
            problems.append(f"listed net {name} has other connections in the scratch DEF")
    if problems:
        return None, []

    # Hold every other net to the patched DEF
    progress(f"comparing {len(patched['nets']) - len(route_names)} other nets with the scratch DEF")
    if set(scratch["nets"]) != set(patched["nets"]):
        missing = sorted(set(patched["nets"]) - set(scratch["nets"]))
        extra = sorted(set(scratch["nets"]) - set(patched["nets"]))
        problems.append(f"the scratch DEF lacks {len(missing)} nets and has {len(extra)} others "
                        f"({', '.join((missing + extra)[:3])})")
        return None, []
    definitions = dict(patched["vias"])
    definitions.update(scratch["vias"])
    held = 0
    for name, text in patched["nets"].items():
        if name in route_names:
            continue
        head, routing = split_routing(text)
        scratch_head, scratch_routing = split_routing(scratch["nets"][name])
        if scratch_routing is not None:
            problems.append(f"the scratch DEF routed {name}, which is not listed")
            continue
        if head_words(scratch_head) != head_words(head):
            problems.append(f"{name} has other connections in the scratch DEF")
            continue
        if routing is None:
            if name in scratch["special"]:
                problems.append(f"{name} is unrouted in the patched DEF and has special wires in the scratch DEF")
            continue
        if name not in scratch["special"]:
            problems.append(f"held net {name} has no wiring in the scratch DEF")
            continue
        special_routing = split_routing(scratch["special"][name])[1]
        if special_routing is None:
            problems.append(f"held net {name} has no wiring in the scratch DEF")
            continue
        problem = compare_held(name, routing, special_routing, definitions)
        if problem:
            problems.append(problem)
            continue
        held += 1
    for name, text in patched["special"].items():
        if scratch["special"].get(name) != text:
            problems.append(f"special net {name} differs in the scratch DEF")
    stray = [name for name in scratch["special"] if name not in patched["special"] and name not in patched["nets"]]
    if stray:
        problems.append(f"the scratch DEF has {len(stray)} special nets of its own, such as {stray[0]}")
    if problems:
        return None, []
    progress(f"{held} held nets keep their wires exactly in the scratch DEF")

    # Take the via definitions that the router made
    added = collections.OrderedDict()
    for name in route_names:
        for via, x, y in parse_routing(split_routing(scratch["nets"][name])[1], definitions, special=False)[2]:
            if via in patched["vias"]:
                if scratch["vias"].get(via, patched["vias"][via]) != patched["vias"][via]:
                    problems.append(f"via {via} has another definition in the scratch DEF")
            elif via in scratch["vias"]:
                added[via] = scratch["vias"][via]
    if problems:
        return None, []

    # Write the routing of the listed nets into the patched DEF
    text = patched["text"]
    pieces = []
    position = 0
    if added:
        span = patched["vias_span"]
        if span is None:
            anchor = re.search(r"(?m)^(STYLES|NONDEFAULTRULES|REGIONS|COMPONENTMASKSHIFT|COMPONENTS) ", text)
            pieces += [text[:anchor.start()], f"VIAS {len(added)} ;\n", "".join(added.values()), "END VIAS\n"]
            position = anchor.start()
        else:
            pieces += [text[:span[0]], f"VIAS {len(patched['vias']) + len(added)} ;\n", text[span[1]:span[2]],
                       "".join(added.values())]
            position = span[2]
    nets_span = patched["nets_span"]
    pieces.append(text[position:nets_span[1]])
    for name, entry in patched["nets"].items():
        if name in route_names:
            entry = split_routing(entry)[0] + "\n" + split_routing(scratch["nets"][name])[1]
        pieces.append(entry)
    pieces.append(text[nets_span[2]:])
    return "".join(pieces), list(added)


def verify(final_path, patched, scratch, route_names, added, problems):
    """Read the final DEF back and hold it to the patched DEF outside the listed nets' routing."""
    final = read_def(final_path)
    outside = []
    for design in (patched, final):
        text = design["text"]
        cuts = sorted([span for span in (design["vias_span"], design["nets_span"]) if span])
        parts = []
        position = 0
        for start, _, end_start, end in cuts:
            parts += [text[position:start], text[end_start:end]]
            position = end
        parts.append(text[position:])
        outside.append("".join(parts))
    if outside[0] != outside[1]:
        problems.append("the final DEF differs from the patched DEF outside the VIAS and NETS sections")
    if list(final["vias"]) != list(patched["vias"]) + added or any(
            final["vias"][name] != text for name, text in patched["vias"].items()):
        problems.append("the final DEF's VIAS section is not the patched one with the router's vias added")
    if list(final["nets"]) != list(patched["nets"]):
        problems.append("the final DEF's nets are not those of the patched DEF in the same order")
        return final
    changed = 0
    for name, text in patched["nets"].items():
        if name in route_names:
            head, routing = split_routing(final["nets"][name])
            if head != split_routing(text)[0] or routing != split_routing(scratch["nets"][name])[1]:
                problems.append(f"listed net {name} is not its patched entry with the scratch routing")
        elif final["nets"][name] != text:
            changed += 1
            if changed <= PROBLEMS_SHOWN:
                problems.append(f"net {name} differs between the patched and the final DEF")
    if changed > PROBLEMS_SHOWN:
        problems.append(f"{changed - PROBLEMS_SHOWN} more nets differ between the patched and the final DEF")
    return final


def measure(final, route_names, route_layers, allowed, problems):
    definitions = final["vias"]
    lengths = collections.Counter()
    cuts = collections.Counter()
    touched = set()
    net_lengths = {}
    for name in route_names:
        segments, patches, vias = parse_routing(split_routing(final["nets"][name])[1], definitions, special=False)
        shapes = [(layer, abs(x2 - x1) + abs(y2 - y1)) for layer, width, x1, y1, x2, y2 in segments]
        shapes += [(patch[0], 0) for patch in patches]
        layers_used = set()
        for layer, length in shapes:
            lengths[layer] += length
            layers_used.add(layer)
        for via, x, y in vias:
            layers = via_layers(via, definitions)
            cuts[[layer for layer in layers if layer.startswith("V")][0]] += 1
            layers_used.update(layers)
        outside = sorted(layers_used - allowed, key=layer_key)
        if outside:
            problems.append(f"listed net {name} has shapes on {', '.join(outside)}, outside {route_layers} "
                            f"and its pin access")
        touched |= layers_used
        net_lengths[name] = sum(length for layer, length in shapes)
    return lengths, cuts, touched, net_lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched_def", help="DEF with the changed nets unrouted")
    parser.add_argument("scratch_def", help="DEF of the routing session, other nets held as special wires")
    parser.add_argument("route_nets", help="file of the changed nets, one a line")
    parser.add_argument("--output", "-o", required=True, help="final DEF")
    parser.add_argument("--layers", default=os.environ.get("ROUTE_LAYERS") or None,
                        help="routing layers of the changed nets, such as M2-M7")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    arguments = parser.parse_args()
    signal_layers, frozen = read_settings(arguments.settings)
    route_layers = arguments.layers or signal_layers
    allowed = allowed_layers(route_layers, frozen)
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    with open(arguments.route_nets) as handle:
        route_names = [line.strip() for line in handle if line.strip()]
    if not route_names:
        raise SpliceError(f"{arguments.route_nets} names no net")
    if len(set(route_names)) != len(route_names):
        raise SpliceError(f"{arguments.route_nets} names a net twice")
    route_names = dict.fromkeys(route_names)
    progress(f"{len(route_names)} nets to splice on {route_layers}")

    progress(f"reading {arguments.patched_def}")
    patched = read_def(arguments.patched_def)
    progress(f"reading {arguments.scratch_def}")
    scratch = read_def(arguments.scratch_def)

    problems = []
    text, added = splice(patched, scratch, route_names, problems)
    if text is not None:
        with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
            handle.write(text)
        progress(f"wrote {arguments.output} with {len(added)} via definitions added")
        final = verify(arguments.output, patched, scratch, route_names, added, problems)
        if not problems:
            lengths, cuts, touched, net_lengths = measure(final, route_names, route_layers, allowed, problems)

    for problem in problems[:PROBLEMS_SHOWN]:
        progress(f"FAIL {problem}")
    if problems:
        if text is not None and os.path.exists(arguments.output):
            os.remove(arguments.output)
        more = f" ({len(problems) - PROBLEMS_SHOWN} not shown)" if len(problems) > PROBLEMS_SHOWN else ""
        progress(f"FAIL {len(problems)} problems{more}, no final DEF written")
        return 1

    # Report the spliced wiring
    units = int(re.search(r"(?m)^UNITS DISTANCE MICRONS (\d+) ;", patched["text"]).group(1))
    for layer in sorted(lengths, key=layer_key):
        progress(f"{layer:4} {lengths[layer] / units:9.2f} um of wire")
    for layer in sorted(cuts, key=layer_key):
        progress(f"{layer:4} {cuts[layer]:6d} vias")
    longest = max(net_lengths, key=net_lengths.get)
    progress(f"longest net {longest} with {net_lengths[longest] / units:.2f} um, total "
             f"{sum(lengths.values()) / units:.2f} um")
    progress(f"layers changed: {' '.join(sorted(touched, key=layer_key))}")
    progress(f"PASS {len(route_names)} nets spliced, every other net and the grid as in the patched DEF")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        progress(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
