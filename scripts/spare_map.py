#!/usr/bin/env python3
"""Spare cells for a metal-only ECO"""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
WIDTH = 2048
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"spare_map: FAIL {message}")
    sys.exit(1)


# Placement from the DEF
def read_def_places(path):
    units = 1000
    places = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("PINS "):
                    section = "PINS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if not fields or fields[0] != "-":
                continue
            name = fields[1]
            match = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(fields))
            if not match:
                continue
            point = (int(match.group(1)) / units, int(match.group(2)) / units)
            if section == "COMPONENTS":
                places[name] = (fields[2], point)
            else:
                pins[name] = point
    if not places:
        fail(f"{path} has no placed components")
    return places, pins


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Spare inventory
def spare_inventory(routed, places):
    """Free spares by kind, with their cluster and tie net"""
    spares = {}
    for name, (master, pins) in routed.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        tie = f"spare_c{match.group(1)}_tie_lo"
        if name not in places:
            fail(f"spare {name} is not placed in the DEF")
        inputs_tied = all(net == tie for pin, net in pins.items() if pin not in ("Y", "QN", "Q", "CON", "SN"))
        outputs_open = not any(pin in ("Y", "QN", "Q", "CON", "SN") for pin in pins)
        spares[name] = {
            "master": master,
            "kind": match.group(2),
            "cluster": int(match.group(1)),
            "tie": tie,
            "place": places[name][1],
            "free": inputs_tied and outputs_open,
        }
    if not spares:
        fail("the routed netlist has no spare cells")
    return spares


def pair_registers(arguments):
    """Choose a spare flop for each register that the patch adds"""
    library = eco_patch.read_liberty(arguments.liberty)
    _, synth = eco_patch.read_netlist(arguments.synth)
    _, routed = eco_patch.read_netlist(arguments.routed)
    places, _ = read_def_places(arguments.def_file)
    spares = spare_inventory(routed, places)
    new_registers = sorted(name for name, (master, _) in synth.items()
                           if library.get(master, {}).get("kind") == "state" and name not in routed)
    if not new_registers:
        fail("the new netlist adds no register, so no spare flop is needed")
    print(f"spare_map: {len(new_registers)} new registers, "
          f"{sum(1 for spare in spares.values() if spare['kind'] == 'flop' and spare['free'])} free spare flops")

    def is_state(master):
        return library.get(master, {}).get("kind") in ("state", "macro")

    # Index the new netlist by net
    on_net = defaultdict(list)
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            on_net[net].append(name)

    # Find the placed registers and macros near each new register
    # A breadth-first walk over nets stops at registers. Those that the routed layout has give the
    # register's neighbourhood, and the spare flop nearest their centre takes its place.
    used = set()
    lines = []
    for register in new_registers:
        if register not in synth:
            fail(f"new register {register} is not in {arguments.synth}")
        seen = {register}
        frontier = [register]
        anchors = []
        for _ in range(arguments.depth):
            following = []
            for name in frontier:
                for net in synth[name][1].values():
                    if net in ("clk",) or len(on_net[net]) > 64:
                        continue
                    for other in on_net[net]:
                        if other in seen:
                            continue
                        seen.add(other)
                        if is_state(synth[other][0]):
                            if other in places and not SPARE.match(other):
                                anchors.append(places[other][1])
                        else:
                            following.append(other)
            frontier = following
        centre = centroid(anchors)
        if centre is None:
            fail(f"no placed register lies within {arguments.depth} levels of {register}")
        free = sorted((distance(spare["place"], centre), name) for name, spare in spares.items()
                      if spare["kind"] == "flop" and spare["free"] and name not in used)
        if not free:
            fail(f"no free spare flop is left for {register}")
        chosen = free[0][1]
        used.add(chosen)
        print(f"spare_map: {register} takes {chosen} at {spares[chosen]['place']}, "
              f"{free[0][0]:.1f} um from the centre of {len(anchors)} neighbours")
        lines.append(f"{register} {chosen}\n")
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/spare_map.py pair, do not edit by hand\n")
        handle.writelines(lines)


