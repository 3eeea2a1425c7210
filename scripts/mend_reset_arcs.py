#!/usr/bin/env python3
"""Reset arcs of a block timing model, rewritten from the block's own reset bound"""

import argparse
import os
import re
import sys

DELAY = re.compile(r"delay (\S+) (rise|fall) (\S+) (\S+) (\S+)$")
HEADER = re.compile(r"model (\S+) corner (\S+)$")
BOUND = re.compile(r"bound (\S+)$")
LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.MULTILINE)
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
CONSTRAINT = re.compile(r"(rise|fall)_constraint\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
SETUP_TYPES = ("setup_rising", "setup_falling")
DATA_SLEW = "constrained_pin_transition"
CLOCK_SLEW = "related_pin_transition"
NOTE = "/* worst delay under the block's reset bound, clock latency ignored as the bound does */"


class MendError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise MendError(f"{where}: '{text}' is no number")


def read_delays(path, pins):
    """Worst delay under the reset bound, by pin, edge and input transition"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MendError(f"missing delays {path} ({error.strerror})")
    delays = {}
    model = None
    ended = False
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        if ended:
            raise MendError(f"{where}: line after the end: {line}")
        if match := HEADER.match(line):
            model = match.group(1)
        elif match := DELAY.match(line):
            pin, edge, slew, delay, _ = match.groups()
            delays.setdefault((pin, edge), {})[number(slew, where)] = number(delay, where)
        elif match := BOUND.match(line):
            number(match.group(1), where)
        elif line == "end":
            ended = True
        else:
            raise MendError(f"{where}: unparsed line: {line}")
    if model is None:
        raise MendError(f"{path}: no model line")
    if not ended:
        raise MendError(f"{path}: no end line, the file is cut short")
    for pin in pins:
        for edge in ("rise", "fall"):
            points = delays.get((pin, edge), {})
            if len(points) < 2:
                raise MendError(f"{path}: {pin} {edge} has {len(points)} measured transitions, not two or more")
    return model, delays


def interpolate(points, slew, where):
    slews = sorted(points)
    if slew < slews[0] - 1e-6 or slew > slews[-1] + 1e-6:
        raise MendError(f"{where}: transition {slew} ps lies outside the measured {slews[0]} to {slews[-1]} ps")
    for low, high in zip(slews, slews[1:]):
        if low <= slew <= high:
            share = (slew - low) / (high - low)
            return points[low] + share * (points[high] - points[low])
    return points[slews[-1]]


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise MendError(f"group opened at offset {start} never closes")


def indices(body, name):
    match = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', body)
    if not match:
        return None
    return [number(value, name) for value in match.group(1).split(",")]


def read_templates(text):
    templates = {}
    for match in TEMPLATE.finditer(text):
        body = text[match.end():group_end(text, match.end() - 1)]
        variables = [re.search(rf"variable_{n}\s*:\s*(\w+)", body) for n in (1, 2)]
        templates[match.group(1)] = {
            "variables": [found.group(1) if found else None for found in variables],
            "index_1": indices(body, "index_1"), "index_2": indices(body, "index_2")}
    return templates


def show(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def table(kind, template, axes, points, where):
    """A constraint table whose value depends on the data transition alone"""
    variables = template["variables"]
    if sorted(v for v in variables if v) != sorted([DATA_SLEW, CLOCK_SLEW]):
        raise MendError(f"{where}: template variables {variables}, not {CLOCK_SLEW} and {DATA_SLEW}")
    rows, columns = axes
    if variables[0] == DATA_SLEW:
        series = [interpolate(points, row, where) for row in rows]
        values = [[value] * len(columns) for value in series]
    else:
        series = [interpolate(points, column, where) for column in columns]
        values = [series] * len(rows)
    lines = ",\\\n ".join('"' + ",".join(show(value) for value in row) + '"' for row in values)
    return series, f"{kind}_constraint({template['name']}) {{\n values({lines});\n        }}"


def mend_arc(arc, templates, rise, fall, where):
    """The setup arc's rise and fall constraints, set from the measured delays"""
    constraints = {}
    for match in CONSTRAINT.finditer(arc):
        if match.group(1) in constraints:
            raise MendError(f"{where}: two {match.group(1)}_constraint groups")
        constraints[match.group(1)] = (match.start(), group_end(arc, match.end() - 1), match.group(2))
    if "rise" not in constraints and "fall" not in constraints:
        raise MendError(f"{where}: no rise_constraint or fall_constraint")
    # A new fall table takes the template of the rise table, and the reverse.
    name = (constraints.get("rise") or constraints.get("fall"))[2]
    if name not in templates:
        raise MendError(f"{where}: template {name} is not defined")
    template = dict(templates[name], name=name)
    start, end, _ = constraints.get("rise") or constraints.get("fall")
    body = arc[start:end]
    axes = (indices(body, "index_1") or template["index_1"], indices(body, "index_2") or template["index_2"])
    if axes[0] is None or axes[1] is None:
        raise MendError(f"{where}: template {name} gives no index_1 or index_2")

    # Replace the tables from the end, so that earlier offsets stay valid
    summary = {}
    tables = {"rise": table("rise", template, axes, rise, where), "fall": table("fall", template, axes, fall, where)}
    for kind, (start, end, _) in sorted(constraints.items(), key=lambda item: -item[1][0]):
        summary[kind] = tables[kind][0]
        arc = arc[:start] + tables[kind][1] + arc[end:]

    # Add a missing table right after the other one
    for kind, other in (("rise", "fall"), ("fall", "rise")):
        if kind not in constraints:
            close = group_end(arc, arc.index("{", arc.index(f"{other}_constraint(")))
            arc = arc[:close] + "\n        " + tables[kind][1] + arc[close:]
            summary[kind] = tables[kind][0]

    # Note the source of the tables once
    if NOTE not in arc:
        first = min(arc.index("rise_constraint("), arc.index("fall_constraint("))
        arc = arc[:first] + NOTE + "\n        " + arc[first:]
    return arc, summary


def mend(text, pins, delays, templates):
    cell = re.search(r"^\s*cell\s*\(", text, re.MULTILINE)
    if not cell:
        raise MendError("no cell in the library")
    changes = []
    for pin in pins:
        found = [match for match in re.finditer(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
                 if match.start() > cell.start()]
        if len(found) != 1:
            raise MendError(f"pin {pin} appears {len(found)} times in the cell, not once")
        start = found[0].end() - 1
        end = group_end(text, start)
        group = text[start:end]
        if not re.search(r"direction\s*:\s*input\s*;", group):
            raise MendError(f"pin {pin} is no input")

        # Rewrite each setup arc of the pin
        arcs = []
        for match in re.finditer(r"timing\s*\(\s*\)\s*\{", group):
            arcs.append((match.start(), group_end(group, match.end() - 1)))
        mended = 0
        for arc_start, arc_end in reversed(arcs):
            arc = group[arc_start:arc_end]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", arc)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", arc)
            if not kind or not related:
                raise MendError(f"pin {pin}: an arc without timing_type or related_pin")
            where = f"{pin} {kind.group(1)} {related.group(1)}"
            if kind.group(1) not in SETUP_TYPES:
                print(f"mend_reset_arcs: {where}: left as written")
                continue
            new_arc, summary = mend_arc(arc, templates, delays[(pin, "rise")], delays[(pin, "fall")], where)
            group = group[:arc_start] + new_arc + group[arc_end:]
            mended += 1
            for edge in ("rise", "fall"):
                old = re.search(edge + r"_constraint\s*\(\w+\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", arc)
                before = f"{old.group(1).split(',')[0]} ps" if old else "no table"
                series = summary[edge]
                changes.append(f"{where} {edge}: {before} before, {show(series[0])} to {show(series[-1])} ps "
                               f"over the data transition")
        if mended == 0:
            raise MendError(f"pin {pin} has no setup arc to mend")
        text = text[:start] + group + text[end:]
    return text, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="model to mend in place")
    parser.add_argument("--delays", required=True, help="delays measured by flow/timing_model_reset.tcl")
    parser.add_argument("--output", help="mended copy; default: the model itself")
    parser.add_argument("--pins", nargs="+", default=["rst_n", "presetn"])
    options = parser.parse_args()
    output = options.output or options.lib

    try:
        try:
            text = open(options.lib).read()
        except OSError as error:
            raise MendError(f"missing model {options.lib} ({error.strerror})")
        library = LIBRARY.search(text)
        if not library:
            raise MendError(f"{options.lib}: no library group")
        model, delays = read_delays(options.delays, options.pins)
        if library.group(1) != model:
            raise MendError(f"{options.delays} measures {model}, but {options.lib} is {library.group(1)}")
        text, changes = mend(text, options.pins, delays, read_templates(text))
    except MendError as error:
        print(f"mend_reset_arcs: FAIL {error}")
        return 1

    for change in changes:
        print(f"mend_reset_arcs: {model} {change}")
    partial = output + ".tmp"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, output)
    print(f"mend_reset_arcs: {len(changes) // 2} arcs of {' '.join(options.pins)} mended in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
