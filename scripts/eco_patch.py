#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one"""

import argparse
import os
import gzip
import json
import random
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch

WIDTH = 2048
MASK = (1 << WIDTH) - 1
PREFIX = "eco11_"


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# Liberty
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced Liberty group")


GROUP = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1).strip()
            end = group_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = {"pins": {}, "kind": "logic"}
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body) or "statetable" in body:
                cell["kind"] = "state"
            for pin in GROUP.finditer(body):
                if pin.group(1) == "cell":
                    continue
                pin_end = group_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pin_name = pin.group(2).strip()
                if direction and pin_name not in cell["pins"]:
                    cell["pins"][pin_name] = {
                        "direction": direction.group(1),
                        "function": function.group(1) if function else None,
                        "clock": re.search(r"\bclock\s*:\s*true", pin_body) is not None,
                    }
            if name in cells:
                continue
            cells[name] = cell
    for name, cell in cells.items():
        if cell["kind"] == "logic":
            for pin in cell["pins"].values():
                if pin["direction"] == "output":
                    if pin["function"] is None:
                        cell["kind"] = "macro"
                    else:
                        pin["evaluate"] = compile_function(pin["function"], name)
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|'])")


def compile_function(text, cell_name):
    tokens = [token for token in TOKEN.findall(text)]
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        fail(f"cannot read function '{text}' of {cell_name}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"unbalanced function '{text}' of {cell_name}")
            result = inner
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    if position != len(tokens):
        fail(f"cannot read function '{text}' of {cell_name}")
    return eval(f"lambda v: ({code}) & MASK", {"MASK": MASK})


# Verilog netlists
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def database_name(token):
    """Name of a net or instance as the layout database holds it"""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            fail(f"assign statements are not handled ({statement[:60]})")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"cannot read statement '{statement[:80]}' in {path}")
        master, name, connections = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            expression = pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = [item.strip() for item in expression[1:-1].split(",")]
                width = len(items)
                for index, item in enumerate(items):
                    pins[f"{pin.group(1)}[{width - 1 - index}]"] = database_name(item)
            else:
                pins[pin.group(1)] = database_name(expression)
        instances[database_name(name)] = (master, pins)
    return ports, instances


# Simulation
# Each source gets words with a different share of ones in each lane of patterns, so that wide
# comparisons such as a count at its limit come true in some patterns.
LANE = WIDTH // 8
LANE_MASKS = [((1 << LANE) - 1) << (LANE * lane) for lane in range(8)]


def source_value(key):
    generator = random.Random(key)
    words = [generator.getrandbits(WIDTH) for _ in range(5)]
    any_two = words[0] | words[1]
    all_two = words[0] & words[1]
    any_five = words[0] | words[1] | words[2] | words[3] | words[4]
    all_five = words[0] & words[1] & words[2] & words[3] & words[4]
    lanes = [words[0], words[1], any_two, all_two, any_two | words[2] | words[3],
             all_two & words[2] & words[3], any_five, all_five]
    value = 0
    for lane_value, lane_mask in zip(lanes, LANE_MASKS):
        value |= lane_value & lane_mask
    return value


CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
FAMILY = re.compile(r"^([A-Z]+[0-9]*?)x(?:p?\d+)")


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def is_buffer(master):
    return family(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_inverter(master):
    return family(master) in ("INV", "CKINVDC")


class Netlist:
    def __init__(self, path, library, held, contents=None):
        self.path = path
        self.ports, self.instances = contents if contents else read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in library:
                fail(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.value = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.value[port] = held.get(port, source_value(f"port {port}"))
        self.value.update(CONSTANTS)
        self.order = self.sort()
        self.simulate()

    def direction(self, master, pin):
        pins = self.library[master]["pins"]
        entry = pins.get(pin) or pins.get(pin.split("[")[0])
        if entry is None:
            fail(f"cell {master} has no pin {pin}")
        return entry["direction"]

    def is_clock(self, master, pin):
        pins = self.library[master]["pins"]
        entry = pins.get(pin) or pins.get(pin.split("[")[0])
        return entry["clock"]

    def inputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) != "output"}

    def outputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "output"}

    def kind(self, name):
        return self.library[self.instances[name][0]]["kind"]

    def sort(self):
        """Logic cells in an order in which every driver comes first"""
        count = {}
        waiting = defaultdict(list)
        ready = []
        for name in self.instances:
            if self.kind(name) != "logic":
                continue
            missing = [net for net in self.inputs(name).values()
                       if net in self.driver and self.kind(self.driver[net][0]) == "logic"]
            count[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.outputs(name).values():
                for waiter in waiting.get(net, []):
                    count[waiter] -= 1
                    if count[waiter] == 0:
                        ready.append(waiter)
        if len(order) != len(count):
            fail(f"{self.path}: {len(count) - len(order)} cells sit on a combinational loop")
        return order

    def simulate(self):
        for name in self.instances:
            if self.kind(name) != "logic":
                for pin, net in self.outputs(name).items():
                    self.value[net] = source_value(f"{self.kind(name)} {name} {pin}")
        for name in self.order:
            master, _ = self.instances[name]
            values = {}
            for pin, net in self.inputs(name).items():
                if net not in self.value:
                    self.value[net] = source_value(f"undriven {net}")
                values[pin] = self.value[net]
            for pin, net in self.outputs(name).items():
                self.value[net] = self.library[master]["pins"][pin]["evaluate"](values)

    def sinks(self, skip_ports):
        """Inputs of registers, clock gates and SRAMs, and output ports, clocks aside"""
        result = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) == "logic":
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output" and not self.is_clock(master, pin):
                    result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not any(fnmatch(port, pattern) for pattern in skip_ports):
                result[("port", port)] = port
        return result