# Functions of the Liberty cells as Verilog
def verilog_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\s+", " ", text).strip()


def evaluate_cell(library, master, values):
    result = {}
    for pin, entry in library[master]["pins"].items():
        if entry["direction"] == "output" and "evaluate" in entry:
            result[pin] = entry["evaluate"](values)
    return result


def simulate(cells, order, leaves, library):
    """Values of every net of a small combinational netlist"""
    value = dict(leaves)
    for name in order:
        master, pins = cells[name]
        inputs = {pin: value[net] for pin, net in pins.items()
                  if library[master]["pins"][pin]["direction"] != "output"}
        for pin, result in evaluate_cell(library, master, inputs).items():
            value[pins[pin]] = result
    return value


def topological(cells, library):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if library[master]["pins"][pin]["direction"] == "output":
                driver[net] = name
    order = []
    state = {}

    def visit(name):
        if state.get(name) == 2:
            return
        if state.get(name) == 1:
            fail(f"the patch has a combinational loop through {name}")
        state[name] = 1
        master, pins = cells[name]
        for pin, net in pins.items():
            if library[master]["pins"][pin]["direction"] != "output" and net in driver:
                visit(driver[net])
        state[name] = 2
        order.append(name)

    for name in sorted(cells):
        visit(name)
    return order


def read_mapped(path):
    with open(path) as handle:
        text = handle.read()
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+?)\s*;", text):
        aliases[eco_patch.database_name(left)] = eco_patch.database_name(right)
    text = re.sub(r"\bassign\s+[^;]*;", "", text)
    path_copy = path + ".cells"
    with open(path_copy, "w") as handle:
        handle.write(text)
    ports, cells = eco_patch.read_netlist(path_copy)
    return ports, cells, aliases


