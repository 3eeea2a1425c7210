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

WIDTH = 4096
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


SALT = ""


def source_value(key):
    generator = random.Random(SALT + key)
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


BALANCE = 48


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WIDTH - BALANCE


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
    global PREFIX, SALT
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist")
    parser.add_argument("--routed", required=True, help="netlist written from the routed layout")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_enable=0"], help="inputs held at a constant, PORT=0|1")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out*"], help="outputs that scan rewired")
    parser.add_argument("--pairs", help="file of lines 'NEW_REGISTER SPARE_FLOP' for registers that the patch adds")
    parser.add_argument("--match-values", action="store_true",
                        help="also take a routed net of equal simulated value, or its inverse, as a twin")
    parser.add_argument("--prefix", default="eco11_", help="prefix of the names of new cells and nets")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_L", help="cell that inverts a twin of inverse value")
    parser.add_argument("--rectify", action="store_true",
                        help="patch a changed input at its old net where a term added or taken away is smaller")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_L")
    arguments = parser.parse_args()
    PREFIX = arguments.prefix

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    print("eco_patch: reading the Liberty views")
    library = read_liberty(arguments.liberty)
    print(f"eco_patch: {len(library)} cells read")
    print(f"eco_patch: simulating {arguments.routed}")
    routed = Netlist(arguments.routed, library, held)
    # Pair each new register with the spare flop that takes its place
    # The new register takes the spare's name, so that both netlists share its state. The spare's
    # D moves from its tie net to the new cone, and its QN drives what the register's QN drove.
    synth_ports, synth_instances = read_netlist(arguments.synth)
    pairs = {}
    if arguments.pairs:
        with open(arguments.pairs) as handle:
            for line in handle:
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if len(fields) != 2:
                    fail(f"{arguments.pairs}: line '{line.strip()}' is not 'NEW_REGISTER SPARE_FLOP'")
                pairs[database_name(fields[0])] = database_name(fields[1])
    new_registers = sorted(name for name, (master, _) in synth_instances.items()
                           if library.get(master, {}).get("kind") == "state" and name not in routed.instances)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "new_registers.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in new_registers))
    unpaired = [name for name in new_registers if name not in pairs]
    if unpaired:
        fail(f"{len(unpaired)} registers of the new netlist are not in the routed one and have no spare flop: "
             f"{unpaired[:8]} (listed in {arguments.out}/new_registers.txt)")
    for name, spare in pairs.items():
        if name not in synth_instances:
            fail(f"paired register {name} is not in the new netlist")
        if spare not in routed.instances or routed.kind(spare) != "state":
            fail(f"spare flop {spare} for {name} is not a register of the routed netlist")
        if spare in synth_instances:
            fail(f"spare flop {spare} is paired twice or named in the new netlist")
        if family(synth_instances[name][0]) != family(routed.instances[spare][0]):
            fail(f"{name} is a {synth_instances[name][0]}, and spare {spare} a {routed.instances[spare][0]}")
        synth_instances[spare] = synth_instances.pop(name)
        print(f"eco_patch: new register {name} takes spare flop {spare}")
    spare_flops = set(pairs.values())

    print(f"eco_patch: simulating {arguments.synth}")
    synth = Netlist(arguments.synth, library, held, (synth_ports, synth_instances))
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
        if synth.kind(name) == "state" and name not in spare_flops:
            votes[gate_of(synth, name)][gate_of(routed, name)] += 1
    gate_map = {}
    for new_gate, old_gates in votes.items():
        # A group of registers that synthesis gates once may be split over several gates of equal
        # enable in the routed netlist, where the inference cut it at other bits. The gate of most
        # registers then stands for them all.
        if len(old_gates) != 1:
            enables = set()
            for kind, name in old_gates:
                enable = routed.instances[name][1].get("ENA") if kind == "gate" else None
                enables.add(routed.value.get(enable) if enable is not None else None)
            if len(enables) != 1 or None in enables:
                fail(f"the registers of {new_gate} have several clocks in the routed netlist: {dict(old_gates)}")
            print(f"eco_patch: the registers of {new_gate[1]} sit behind {len(old_gates)} gates of equal enable "
                  f"in the routed netlist: {sorted(name for _, name in old_gates)}")
        old_gate = max(old_gates, key=lambda gate: (old_gates[gate], gate))
        if new_gate[0] != old_gate[0]:
            fail(f"the clock gating of the registers of {new_gate} changed")
        if new_gate[0] == "gate":
            gate_map[new_gate[1]] = old_gate[1]
    print(f"eco_patch: {len(gate_map)} clock gates paired by their registers")

    # Name the clock gating that each spare flop must take
    # The chain runs from the register toward the clock port and lists each clock gate on the way,
    # in the routed netlist's names.
    def gating_chain(netlist, net, names=None):
        chain = []
        for _ in range(256):
            if net not in netlist.driver:
                return chain + [("port", net)]
            driver, _ = netlist.driver[net]
            kind = netlist.kind(driver)
            if kind == "gate":
                chain.append(("gate", names.get(driver, driver) if names is not None else driver))
                net = netlist.instances[driver][1].get("CLK")
                continue
            inputs = netlist.inputs(driver)
            if kind != "logic" or len(inputs) != 1:
                return chain + [("cell", driver)]
            net = next(iter(inputs.values()))
        fail(f"a clock chain from {net} runs through more than 256 cells")

    spare_clocks = {}
    for name in sorted(spare_flops):
        chain = gating_chain(synth, synth.instances[name][1].get("CLK"), gate_map)
        for kind, gate in chain:
            if kind == "gate" and gate not in routed.instances:
                fail(f"clock gate {gate} of spare flop {name} has no partner in the routed netlist")
        spare_clocks[name] = chain
        print(f"eco_patch: spare flop {name} takes a clock gated by {[gate for _, gate in chain]}")

    # Classify both netlists by structure
    routed_class, index = classify(routed)
    synth_class, _ = classify(synth, index)
    class_net = {}
    class_nets = defaultdict(list)
    for net in sorted(routed_class, key=lambda net: (net not in routed.driver or is_buffer(routed.instances[routed.driver[net][0]][0]), net)):
        class_net.setdefault(routed_class[net], net)
        class_nets[routed_class[net]].append(net)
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

    # Index the routed nets by value
    # A net that is 1 or 0 in only a few patterns could share its value with another function
    # by chance, so only nets with at least BALANCE ones and zeros count. The patched netlist is
    # simulated again on other patterns below, and equivalence proves the result.
    value_net = {}
    value_nets = defaultdict(list)
    if arguments.match_values:
        for net in sorted(routed.driver, key=lambda net: (is_buffer(routed.instances[routed.driver[net][0]][0]), net)):
            if routed.kind(routed.driver[net][0]) == "logic" and balanced(routed.value[net]):
                value_net.setdefault(routed.value[net], net)
                value_nets[routed.value[net]].append(net)
        print(f"eco_patch: {len(value_net)} routed nets indexed by value")
    by_value = {"equal": 0, "inverse": 0}

    # Copy the new logic from each changed input back to nets with a twin
    new_cells = []
    new_nets = []
    connections = []
    resolved = {}
    equivalents = {}

    def cell_name(name):
        return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name.replace("\\", ""))

    def resolve(net):
        if net in resolved:
            return resolved[net]
        found = synth_class.get(net)
        if found is not None and found in class_net:
            resolved[net] = class_net[found]
            equivalents[resolved[net]] = class_nets[found]
            return resolved[net]
        value = synth.value.get(net)
        if value_net and value is not None and balanced(value):
            if value in value_net:
                by_value["equal"] += 1
                resolved[net] = value_net[value]
                equivalents[resolved[net]] = value_nets[value]
                return resolved[net]
            if value ^ MASK in value_net:
                by_value["inverse"] += 1
                new_name = f"{PREFIX}inverse{by_value['inverse']}"
                net_name = f"{PREFIX}net{len(new_nets)}"
                new_nets.append(net_name)
                new_cells.append((new_name, arguments.inverter))
                connections.append((new_name, "Y", net_name))
                connections.append((new_name, "A", value_net[value ^ MASK]))
                equivalents[value_net[value ^ MASK]] = value_nets[value ^ MASK]
                resolved[net] = net_name
                return net_name
        if arguments.rectify and net in synth.driver and synth.kind(synth.driver[net][0]) == "logic":
            patched = rectify_net(net)
            if patched is not None:
                resolved[net] = patched
                return patched
        if net not in synth.driver:
            fail(f"net {net} of the new netlist has no driver and no twin")
        name, pin = synth.driver[net]
        master, _ = synth.instances[name]
        if name in spare_flops:
            net_name = f"{PREFIX}net{len(new_nets)}"
            new_nets.append(net_name)
            resolved[net] = net_name
            connections.append((name, pin, net_name))
            return net_name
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

    # Count the cells that resolve would copy for a net
    def cone_cost(net, memo):
        if net in memo:
            return memo[net]
        cells = frozenset()
        found = synth_class.get(net)
        value = synth.value.get(net)
        if net in resolved or (found is not None and found in class_net):
            pass
        elif value_net and value is not None and balanced(value) and value in value_net:
            pass
        elif value_net and value is not None and balanced(value) and value ^ MASK in value_net:
            cells = frozenset([("inverse", net)])
        elif net in synth.driver and synth.driver[net][0] not in spare_flops:
            name = synth.driver[net][0]
            if synth.kind(name) != "logic":
                cells = None
            else:
                parts = [cone_cost(input_net, memo) for input_net in synth.inputs(name).values()]
                cells = None if any(part is None for part in parts) else frozenset([name]).union(*parts)
        memo[net] = cells
        return cells

    # Rectify a changed input at its old net where that is smaller
    # The new value may be the old one with a term added (OR) or taken away (AND). The term is then
    # a net of the new cone or a routed net, and only its cone and one gate are copied. Each
    # candidate is judged by simulation here, and equivalence proves the result.
    rectified = {}
    if arguments.rectify:
        memo = {}
        candidates_routed = [(net, routed.value[net]) for net in value_net.values()]
        for (name, pin), net in changed:
            old_net = routed.instances[name][1][pin]
            if name in spare_flops or old_net in CONSTANTS or old_net not in routed.value:
                continue
            old_value = routed.value[old_net]
            new_value = synth.value[net]
            whole = cone_cost(net, memo)
            if whole is None:
                continue
            best = (len(whole), None, None, None)
            seen = set()
            queue = [net]
            while queue and len(seen) < 5000:
                current = queue.pop()
                if current in seen or current not in synth.value:
                    continue
                seen.add(current)
                if current in synth.driver and synth.kind(synth.driver[current][0]) == "logic":
                    queue.extend(synth.inputs(synth.driver[current][0]).values())
                cost = cone_cost(current, memo)
                if cost is None:
                    continue
                value = synth.value[current]
                for operation, inverted in (("or", False), ("and", False), ("or", True), ("and", True)):
                    term = value ^ MASK if inverted else value
                    result = old_value | term if operation == "or" else old_value & term
                    extra = len(cost) + 1 + (1 if inverted else 0)
                    if result == new_value and extra < best[0]:
                        best = (extra, operation, inverted, ("synth", current))
            for routed_net, value in candidates_routed:
                for operation, inverted in (("or", False), ("and", False), ("or", True), ("and", True)):
                    term = value ^ MASK if inverted else value
                    result = old_value | term if operation == "or" else old_value & term
                    extra = 1 + (1 if inverted else 0)
                    if result == new_value and extra < best[0]:
                        best = (extra, operation, inverted, ("routed", routed_net))
            if best[1] is not None:
                rectified[(name, pin)] = best
                print(f"eco_patch: {name}/{pin} is its old net {best[1]} {'inverse of ' if best[2] else ''}"
                      f"{best[3][0]} net {best[3][1]}: {best[0]} cells for {len(whole)}")

    # Rectify a net of the new cone at the nearest routed net
    # The routed net closest in value from below (for an added term) or above (for a term taken
    # away) is the base, and the term is a routed net or a net of the new cone.
    routed_values = [(net, routed.value[net]) for net in value_net.values()] if arguments.rectify else []
    cone_memo = {}

    def rectify_net(net):
        value = synth.value[net]
        whole = cone_cost(net, cone_memo)
        if whole is None or len(whole) <= 1:
            return None
        below = max(((bin(other).count("1"), base) for base, other in routed_values
                     if other & ~value & MASK == 0 and other != value), default=None)
        above = min(((bin(other).count("1"), base) for base, other in routed_values
                     if value & ~other & MASK == 0 and other != value), default=None)
        best = (len(whole), None)
        for operation, found in (("or", below), ("and", above)):
            if found is None:
                continue
            base = found[1]
            base_value = routed.value[base]
            terms = [(1, ("routed", other)) for other, _ in routed_values]
            seen = set()
            queue = list(synth.inputs(synth.driver[net][0]).values())
            while queue and len(seen) < 3000:
                current = queue.pop()
                if current in seen or current not in synth.value:
                    continue
                seen.add(current)
                if current in synth.driver and synth.kind(synth.driver[current][0]) == "logic":
                    queue.extend(synth.inputs(synth.driver[current][0]).values())
                cost = cone_cost(current, cone_memo)
                if cost is not None:
                    terms.append((len(cost) + 1, ("synth", current)))
            for cost, term in terms:
                if cost >= best[0]:
                    continue
                term_value = routed.value[term[1]] if term[0] == "routed" else synth.value[term[1]]
                for inverted in (False, True):
                    candidate = term_value ^ MASK if inverted else term_value
                    result = base_value | candidate if operation == "or" else base_value & candidate
                    if result == value and cost + inverted < best[0]:
                        best = (cost + inverted, (operation, base, term, inverted))
        if best[1] is None:
            return None
        operation, base, (kind, term_net), inverted = best[1]
        print(f"eco_patch: net {net} is routed net {base} {operation} {'inverse of ' if inverted else ''}"
              f"{kind} net {term_net}: {best[0]} cells for {len(whole)}")
        term = resolve(term_net) if kind == "synth" else term_net
        return gate_term(operation, base, term, inverted)

    def gate_term(operation, base, term, inverted):
        if inverted:
            new_name = f"{PREFIX}rectify_inverse{len(new_cells)}"
            net_name = f"{PREFIX}net{len(new_nets)}"
            new_nets.append(net_name)
            new_cells.append((new_name, arguments.inverter))
            connections.append((new_name, "Y", net_name))
            connections.append((new_name, "A", term))
            term = net_name
        new_name = f"{PREFIX}rectify{len(new_cells)}"
        net_name = f"{PREFIX}net{len(new_nets)}"
        new_nets.append(net_name)
        new_cells.append((new_name, arguments.or_cell if operation == "or" else arguments.and_cell))
        connections.append((new_name, "Y", net_name))
        connections.append((new_name, "A", base))
        connections.append((new_name, "B", term))
        return net_name

    def rectify(name, pin, net):
        extra, operation, inverted, (kind, term_net) = rectified[(name, pin)]
        term = resolve(term_net) if kind == "synth" else term_net
        return gate_term(operation, routed.instances[name][1][pin], term, inverted)

    sys.setrecursionlimit(200000)
    rewired = [(name, pin, rectify(name, pin, net) if (name, pin) in rectified else resolve(net))
               for (name, pin), net in changed]
    if arguments.match_values:
        print(f"eco_patch: {by_value['equal']} nets take a routed twin of equal value, "
              f"{by_value['inverse']} one of inverse value")

    # Sweep the routed logic that the rewiring leaves without loads
    loads = defaultdict(int)
    for net, pins in routed.loads.items():
        loads[net] = len(pins)
    for port, direction in routed.ports.items():
        if direction == "output":
            loads[port] += 1
    new_masters = dict(new_cells)
    for cell, pin, net in connections:
        master = new_masters.get(cell) or routed.instances[cell][0]
        if pin not in synth.library[master]["pins"] or synth.library[master]["pins"][pin]["direction"] != "output":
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

    # Simulate both again on other patterns
    # Twins of equal value and rectified terms were chosen on the first patterns, so a match by
    # chance shows here.
    if arguments.match_values or arguments.rectify:
        SALT = "second patterns "
        synth_again = Netlist("new netlist", library, held, (synth_ports, synth_instances))
        check_again = Netlist("patched netlist", library, held, (routed.ports, patched))
        wrong = []
        for (name, pin), net in new_sinks.items():
            if name != "port" and synth.kind(name) == "gate":
                if pin == "SE":
                    continue
                name = gate_map.get(name, name)
            if check_again.value[check_sinks[(name, pin)]] != synth_again.value[net]:
                wrong.append(f"{name}/{pin}")
        if wrong:
            fail(f"on the second patterns the patched netlist differs at {len(wrong)} inputs, first {wrong[:5]}")
        print(f"eco_patch: on second patterns too the patched netlist simulates equal at all {compared} inputs")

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

    # Write the cones for a mapping onto spares
    cones = {
        "routed": arguments.routed,
        "synth": arguments.synth,
        "new_cells": [[name, master] for name, master in new_cells],
        "new_nets": new_nets,
        "connections": [[name, pin, net] for name, pin, net in connections],
        "rewired": [[name, pin, net, routed.instances[name][1][pin]] for name, pin, net in rewired],
        "dead_cells": sorted(removed),
        "pairs": pairs,
        "spare_clocks": {name: [list(item) for item in chain] for name, chain in spare_clocks.items()},
        "equivalents": {net: nets for net, nets in sorted(equivalents.items()) if len(nets) > 1},
    }
    with open(os.path.join(arguments.out, "cones.json"), "w") as handle:
        json.dump(cones, handle, indent=1)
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
