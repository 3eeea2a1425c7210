#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import check_floorplan  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/regnitz_rrg_scan_tb.sv"
BENCH_TOP = "regnitz_rrg_scan_tb"
CHAIN_COUNT = 16
WINDOW = 512
INVERTING = ("INV", "CKINV")
BUFFERING = ("BUF", "HB", "CKBUF")
SHIFT_LINE = re.compile(r"^shift (\d+) ([01xzXZ]{16}) ([01xzXZ]{16})$")


class ScanError(Exception):
    pass


def progress(text):
    print(f"scan_shift: {text}", flush=True)


# Chains in the netlist

def output_pins(design):
    settings = check_floorplan.read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
    lefs = settings["cell_lefs"].split()
    lefs += [f"{settings['platform_dir']}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    masters = check_floorplan.read_lef(lefs)
    outputs = {}
    for master, _ in design["instances"].values():
        if master not in outputs:
            if master not in masters:
                raise ScanError(f"no LEF view of {master}")
            outputs[master] = {pin for pin, data in masters[master]["pins"].items() if data["direction"] == "OUTPUT"}
    return outputs


def trace_chains(design):
    outputs = output_pins(design)
    drivers = {}
    for name, (master, pins) in design["instances"].items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
    scan_flops = {name for name, (_, pins) in design["instances"].items() if "SI" in pins}

    # Walk each chain back from its output port
    chains = []
    seen = set()
    for index in range(CHAIN_COUNT):
        net = f"scan_out[{index}]"
        if design["ports"].get(net) != "output":
            raise ScanError(f"the netlist has no output port {net}")
        flops = 0
        inversions = 0
        while net != f"scan_in[{index}]":
            if net in design["assigns"]:
                net = design["assigns"][net]
                continue
            if design["ports"].get(net) == "input":
                raise ScanError(f"chain {index} starts at port {net}, not scan_in[{index}]")
            if net not in drivers:
                raise ScanError(f"chain {index}: net {net} has no driver")
            name, pin = drivers[net]
            master, pins = design["instances"][name]
            if name in scan_flops:
                if name in seen:
                    raise ScanError(f"chain {index} reaches {name} a second time")
                seen.add(name)
                flops += 1
                inversions += pin == "QN"
                net = pins["SI"]
            elif master.startswith(INVERTING):
                inversions += 1
                net = pins["A"]
            elif master.startswith(BUFFERING):
                net = pins["A"]
            else:
                raise ScanError(f"chain {index} passes through {master} {name} at pin {pin}")
        chains.append((flops, inversions % 2 == 1))
        progress(f"chain {index:2d}: {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    if seen != scan_flops:
        raise ScanError(f"{len(scan_flops - seen)} of {len(scan_flops)} scan flops are on no chain")
    progress(f"{len(seen)} scan flops on {CHAIN_COUNT} chains")
    return chains


# Simulation

def write_file_list(netlist_file, work):
    cells = os.path.join(work, "cells.v")
    cell_models.write_models(cell_models.KIT_FOLDER, [os.path.join(ROOT, "tb", "cells")], cells)
    files = [os.path.join(ROOT, BENCH), os.path.abspath(netlist_file), cells]
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    for path in files:
        if not os.path.isfile(path):
            raise ScanError(f"missing file {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return file_list


def simulate(simulator, file_list, cycles, work, timeout):
    log = os.path.join(work, "shift.log")
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(simulator) + ["--top", BENCH_TOP, "--files", file_list, "--log", log, f"+cycles={cycles}"]
    progress(f"shifting {cycles} cycles: {' '.join(command)}")
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=timeout)
    except FileNotFoundError:
        raise ScanError(f"simulator script {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation still running after {timeout} s")
    for line in result.stdout.splitlines():
        progress(line)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-10:] if os.path.isfile(log) else []
        raise ScanError(f"simulation failed with exit {result.returncode}: {' | '.join(tail)}")
    return log


def read_shifts(log, cycles):
    rows = []
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SHIFT_LINE.match(line)
            if match:
                if int(match.group(1)) != len(rows):
                    raise ScanError(f"shift line out of order: {line}")
                # Bit 15 is printed first, so turn the words round to index them by chain
                rows.append((match.group(2)[::-1].lower(), match.group(3)[::-1].lower()))
            elif line == "scan: done":
                done = True
            elif not line.startswith("scan: "):
                raise ScanError(f"unparsed line in {log}: {line[:120]}")
    if not done or len(rows) != cycles:
        raise ScanError(f"{log} holds {len(rows)} of {cycles} shifts and {'an' if done else 'no'} end")
    return rows


def check_chain(index, rows, flops, inverted):
    bits_in = "".join(row[0][index] for row in rows)
    bits_out = "".join(row[1][index] for row in rows)
    flipped = bits_in.translate(str.maketrans("01", "10"))
    expected = flipped if inverted else bits_in
    window = len(rows) - flops
    if window < WINDOW:
        raise ScanError(f"chain {index}: only {window} shifts after the chain length, too few to decide")
    unknown = sum(1 for bit in bits_out[flops:] if bit not in "01")
    if bits_out[flops:] == expected[:window]:
        # The same data at another delay would leave the length undecided
        others = [delay for delay in range(1, len(rows) - WINDOW) if delay != flops
                  and bits_out[delay:] in (bits_in[:len(rows) - delay], flipped[:len(rows) - delay])]
        if others:
            raise ScanError(f"chain {index}: the pattern also fits a delay of {others[0]}, undecided")
        return True, f"flushes after {flops} shifts, {'inverted' if inverted else 'not inverted'}"

    # Say what came out instead
    for delay in range(0, len(rows) - WINDOW):
        for polarity, reference in (("not inverted", bits_in), ("inverted", flipped)):
            if bits_out[delay:] == reference[:len(rows) - delay]:
                return False, f"pattern out after {delay} shifts, {polarity}, where {flops} flops " \
                              f"{'invert' if inverted else 'do not invert'} it"
    return False, f"pattern never comes out whole ({unknown} unknown bits after {flops} shifts)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    arguments = parser.parse_args()
    if not arguments.simulator:
        raise ScanError("no simulation script: give --simulator or set SIMULATE")
    if not os.path.isfile(arguments.netlist):
        raise ScanError(f"missing netlist {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)

    progress(f"reading {arguments.netlist}")
    design = netlist.read_netlist(arguments.netlist)
    chains = trace_chains(design)

    cycles = max(flops for flops, _ in chains) + WINDOW
    file_list = write_file_list(arguments.netlist, arguments.work)
    log = simulate(arguments.simulator, file_list, cycles, arguments.work, arguments.timeout)
    rows = read_shifts(log, cycles)

    failures = 0
    for index, (flops, inverted) in enumerate(chains):
        passed, text = check_chain(index, rows, flops, inverted)
        failures += not passed
        progress(f"chain {index:2d}: {'' if passed else 'FAIL '}{text}")
    if failures:
        progress(f"FAIL {failures} of {CHAIN_COUNT} chains do not flush")
        return 1
    lengths = sorted({flops for flops, _ in chains})
    progress(f"all {CHAIN_COUNT} chains flush, lengths {', '.join(map(str, lengths))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, netlist.NetlistError, check_floorplan.CheckError, cell_models.ModelError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