def map_patch(arguments):
    library = eco_patch.read_liberty(arguments.liberty)
    with open(arguments.cones) as handle:
        cones = json.load(handle)
    _, routed = eco_patch.read_netlist(arguments.routed)
    places, port_places = read_def_places(arguments.def_file)
    spares = spare_inventory(routed, places)
    os.makedirs(arguments.work, exist_ok=True)
    pairs = cones["pairs"]
    spare_flops = set(pairs.values())

    # Gather the patch as a netlist of its own
    # Its inputs are the routed nets and spare flop outputs that the cones read, and its outputs
    # are the nets that the changed register inputs take.
    cells = {}
    for name, master in cones["new_cells"]:
        cells[name] = (master, {})
    spare_outputs = {}
    for name, pin, net in cones["connections"]:
        if name in cells:
            cells[name][1][pin] = net
        elif name in spare_flops:
            spare_outputs[net] = (name, pin)
        else:
            fail(f"connection {name}/{pin} is neither a new cell nor a spare flop")
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if library[master]["pins"][pin]["direction"] == "output":
                driven[net] = name
    read = set()
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if library[master]["pins"][pin]["direction"] != "output":
                read.add(net)
    targets = sorted({net for _, _, net, _ in cones["rewired"]})
    leaves = sorted((read | set(targets)) - set(driven))
    routed_nets = {net for _, pins in routed.values() for net in pins.values()}
    for net in leaves:
        if net not in spare_outputs and net not in routed_nets and net not in eco_patch.CONSTANTS:
            fail(f"leaf net {net} of the patch is not in the routed netlist")

    def port_name(net, prefix):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    names = {}
    for net in leaves:
        names[net] = port_name(net, "in_")
    for net in targets:
        names.setdefault(net, port_name(net, "out_"))
    wires = sorted(set(driven) - set(targets))
    for net in wires:
        names[net] = port_name(net, "w_")
    patch_v = os.path.join(arguments.work, "patch.v")
    with open(patch_v, "w") as handle:
        handle.write("// Generated by scripts/spare_map.py from the ECO's cones, do not edit by hand\n")
        inputs = [names[net] for net in leaves if net not in targets]
        outputs = [names[net] for net in targets]
        handle.write(f"module eco_patch ({', '.join(inputs + outputs)});\n")
        for port in inputs:
            handle.write(f"  input {port};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for net in wires:
            handle.write(f"  wire {names[net]};\n")
        for name in sorted(cells):
            master, pins = cells[name]
            for pin, net in pins.items():
                entry = library[master]["pins"][pin]
                if entry["direction"] != "output":
                    continue
                function = verilog_function(entry["function"])
                function = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                                  lambda match: names[pins[match.group(1)]] if match.group(1) in pins else match.group(1),
                                  function)
                handle.write(f"  assign {names[net]} = {function};\n")
        for net in targets:
            if net in leaves:
                fail(f"changed input takes routed net {net} without new logic, which this script does not map")
        handle.write("endmodule\n")
    print(f"spare_map: patch of {len(cells)} cells, {len(leaves)} inputs and {len(targets)} outputs "
          f"written to {patch_v}")

    # Map the patch onto the spare types
    kinds = sorted({spare["master"] for spare in spares.values() if spare["kind"] != "flop"})
    allowed = os.path.join(arguments.work, "spare_masters.txt")
    with open(allowed, "w") as handle:
        handle.write("".join(f"{master}\n" for master in kinds))
    mapped_v = os.path.join(arguments.work, "mapped.v")
    command = arguments.mapper + [patch_v, mapped_v, allowed]
    print(f"spare_map: mapping onto {len(kinds)} spare types: {' '.join(command)}")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.work, "mapper.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(mapped_v):
        print(result.stdout[-2000:])
        fail(f"the mapper failed with exit code {result.returncode}")
    _, mapped, aliases = read_mapped(mapped_v)
    for name, (master, _) in mapped.items():
        if master not in kinds:
            fail(f"mapped cell {name} is a {master}, which no spare is")

    # Compare the mapped patch with the cones on random inputs
    back = {name: net for net, name in names.items()}
    generator = random.Random(arguments.seed)
    leaf_values = {names[net]: generator.getrandbits(WIDTH) for net in leaves if net not in targets}
    cone_values = simulate({name: (master, {pin: names[net] for pin, net in pins.items()})
                            for name, (master, pins) in cells.items()},
                           topological({name: (master, {pin: names[net] for pin, net in pins.items()})
                                        for name, (master, pins) in cells.items()}, library),
                           leaf_values, library)
    mapped_values = simulate(mapped, topological(mapped, library), leaf_values, library)
    for alias, source in aliases.items():
        mapped_values[alias] = mapped_values.get(source, leaf_values.get(source))
    for net in targets:
        port = names[net]
        if mapped_values.get(port) != cone_values.get(port):
            fail(f"the mapped patch differs from the cones at {net}")
    print(f"spare_map: the mapped patch of {len(mapped)} spare gates simulates equal to the cones "
          f"at all {len(targets)} outputs")

    # Nets of the mapped patch in the routed names
    mapped_nets = {}
    new_nets = []
    for name, (master, pins) in mapped.items():
        for pin, port in pins.items():
            if port in back:
                mapped_nets[(name, pin)] = back[port]
            elif port in aliases and aliases[port] in back:
                mapped_nets[(name, pin)] = back[aliases[port]]
            else:
                net = f"{arguments.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', port)}"
                mapped_nets[(name, pin)] = net
                if net not in new_nets:
                    new_nets.append(net)
    # Positions of the pins on each routed net
    net_points = defaultdict(list)
    for name, (master, pins) in routed.items():
        if name not in places:
            continue
        for pin, net in pins.items():
            net_points[net].append(places[name][1])
    for port, point in port_places.items():
        net_points[port].append(point)
    rewired_points = {}
    for name, pin, net, _ in cones["rewired"]:
        if name in places:
            rewired_points.setdefault(net, []).append(places[name][1])

    # Slack of the routed nets, where the stage measured it
    slack = {}
    if arguments.slack and os.path.exists(arguments.slack):
        with open(arguments.slack) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    try:
                        slack[fields[0]] = float(fields[1])
                    except ValueError:
                        fail(f"{arguments.slack}: cannot read line '{line.strip()}'")

    # Place each spare flop's output first
    # A spare flop's QN joins the patch as an input, at the flop's own place.
    known = defaultdict(list)
    for net, (flop, _) in spare_outputs.items():
        known[net].append(spares[flop]["place"])
    for net in set(mapped_nets.values()):
        if net in net_points and net not in spare_outputs:
            known[net].extend(net_points[net])
    for net, points in rewired_points.items():
        known[net].extend(points)
    for name, _, net, _ in cones["rewired"]:
        if name in spare_flops:
            known[net].append(spares[name]["place"])

    # Give each gate the nearest free spare of its type, the timing-critical end first
    # A gate's aim is the centre of the pins that it joins; a pin on a net with little setup slack
    # counts more, so that the new load on such a net stays short. Gates whose nets have no known
    # pin yet wait until their neighbours are placed.
    def net_weight(net):
        value = slack.get(net)
        if value is None:
            return 1.0
        return 1.0 + max(0.0, (arguments.critical_ps - value) / 10.0)

    def gate_key(name):
        nets = [mapped_nets[(name, pin)] for pin in mapped[name][1]]
        worst = min((slack.get(net, math.inf) for net in nets), default=math.inf)
        return (worst, name)

    # Ways to build each spare type from others
    # A cluster holds one AND2, OR2, NOR2, AO22 and AOI22 but two NAND2 and two INV, so a gate may
    # take its complement and an inverter, or an inverter a NAND2 with its inputs joined, where
    # that keeps it nearer its aim. "*" is the net between the two cells.
    kind_of = {spare["master"]: spare["kind"] for spare in spares.values()}
    master_of = {spare["kind"]: spare["master"] for spare in spares.values()}
    recipes = {
        "and2": [[("nand2", {"A": "A", "B": "B", "Y": "*"}), ("inv", {"A": "*", "Y": "Y"})]],
        "or2": [[("nor2", {"A": "A", "B": "B", "Y": "*"}), ("inv", {"A": "*", "Y": "Y"})]],
        "nand2": [[("and2", {"A": "A", "B": "B", "Y": "*"}), ("inv", {"A": "*", "Y": "Y"})]],
        "nor2": [[("or2", {"A": "A", "B": "B", "Y": "*"}), ("inv", {"A": "*", "Y": "Y"})]],
        "ao22": [[("aoi22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "*"}), ("inv", {"A": "*", "Y": "Y"})]],
        "aoi22": [[("ao22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "*"}), ("inv", {"A": "*", "Y": "Y"})]],
        "inv": [[("nand2", {"A": "A", "B": "A", "Y": "Y"})], [("nor2", {"A": "A", "B": "A", "Y": "Y"})]],
    }
    free = defaultdict(lambda: defaultdict(list))
    cluster_place = {}
    for name, spare in spares.items():
        cluster_place.setdefault(spare["cluster"], spare["place"])
        if spare["free"] and spare["kind"] != "flop":
            free[spare["cluster"]][spare["kind"]].append(name)

    assignment = {}
    realized = {}
    waiting = sorted(mapped, key=gate_key)
    for _ in range(len(mapped) + 1):
        progress = False
        for name in list(waiting):
            master, pins = mapped[name]
            points = []
            spread = []
            for pin in pins:
                net = mapped_nets[(name, pin)]
                weight = net_weight(net)
                target = spread if len(known.get(net, [])) > arguments.aim_fanout else points
                for point in known.get(net, []):
                    target.append((point, weight))
            if not points:
                points = spread
            if not points:
                continue
            total = sum(weight for _, weight in points)
            aim = (sum(point[0] * weight for point, weight in points) / total,
                   sum(point[1] * weight for point, weight in points) / total)
            kind = kind_of[master]
            options = [[(kind, {pin: pin for pin in pins})]] + recipes.get(kind, [])
            best = None
            for option in options:
                needed = defaultdict(int)
                for part_kind, _ in option:
                    needed[part_kind] += 1
                for cluster, kinds in free.items():
                    if any(len(kinds[part_kind]) < count for part_kind, count in needed.items()):
                        continue
                    cost = distance(cluster_place[cluster], aim) + arguments.extra_cell_um * (len(option) - 1)
                    if best is None or cost < best[0]:
                        best = (cost, cluster, option)
            if best is None:
                fail(f"no cluster has a free {master} or a way to build one for gate {name}: the spares run short")
            _, cluster, option = best
            parts = []
            inner = f"{arguments.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name)}_inner"
            for part_kind, pin_map in option:
                choices = sorted(free[cluster][part_kind], key=lambda spare: (distance(spares[spare]["place"], aim), spare))
                spare = choices[0]
                free[cluster][part_kind].remove(spare)
                part_pins = {}
                for part_pin, source in pin_map.items():
                    part_pins[part_pin] = inner if source == "*" else ("pin", source)
                parts.append((spare, part_pins))
            assignment[name] = parts[0][0]
            realized[name] = parts
            for pin in pins:
                known[mapped_nets[(name, pin)]].append(spares[parts[0][0]]["place"])
            waiting.remove(name)
            progress = True
        if not waiting:
            break
        if not progress:
            fail(f"{len(waiting)} gates join no net with a known place: {waiting[:5]}")
    built = sum(1 for name, parts in realized.items()
                if len(parts) > 1 or spares[parts[0][0]]["kind"] != kind_of[mapped[name][0]])
    print(f"spare_map: {built} gates built from other spare types to stay near their aim")

    # Take the best copy of each routed net
    # Buffered copies of a signal, and nets of equal function, serve alike. Each spare pin takes
    # the copy with a pin nearest to it, so that a new branch stays short and a large net such as
    # a reset tree keeps its wires, and a copy with little setup slack only when no other serves.
    equivalents = cones.get("equivalents", {})
    copies = 0
    for name, (master, pins) in mapped.items():
        place = spares[assignment[name]]["place"]
        for pin in pins:
            net = mapped_nets[(name, pin)]
            if net not in equivalents:
                continue
            options = [((slack.get(other, math.inf) < arguments.critical_ps,
                         min(distance(point, place) for point in net_points[other]) + 0.1 * len(net_points[other])),
                        other) for other in equivalents[net] if net_points.get(other)]
            if options:
                best = min(options)[1]
                if best != net:
                    copies += 1
                mapped_nets[(name, pin)] = best
    print(f"spare_map: {copies} spare pins take another copy of their routed net")

    # Clock of each spare flop
    clocks = choose_clocks(cones, routed, places, spares, library)

    # Write the edits
    connect = []
    used_gates = []
    for name in sorted(mapped):
        for spare, part_pins in realized[name]:
            used_gates.append(spare)
            for pin in sorted(part_pins):
                target = part_pins[pin]
                net = mapped_nets[(name, target[1])] if isinstance(target, tuple) else target
                connect.append((spare, pin, net))
    for net, (flop, pin) in sorted(spare_outputs.items()):
        connect.append((flop, pin, net))
        if net not in new_nets:
            new_nets.append(net)
    for name, pin, net, _ in cones["rewired"]:
        connect.append((name, pin, net))
    for flop, (leaf, _) in sorted(clocks.items()):
        connect.append((flop, "CLK", leaf))
    for _, _, net in connect:
        if net not in routed_nets and net not in new_nets:
            new_nets.append(net)
    used = sorted(set(used_gates) | spare_flops)
    pins_before = {}
    for name, pin, net in connect:
        pins_before[(name, pin)] = routed[name][1].get(pin) if name in routed else None
    changed_nets = set()
    for (name, pin), net in pins_before.items():
        if net is not None:
            changed_nets.add(net)
    for name, pin, net in connect:
        changed_nets.add(net)
    changed_nets -= set(eco_patch.CONSTANTS)

    edits = os.path.join(arguments.work, "metal_edits.tcl")
    with open(edits, "w") as handle:
        handle.write("# Generated by scripts/spare_map.py, do not edit by hand\n")
        handle.write(f"# Cones {arguments.cones}, routed netlist {arguments.routed}\n\n")
        handle.write("set metal_spares {\n" + "".join(f"  {{{name}}}\n" for name in used) + "}\n")
        handle.write("set metal_new_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n")
        handle.write("set metal_connect {\n" + "".join(f"  {{{{{name}}} {pin} {{{net}}}}}\n"
                                                     for name, pin, net in connect) + "}\n")
        handle.write("set metal_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(changed_nets)) + "}\n")

    with open(os.path.join(arguments.work, "used_spares.txt"), "w") as handle:
        handle.write("# Generated by scripts/spare_map.py, do not edit by hand\n")
        handle.write("".join(f"{name}\n" for name in used))

    # Estimate
    by_type = defaultdict(int)
    for spare in used_gates:
        by_type[spares[spare]["master"]] += 1
    by_cluster = defaultdict(lambda: defaultdict(int))
    for spare in used:
        by_cluster[f"c{spares[spare]['cluster']:02d}"][spares[spare]["kind"]] += 1
    spans = {}
    placed_pins = defaultdict(list)
    for name, pin, net in connect:
        if name in spares:
            placed_pins[net].append(spares[name]["place"])
        elif name in places:
            placed_pins[net].append(places[name][1])
    for net in changed_nets:
        points = list(placed_pins.get(net, []))
        if net in net_points and net not in new_nets:
            points += net_points[net]
        if len(points) > 1:
            spans[net] = (max(p[0] for p in points) - min(p[0] for p in points)) + \
                         (max(p[1] for p in points) - min(p[1] for p in points))
    longest = max(spans.items(), key=lambda item: item[1]) if spans else ("none", 0.0)
    ties = sorted(net for net in changed_nets if net.endswith("_tie_lo"))
    estimate = {
        "gates_by_type": dict(sorted(by_type.items())),
        "gates": len(used_gates),
        "mapped_gates": len(mapped),
        "built_from_other_types": built,
        "flops": len(spare_flops),
        "spares_by_cluster": {cluster: dict(kinds) for cluster, kinds in sorted(by_cluster.items())},
        "pairs": pairs,
        "clock_leaves": {flop: {"net": leaf, "distance_um": round(gap, 1)} for flop, (leaf, gap) in clocks.items()},
        "nets_to_reroute": len(changed_nets),
        "new_nets": len(new_nets),
        "tie_nets": ties,
        "longest_net": {"net": longest[0], "span_um": round(longest[1], 1)},
        "nets_over_20um": sorted(net for net, span in spans.items() if span > 20.0),
        "assignment": {name: [spare for spare, _ in realized[name]] for name in sorted(realized)},
    }
    with open(os.path.join(arguments.work, "metal_estimate.json"), "w") as handle:
        json.dump(estimate, handle, indent=1)
        handle.write("\n")
    lines = [
        f"gates                  {len(used_gates)} spares for {len(mapped)} mapped gates, {built} of them built from other types "
        f"({', '.join(f'{count} {master}' for master, count in sorted(by_type.items()))})",
        f"flops                  {len(spare_flops)}",
        f"clusters used          {len(by_cluster)} ({', '.join(f'{cluster}: ' + ' '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())) for cluster, kinds in sorted(by_cluster.items()))})",
        f"nets to reroute        {len(changed_nets)} ({len(new_nets)} new, {len(ties)} tie nets)",
        f"longest net            {longest[0]} spans {longest[1]:.1f} um (half perimeter)",
    ]
    for flop, (leaf, gap) in sorted(clocks.items()):
        lines.append(f"clock of {flop}  {leaf}, {gap:.1f} um away")
    with open(os.path.join(arguments.work, "metal_estimate.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print("spare_map: " + line)


def choose_clocks(cones, routed, places, spares, library):
    """The nearest clock leaf net whose gating equals that of each spare flop's register"""
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in routed.items():
        for pin, net in pins.items():
            entry = library[master]["pins"].get(pin) or library[master]["pins"].get(pin.split("[")[0])
            if entry is None:
                fail(f"cell {master} has no pin {pin}")
            if entry["direction"] == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin, entry["clock"]))

    def chain_of(net):
        chain = []
        inversions = 0
        for _ in range(256):
            if net not in driver:
                return chain + [["port", net]], inversions
            name, _ = driver[net]
            master, pins = routed[name]
            kind = library[master]["kind"]
            if kind == "gate":
                chain.append(["gate", name])
                net = pins.get("CLK")
                continue
            inputs = [net for pin, net in pins.items() if library[master]["pins"][pin]["direction"] != "output"]
            if kind != "logic" or len(inputs) != 1:
                return chain + [["cell", name]], inversions
            if eco_patch.is_inverter(master):
                inversions += 1
            net = inputs[0]
        fail(f"a clock chain from {net} runs through more than 256 cells")

    leaves = {}
    for net, pins in loads.items():
        flops = [(name, pin) for name, pin, clock in pins
                 if clock and library[routed[name][0]]["kind"] == "state" and not SPARE.match(name)]
        if not flops or net not in driver:
            continue
        leaves[net] = (chain_of(net), [places[name][1] for name, _ in flops if name in places])
    clocks = {}
    for flop, chain in sorted(cones["spare_clocks"].items()):
        wanted = [list(item) for item in chain]
        best = None
        for net, ((leaf_chain, inversions), points) in leaves.items():
            if leaf_chain != wanted or inversions % 2 != 0 or not points:
                continue
            gap = min(distance(point, spares[flop]["place"]) for point in points)
            if best is None or gap < best[1]:
                best = (net, gap)
        if best is None:
            fail(f"no clock leaf net has the gating {wanted} that spare flop {flop} needs")
        clocks[flop] = best
        print(f"spare_map: {flop} takes its clock from leaf {best[0]}, {best[1]:.1f} um away, gated by "
              f"{[name for _, name in wanted]}")
    return clocks


def list_leaves(arguments):
    """Routed nets that the cones read, for their slack"""
    with open(arguments.cones) as handle:
        cones = json.load(handle)
    new_cells = {name for name, _ in cones["new_cells"]}
    new_nets = set(cones["new_nets"])
    nets = set()
    for name, pin, net in cones["connections"]:
        if name in new_cells and net not in new_nets:
            nets.add(net)
    for _, _, _, old_net in cones["rewired"]:
        nets.add(old_net)
    for copies in cones.get("equivalents", {}).values():
        nets.update(copies)
    nets = sorted(net for net in nets if net not in eco_patch.CONSTANTS and not net.endswith("_tie_lo"))
    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{net}\n" for net in nets))
    print(f"spare_map: {len(nets)} routed nets that the cones read written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="spare cells for a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    pair = commands.add_parser("pair", help="choose a spare flop for each new register")
    pair.add_argument("--synth", required=True)
    pair.add_argument("--routed", required=True)
    pair.add_argument("--def", dest="def_file", required=True)
    pair.add_argument("--liberty", nargs="+", required=True)
    pair.add_argument("--depth", type=int, default=3)
    pair.add_argument("--out", required=True)
    mapping = commands.add_parser("map", help="map the cones onto spares and write the edits")
    mapping.add_argument("--cones", required=True)
    mapping.add_argument("--routed", required=True)
    mapping.add_argument("--def", dest="def_file", required=True)
    mapping.add_argument("--liberty", nargs="+", required=True)
    mapping.add_argument("--mapper", nargs="+", required=True, help="command that maps PATCH_V MAPPED_V ALLOWED")
    mapping.add_argument("--slack", help="file of 'NET SLACK_PS' lines for the routed nets")
    mapping.add_argument("--critical-ps", type=float, default=60.0)
    mapping.add_argument("--extra-cell-um", type=float, default=4.0,
                         help="distance that one more cell of a built gate is worth")
    mapping.add_argument("--aim-fanout", type=int, default=8,
                         help="a routed net of more pins counts toward a gate's place only if no other does")
    mapping.add_argument("--prefix", default="eco131_")
    mapping.add_argument("--seed", type=int, default=131)
    mapping.add_argument("--work", required=True)
    leaves = commands.add_parser("leaves", help="list the routed nets that the cones read")
    leaves.add_argument("--cones", required=True)
    leaves.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "pair":
        pair_registers(arguments)
    elif arguments.command == "leaves":
        list_leaves(arguments)
    else:
        map_patch(arguments)


if __name__ == "__main__":
    main()