# Structural classes
# Two nets share a class when they are the same source, or the outputs of cells of one logic family
# whose inputs share classes. Buffers pass their input's class and an inverter pair cancels.
def source_class(netlist, net):
    if net in CONSTANTS:
        return ("constant", CONSTANTS[net])
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        if netlist.kind(name) != "logic":
            return ("source", name, pin)
        function = netlist.library[master]["pins"][pin]["function"]
        if function in ("0", "1"):
            return ("constant", 0 if function == "0" else MASK)
        return None
    return ("source", "port", net)


SYMMETRY = {}


def symmetric_groups(library, master):
    """Group of each input pin, pins that can be swapped sharing a group"""
    if master in SYMMETRY:
        return SYMMETRY[master]
    pins = library[master]["pins"]
    inputs = sorted(pin for pin, entry in pins.items() if entry["direction"] == "input")
    outputs = [entry for entry in pins.values() if entry["direction"] == "output" and "evaluate" in entry]
    sample = {pin: random.Random(f"{master} {pin}").getrandbits(WIDTH) for pin in inputs}
    group = {pin: pin for pin in inputs}
    for first in inputs:
        for second in inputs:
            if first >= second or group[second] != second:
                continue
            swapped = dict(sample)
            swapped[first], swapped[second] = sample[second], sample[first]
            if all(entry["evaluate"](sample) == entry["evaluate"](swapped) for entry in outputs):
                group[second] = group[first]
    SYMMETRY[master] = group
    return group


