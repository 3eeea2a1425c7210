#!/usr/bin/env python3
"""Distance from each port group to its registers"""

import argparse
import fnmatch
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

GROUPS = {
    "composite": ["composite_*"],
    "symbol": ["symbol_*"],
    "residual": ["residual_*"],
    "apb": ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"],
    "scan": ["scan_in*", "scan_out*"],
}
DEPTH = 4


def progress(text):
    print(f"port_distance: {text}", flush=True)


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.sinks = {}
        self.drivers = {}
        self.pin_nets = {}
        self.nets_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.nets_of[(inst, pin)] = net
                if inst == "PIN":
                    self.pin_nets[pin] = net
                    if design["pins"][pin]["direction"] == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                if self.pins(inst)[pin]["direction"] == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def pins(self, inst):
        return self.masters[self.design["components"][inst]["master"]]["pins"]

    def is_register(self, inst):
        master = self.masters[self.design["components"][inst]["master"]]
        return "CLK" in master["pins"] or master["class"] == "BLOCK"

    def centre(self, inst):
        component = self.design["components"][inst]
        master = self.masters[component["master"]]
        units = self.design["units"]
        return component["x"] / units + master["width"] / 2, component["y"] / units + master["height"] / 2

    def forward(self, net, depth):
        found = set()
        for inst, _ in self.sinks.get(net, []):
            if self.is_register(inst):
                found.add(inst)
            elif depth > 0:
                for pin, view in self.pins(inst).items():
                    if view["direction"] == "OUTPUT" and (inst, pin) in self.nets_of:
                        found |= self.forward(self.nets_of[(inst, pin)], depth - 1)
        return found

    def backward(self, net, depth):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return set()
        inst = driver[0]
        if self.is_register(inst):
            return {inst}
        if depth == 0:
            return set()
        found = set()
        for pin, view in self.pins(inst).items():
            if view["direction"] == "INPUT" and view["use"] == "SIGNAL" and (inst, pin) in self.nets_of:
                found |= self.backward(self.nets_of[(inst, pin)], depth - 1)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    arguments = parser.parse_args()

    settings = check_floorplan.read_settings(arguments.settings, ["tech_lef", "cell_lefs", "platform_dir",
                                                                  "macro_masters"])
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
    lefs += [f"{settings['platform_dir']}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    masters = check_floorplan.read_lef(lefs)
    design = check_floorplan.read_def(arguments.def_file)
    netlist = Netlist(design, masters)
    units = design["units"]

    # Follow each port through up to DEPTH gates to its registers
    for group, patterns in GROUPS.items():
        distances = []
        registers = set()
        for port, pin in design["pins"].items():
            if pin["special"] or not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                continue
            x, y = pin["placed"][0] / units, pin["placed"][1] / units
            net = netlist.pin_nets.get(port)
            if pin["direction"] == "INPUT":
                found = netlist.forward(net, DEPTH)
            else:
                found = netlist.backward(net, DEPTH)
            for inst in found:
                centre_x, centre_y = netlist.centre(inst)
                distances.append(abs(centre_x - x) + abs(centre_y - y))
                registers.add(inst)
        if not distances:
            progress(f"FAIL no register found behind the {group} ports")
            return 1
        progress(f"{group:10s} {len(registers):4d} registers, distance mean {statistics.mean(distances):6.1f} um, "
                 f"max {max(distances):6.1f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (check_floorplan.CheckError, OSError, KeyError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