def classify(netlist, index=None):
    """Class of every net; index maps a cell's key to its output classes"""
    net_class = {}
    inverse = {}
    create = index is None
    if create:
        index = {}
    for net in list(netlist.value):
        found = source_class(netlist, net)
        if found is not None:
            net_class[net] = found
    counter = 0
    for name in netlist.order:
        master, _ = netlist.instances[name]
        inputs = netlist.inputs(name)
        outputs = netlist.outputs(name)
        if any(net_class.get(net) is None for net in inputs.values()):
            continue
        if is_buffer(master) and len(inputs) == 1:
            for net in outputs.values():
                net_class[net] = net_class[next(iter(inputs.values()))]
            continue
        if is_inverter(master) and len(inputs) == 1:
            inner = net_class[next(iter(inputs.values()))]
            if inner in inverse:
                for net in outputs.values():
                    net_class[net] = inverse[inner]
                continue
        if all(net_class[net][0] == "constant" for net in inputs.values()) and outputs:
            values = {pin: net_class[net][1] for pin, net in inputs.items()}
            for pin, net in outputs.items():
                net_class[net] = ("constant", netlist.library[master]["pins"][pin]["evaluate"](values))
            continue
        groups = symmetric_groups(netlist.library, master)
        key = (family(master), tuple(sorted((groups[pin], net_class[net]) for pin, net in inputs.items())))
        if key in index:
            classes = index[key]
        elif create:
            classes = {}
            for pin in outputs:
                counter += 1
                classes[pin] = ("cell", counter)
            index[key] = classes
        else:
            continue
        for pin, net in outputs.items():
            if pin in classes:
                net_class[net] = classes[pin]
                if is_inverter(master):
                    inverse[classes[pin]] = net_class[next(iter(inputs.values()))]
    return net_class, index


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist")
    parser.add_argument("--routed", required=True, help="netlist written from the routed layout")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_enable=0"], help="inputs held at a constant, PORT=0|1")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out*"], help="outputs that scan rewired")
    arguments = parser.parse_args()

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    print("eco_patch: reading the Liberty views")
    library = read_liberty(arguments.liberty)
    print(f"eco_patch: {len(library)} cells read")
    print(f"eco_patch: simulating {arguments.routed}")
    routed = Netlist(arguments.routed, library, held)
    print(f"eco_patch: simulating {arguments.synth}")
    synth = Netlist(arguments.synth, library, held)
    print(f"eco_patch: {len(routed.instances)} routed and {len(synth.instances)} synthesized cells")

    # Pair the clock gates by the registers that they clock
    def gate_of(netlist, name):
        net = netlist.instances[name][1].get("CLK")
        for _ in range(64):
            if net not in netlist.driver:
                return ("port", net)
            driver = netlist.driver[net][0]
            kind = netlist.kind(driver)
            inputs = netlist.inputs(driver)
            if kind == "gate":
                return ("gate", driver)
            if kind != "logic" or len(inputs) != 1:
                return ("cell", driver)
            net = next(iter(inputs.values()))
        fail(f"the clock of {name} runs through more than 64 cells")

    votes = defaultdict(lambda: defaultdict(int))
    for name in synth.instances:
        if synth.kind(name) == "state":
            if name not in routed.instances:
                fail(f"register {name} of the new netlist is not in the routed one")
            votes[gate_of(synth, name)][gate_of(routed, name)] += 1
    gate_map = {}
    for new_gate, old_gates in votes.items():
        if len(old_gates) != 1:
            fail(f"the registers of {new_gate} have several clocks in the routed netlist: {dict(old_gates)}")
        old_gate = next(iter(old_gates))
        if new_gate[0] != old_gate[0]:
            fail(f"the clock gating of the registers of {new_gate} changed")
        if new_gate[0] == "gate":
            gate_map[new_gate[1]] = old_gate[1]
    print(f"eco_patch: {len(gate_map)} clock gates paired by their registers")

    # Classify both netlists by structure
    routed_class, index = classify(routed)
    synth_class, _ = classify(synth, index)
    class_net = {}
    for net in sorted(routed_class, key=lambda net: (net not in routed.driver or is_buffer(routed.instances[routed.driver[net][0]][0]), net)):
        class_net.setdefault(routed_class[net], net)
    matched = sum(1 for name in synth.order if all(net in synth_class for net in synth.outputs(name).values()))
    print(f"eco_patch: {matched} of {len(synth.order)} new logic cells have a structural twin in the routed netlist")

    # Compare every input of a register, clock gate and SRAM
    changed = []
    differs_in_structure = []
    routed_sinks = routed.sinks(arguments.skip_ports)
    new_sinks = synth.sinks(arguments.skip_ports)
    for (name, pin), net in sorted(new_sinks.items()):
        if name != "port" and synth.kind(name) == "gate":
            target = (gate_map.get(name, name if name in routed.instances else None), pin)
        else:
            target = (name, pin)
        if target[0] is None:
            fail(f"clock gate {name} has no partner")
        if name != "port" and synth.kind(name) == "gate" and pin == "SE":
            continue
        if target not in routed_sinks:
            fail(f"input {target} of the new netlist is not in the routed one")
        old_net = routed_sinks[target]
        if synth.value[net] != routed.value[old_net]:
            changed.append((target, net))
        elif synth_class.get(net) is None or synth_class.get(net) != routed_class.get(old_net):
            differs_in_structure.append(target)
    print(f"eco_patch: {len(changed)} of {len(new_sinks)} inputs of registers, gates, SRAMs and ports changed")
    for (name, pin), _ in changed:
        print(f"eco_patch:   changed {name}/{pin}")
    print(f"eco_patch: {len(differs_in_structure)} inputs simulate equal but differ in structure, and stay as they are")
    for name, pin in differs_in_structure[:20]:
        print(f"eco_patch:   same value {name}/{pin}")
    if not changed:
        fail("nothing changed, so there is no patch")
    for (name, pin), _ in changed:
        if name == "port":
            fail(f"output port {pin} changed, which this script does not patch")

    # Copy the new logic from each changed input back to nets with a twin
    new_cells = []
    new_nets = []
    connections = []
    resolved = {}

    def cell_name(name):
        return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name.replace("\\", ""))

    def resolve(net):
        if net in resolved:
            return resolved[net]
        found = synth_class.get(net)
        if found is not None and found in class_net:
            resolved[net] = class_net[found]
            return resolved[net]
        if net not in synth.driver:
            fail(f"net {net} of the new netlist has no driver and no twin")
        name, _ = synth.driver[net]
        master, _ = synth.instances[name]
        if synth.kind(name) != "logic":
            fail(f"output {name} of the new netlist has no twin in the routed one")
        new_name = cell_name(name)
        new_cells.append((new_name, master))
        for pin, output in synth.outputs(name).items():
            net_name = f"{PREFIX}net{len(new_nets)}"
            new_nets.append(net_name)
            resolved[output] = net_name
            connections.append((new_name, pin, net_name))
        for pin, input_net in synth.inputs(name).items():
            connections.append((new_name, pin, resolve(input_net)))
        return resolved[net]

    sys.setrecursionlimit(200000)
    rewired = [(name, pin, resolve(net)) for (name, pin), net in changed]

    # Sweep the routed logic that the rewiring leaves without loads
    loads = defaultdict(int)
    for net, pins in routed.loads.items():
        loads[net] = len(pins)
    for port, direction in routed.ports.items():
        if direction == "output":
            loads[port] += 1
    for cell, pin, net in connections:
        if pin not in synth.library[dict(new_cells)[cell]]["pins"] or \
                synth.library[dict(new_cells)[cell]]["pins"][pin]["direction"] != "output":
            loads[net] += 1
    queue = []
    for name, pin, net in rewired:
        old_net = routed.instances[name][1][pin]
        loads[old_net] -= 1
        loads[net] += 1
        queue.append(old_net)
    removed = []
    removed_set = set()
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in routed.driver:
            continue
        name = routed.driver[net][0]
        if routed.kind(name) != "logic" or name in removed_set:
            continue
        if any(loads[output] > 0 for output in routed.outputs(name).values()):
            continue
        removed.append(name)
        removed_set.add(name)
        for input_net in routed.inputs(name).values():
            loads[input_net] -= 1
            queue.append(input_net)

    # Simulate the patched netlist against the new one
    patched = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()
               if name not in removed_set}
    for name, master in new_cells:
        patched[name] = (master, {})
    for name, pin, net in connections + rewired:
        patched[name][1][pin] = net
    check = Netlist("patched netlist", library, held, (routed.ports, patched))
    check_sinks = check.sinks(arguments.skip_ports)
    wrong = []
    compared = 0
    for (name, pin), net in new_sinks.items():
        if name != "port" and synth.kind(name) == "gate":
            if pin == "SE":
                continue
            name = gate_map.get(name, name)
        compared += 1
        if check.value[check_sinks[(name, pin)]] != synth.value[net]:
            wrong.append(f"{name}/{pin}")
    if wrong:
        fail(f"the patched netlist differs from the new one at {len(wrong)} inputs, first {wrong[:5]}")
    print(f"eco_patch: the patched netlist simulates equal to the new one at all {compared} inputs")

    # Count the nets that the patch touches
    removed_nets = {net for name in removed for net in routed.outputs(name).values()}
    touched = set(new_nets)
    for name, pin, net in rewired:
        touched.add(routed.instances[name][1][pin])
    touched.update(net for _, _, net in connections + rewired)
    for name in removed:
        touched.update(routed.inputs(name).values())
    touched -= removed_nets
    touched -= set(CONSTANTS)

    # Write the edits and the estimate
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "edits.tcl"), "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py, do not edit by hand\n")
        handle.write(f"# Routed netlist {arguments.routed}, new netlist {arguments.synth}\n\n")
        handle.write("set eco_remove_cells {\n" + "".join(f"  {{{name}}}\n" for name in sorted(removed)) + "}\n")
        handle.write("set eco_add_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n")
        handle.write("set eco_add_cells {\n" + "".join(f"  {{{{{name}}} {master}}}\n" for name, master in new_cells) + "}\n")
        handle.write("set eco_disconnect {\n" + "".join(f"  {{{{{name}}} {pin}}}\n" for name, pin, _ in rewired) + "}\n")
        handle.write("set eco_connect {\n" + "".join(f"  {{{{{name}}} {pin} {{{net}}}}}\n"
                                                    for name, pin, net in connections + rewired) + "}\n")
    masters = defaultdict(int)
    for _, master in new_cells:
        masters[master] += 1
    estimate = {
        "inputs_changed": [f"{name}/{pin}" for (name, pin), _ in changed],
        "registers_changed": len({name for (name, _), _ in changed}),
        "cells_added": len(new_cells),
        "cells_removed": len(removed),
        "nets_added": len(new_nets),
        "nets_removed": len(removed_nets),
        "nets_touched": len(touched),
        "same_value_other_structure": len(differs_in_structure),
        "added_by_master": dict(sorted(masters.items())),
        "removed_cells": sorted(removed),
    }
    with open(os.path.join(arguments.out, "estimate.json"), "w") as handle:
        json.dump(estimate, handle, indent=1)
        handle.write("\n")
    lines = [
        f"inputs changed         {len(changed)}",
        f"registers changed      {estimate['registers_changed']}",
        f"cells added            {len(new_cells)}",
        f"cells removed          {len(removed)}",
        f"nets added             {len(new_nets)}",
        f"nets removed           {len(removed_nets)}",
        f"nets touched           {len(touched)} (new nets and old nets that gain or lose a pin)",
    ]
    with open(os.path.join(arguments.out, "estimate.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print("eco_patch: " + line)


if __name__ == "__main__":
    main()
