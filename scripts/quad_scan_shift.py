#!/usr/bin/env python3
"""Scan shift simulation of the row of four slots"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import check_floorplan  # noqa: E402
import netlist  # noqa: E402
import scan_shift  # noqa: E402
from scan_shift import CHAIN_COUNT, ScanError  # noqa: E402

ROOT = scan_shift.ROOT
BENCH = "tb/quad/regnitz_rrg_quad_scan_tb.sv"
BENCH_TOP = "regnitz_rrg_quad_scan_tb"
TOP_MODULE = "regnitz_rrg_quad"
SLOT_MASTER = "regnitz_rrg"
SLOTS = [f"u_slot{slot}" for slot in range(4)]
LOCKUP_LATCH = "DLL"
BUS_SELECT = re.compile(r"^(\S+)\[(\d+):(\d+)\]$")


def progress(text):
    print(f"quad_scan_shift: {text}", flush=True)


def chain_clock(index):
    return "pclk" if index == 0 else "clk"


# Netlist of the row from its layout
# The layout's own database is not readable by OpenROAD, so the netlist is written from the DEF
# with the top's settings, the slot's abstract and without physical cells, as the block's is.
NETLIST_SCRIPT = """\
source $::env(QUAD_SETTINGS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slot_lef
read_def $::env(LAYOUT_DEF)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
puts "quad netlist: $::env(NETLIST_OUT) written"
"""


def netlist_from_layout(layout, slot_lef, work, threads):
    script = os.path.join(work, "write_top_netlist.tcl")
    output = os.path.join(work, "top_final.v")
    with open(script, "w") as handle:
        handle.write(NETLIST_SCRIPT)
    environment = dict(os.environ, QUAD_SETTINGS=os.path.join(ROOT, "flow", "quad", "settings.tcl"),
                       LAYOUT_DEF=os.path.abspath(layout), NETLIST_OUT=output, SLOT_LEF=os.path.abspath(slot_lef),
                       THREADS=str(threads), FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    if os.path.exists(output):
        os.remove(output)
    progress(f"writing the top's netlist from {layout}")
    log = os.path.join(work, "top_netlist.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads), script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        except FileNotFoundError:
            raise ScanError("openroad not found")
    if status != 0 or not os.path.isfile(output):
        tail = open(log).read().splitlines()[-5:]
        raise ScanError(f"no netlist from {layout}: {' | '.join(tail)}")
    return output


# Chains inside the slot

def drivers_of(design, outputs):
    drivers = {}
    for name, (master, pins) in design["instances"].items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                if net in drivers:
                    raise ScanError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def through_buffer(master, pins):
    """Return the input net and inversion of a buffer or inverter, or None for any other cell."""
    if master.startswith(scan_shift.INVERTING):
        return pins.get("A"), 1
    if master.startswith(scan_shift.BUFFERING):
        return pins.get("A"), 0
    return None


def trace_slot(design):
    if design["name"] != SLOT_MASTER:
        raise ScanError(f"the block's netlist holds module {design['name']}, not {SLOT_MASTER}")
    drivers = drivers_of(design, scan_shift.output_pins(design))
    scan_flops = {name for name, (_, pins) in design["instances"].items() if "SI" in pins}

    # Walk each chain back from its output port
    chains = []
    seen = set()
    for index in range(CHAIN_COUNT):
        net = f"scan_out[{index}]"
        if design["ports"].get(net) != "output":
            raise ScanError(f"the block has no output port {net}")
        flops = 0
        inversions = 0
        while net != f"scan_in[{index}]":
            if net in design["assigns"]:
                net = design["assigns"][net]
                continue
            if design["ports"].get(net) == "input":
                raise ScanError(f"block chain {index} starts at port {net}, not scan_in[{index}]")
            if net not in drivers:
                raise ScanError(f"block chain {index}: net {net} has no driver")
            name, pin = drivers[net]
            master, pins = design["instances"][name]
            if name in scan_flops:
                if name in seen:
                    raise ScanError(f"block chain {index} reaches {name} a second time")
                seen.add(name)
                flops += 1
                inversions += pin == "QN"
                net = pins["SI"]
                continue
            step = through_buffer(master, pins)
            if step is None:
                raise ScanError(f"block chain {index} passes through {master} {name} at pin {pin}")
            net, inverting = step
            inversions += inverting
        chains.append({"flops": flops, "inversions": inversions})
    if seen != scan_flops:
        raise ScanError(f"{len(scan_flops - seen)} of {len(scan_flops)} scan flops of the block are on no chain")
    progress(f"block: {len(seen)} scan flops on {CHAIN_COUNT} chains, "
             f"lengths {', '.join(map(str, sorted({chain['flops'] for chain in chains})))}")
    return chains


# Chains through the row

def slot_pins(pins, widths):
    """Split the slot's bus connections that the netlist gives as a whole bus or a part select."""
    bits = {}
    for pin, net in pins.items():
        width = widths.get(pin, 1)
        if width == 1:
            bits[pin] = net
            continue
        match = BUS_SELECT.match(net)
        high, low = (int(match.group(2)), int(match.group(3))) if match else (width - 1, 0)
        base = match.group(1) if match else net
        if abs(high - low) + 1 != width:
            raise ScanError(f"pin {pin} of width {width} takes {net}")
        step = -1 if high >= low else 1
        for position, bit in enumerate(range(high, low + step, step)):
            bits[f"{pin}[{width - 1 - position}]"] = f"{base}[{bit}]"
    return bits


def read_top(path, block):
    design = netlist.read_netlist(path)
    if design["name"] != TOP_MODULE:
        raise ScanError(f"the top's netlist holds module {design['name']}, not {TOP_MODULE}")

    # Give every slot pin one bit
    widths = {}
    for port in block["ports"]:
        base = port.split("[")[0]
        widths[base] = widths.get(base, 0) + 1 if "[" in port else 1
    for name in SLOTS:
        if name not in design["instances"]:
            raise ScanError(f"the top has no instance {name}")
        master, pins = design["instances"][name]
        if master != SLOT_MASTER:
            raise ScanError(f"{name} is a {master}, not {SLOT_MASTER}")
        design["instances"][name] = (master, slot_pins(pins, widths))
    slots = [name for name, (master, _) in design["instances"].items() if master == SLOT_MASTER]
    if sorted(slots) != SLOTS:
        raise ScanError(f"the top holds slots {', '.join(sorted(slots))}, not {', '.join(SLOTS)}")

    # Take the cells' outputs from their views and the slot's from its netlist
    cells = {"instances": {name: value for name, value in design["instances"].items() if value[0] != SLOT_MASTER}}
    outputs = scan_shift.output_pins(cells)
    outputs[SLOT_MASTER] = {port for port, direction in block["ports"].items() if direction == "output"}
    return design, drivers_of(design, outputs)


def trace_clock(design, drivers, net):
    """Follow a latch's clock back through buffers and inverters to a port."""
    inversions = 0
    for _ in range(100):
        if net in design["assigns"]:
            net = design["assigns"][net]
            continue
        if design["ports"].get(net) == "input":
            return net, inversions
        if net not in drivers:
            return f"undriven net {net}", inversions
        name, pin = drivers[net]
        master, pins = design["instances"][name]
        step = through_buffer(master, pins)
        if step is None:
            return f"{master} {name}", inversions
        net, inverting = step
        inversions += inverting
    return f"a loop at {net}", inversions


def trace_row(design, drivers, slot_chains):
    latches = {name for name, (master, _) in design["instances"].items() if master.startswith(LOCKUP_LATCH)}
    scan_flops = {name for name, (_, pins) in design["instances"].items() if "SI" in pins}

    # Walk each chain back from its output port, one segment of top cells per slot boundary
    chains = []
    seen = set()
    for index in range(CHAIN_COUNT):
        net = f"scan_out[{index}]"
        if design["ports"].get(net) != "output":
            raise ScanError(f"the top has no output port {net}")
        slots = []
        segments = [{"latches": [], "flops": [], "inversions": 0}]
        while net != f"scan_in[{index}]":
            if net in design["assigns"]:
                net = design["assigns"][net]
                continue
            if design["ports"].get(net) == "input":
                raise ScanError(f"chain {index} starts at port {net}, not scan_in[{index}]")
            if net not in drivers:
                raise ScanError(f"chain {index} does not reach scan_in[{index}]: net {net} has no driver")
            name, pin = drivers[net]
            master, pins = design["instances"][name]
            if master == SLOT_MASTER:
                if pin != f"scan_out[{index}]":
                    raise ScanError(f"chain {index} leaves {name} at pin {pin}, not scan_out[{index}]")
                if name in slots:
                    raise ScanError(f"chain {index} reaches {name} a second time")
                slots.append(name)
                segments.append({"latches": [], "flops": [], "inversions": 0})
                net = pins.get(f"scan_in[{index}]")
                if net is None:
                    raise ScanError(f"{name} has no connection on scan_in[{index}]")
                continue
            if name in scan_flops and pin in ("Q", "QN"):
                if name in seen:
                    raise ScanError(f"chain {index} reaches {name} a second time")
                seen.add(name)
                segments[-1]["flops"].append(name)
                segments[-1]["inversions"] += pin == "QN"
                clock, inversions = trace_clock(design, drivers, pins.get("CLK"))
                if clock != chain_clock(index) or inversions % 2:
                    raise ScanError(f"scan flop {name} of chain {index} is clocked from {clock} through {inversions} "
                                    f"inversions, not from {chain_clock(index)}")
                net = pins.get("SI")
                if net is None:
                    raise ScanError(f"scan flop {name} of chain {index} has no connection on SI")
                continue
            if master.startswith(LOCKUP_LATCH) and pin == "Q":
                if name in seen:
                    raise ScanError(f"chain {index} reaches latch {name} a second time")
                seen.add(name)
                segments[-1]["latches"].append(name)
                clock, inversions = trace_clock(design, drivers, pins.get("CLK"))
                if clock != chain_clock(index) or inversions % 2:
                    raise ScanError(f"latch {name} of chain {index} is clocked from {clock} through {inversions} "
                                    f"inversions, not from {chain_clock(index)}")
                net = pins.get("D")
                continue
            step = through_buffer(master, pins)
            if step is None:
                raise ScanError(f"chain {index} passes through {master} {name} at pin {pin}")
            net, inverting = step
            segments[-1]["inversions"] += inverting

        # Hold the walk to the order of the slots
        slots.reverse()
        segments.reverse()
        if slots != SLOTS:
            raise ScanError(f"chain {index} passes {', '.join(slots) or 'no slot'}, not {', '.join(SLOTS)} in order")
        for position, segment in enumerate(segments):
            expected = 0 if position in (0, len(segments) - 1) else 1
            if len(segment["latches"]) != expected:
                place = ("before " + SLOTS[0] if position == 0 else "after " + SLOTS[-1] if position == len(SLOTS)
                         else f"between {SLOTS[position - 1]} and {SLOTS[position]}")
                raise ScanError(f"chain {index} holds {len(segment['latches'])} lock-up latches {place}, "
                                f"not {expected}")
        slot_chain = slot_chains[index]
        top_inversions = sum(segment["inversions"] for segment in segments)
        top_flops = [name for segment in segments for name in reversed(segment["flops"])]
        chains.append({
            "slots": [dict(slot_chain) for _ in SLOTS],
            "latches": sum(len(segment["latches"]) for segment in segments),
            "latch_names": [name for segment in segments for name in segment["latches"]],
            "segment_flops": [len(segment["flops"]) for segment in segments],
            "top_flop_names": top_flops,
            "top_inversions": top_inversions,
            "flops": len(SLOTS) * slot_chain["flops"] + len(top_flops),
            "inversions": len(SLOTS) * slot_chain["inversions"] + top_inversions,
        })
    if seen & latches != latches:
        missing = latches - seen
        raise ScanError(f"{len(missing)} of {len(latches)} lock-up latches are on no chain, {sorted(missing)[0]} first")
    if seen & scan_flops != scan_flops:
        missing = scan_flops - seen
        raise ScanError(f"{len(missing)} of the top's {len(scan_flops)} scan flops are on no chain, "
                        f"{sorted(missing)[0]} first")
    return chains


def print_chains(chains):
    progress("chain  clock  " + "  ".join(f"{name:>9}" for name in SLOTS) + "  top flops  latches  top inv  total flops  "
             "total inv")
    for index, chain in enumerate(chains):
        cells = "  ".join(f"{slot['flops']:>5}/{slot['inversions']:<3}" for slot in chain["slots"])
        top = "+".join(str(count) for count in chain["segment_flops"])
        progress(f"{index:5d}  {chain_clock(index):>5}  {cells}  {top:>9}  {chain['latches']:7d}  "
                 f"{chain['top_inversions']:7d}  {chain['flops']:11d}  {chain['inversions']:9d}  "
                 f"{'inverting' if chain['inversions'] % 2 else 'not inverting'}")
    progress(f"slot columns give flops/inversions, top flops before {SLOTS[0]} and after each slot, "
             f"{sum(len(chain['top_flop_names']) for chain in chains)} top flops and "
             f"{sum(chain['latches'] for chain in chains)} lock-up latches in all")


# Simulation

def write_file_list(top_netlist, block_netlist, work):
    cells = os.path.join(work, "cells.v")
    cell_models.write_models(cell_models.KIT_FOLDER, [os.path.join(ROOT, "tb", "cells")], cells)
    files = [os.path.join(ROOT, BENCH), os.path.abspath(top_netlist), os.path.abspath(block_netlist), cells]
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    for path in files:
        if not os.path.isfile(path):
            raise ScanError(f"missing file {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return file_list


def simulate(simulator, file_list, cycles, work, timeout, threads):
    log = os.path.join(work, "shift.log")
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(simulator) + ["--top", BENCH_TOP, "--files", file_list, "--log", log, f"+cycles={cycles}"]
    progress(f"shifting {cycles} cycles: {' '.join(command)}")
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=timeout,
                                env=dict(os.environ, SIM_THREADS=str(threads)))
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


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's final netlist, or its final DEF")
    parser.add_argument("block", help="the block's final netlist")
    parser.add_argument("--slot-lef", default=os.path.join(ROOT, "build", "flow", "quad", "views", "regnitz_rrg.lef"),
                        help="the slot's abstract, to read a DEF of the top")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "quad_scan", "check"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()
    if not arguments.simulator:
        raise ScanError("no simulation script: give --simulator or set SIMULATE")
    for path in (arguments.top, arguments.block):
        if not os.path.isfile(path):
            raise ScanError(f"missing netlist {path}")
    os.makedirs(arguments.work, exist_ok=True)

    progress(f"reading the block's netlist {arguments.block}")
    block = netlist.read_netlist(arguments.block)
    slot_chains = trace_slot(block)

    top_netlist = arguments.top
    if top_netlist.endswith(".def"):
        top_netlist = netlist_from_layout(top_netlist, arguments.slot_lef, arguments.work, arguments.threads)
    progress(f"reading the top's netlist {top_netlist}")
    design, drivers = read_top(top_netlist, block)
    chains = trace_row(design, drivers, slot_chains)
    print_chains(chains)

    cycles = max(chain["flops"] for chain in chains) + scan_shift.WINDOW
    file_list = write_file_list(top_netlist, arguments.block, arguments.work)
    log = simulate(arguments.simulator, file_list, cycles, arguments.work, arguments.timeout, arguments.threads)
    rows = scan_shift.read_shifts(log, cycles)

    failures = 0
    for index, chain in enumerate(chains):
        passed, text = scan_shift.check_chain(index, rows, chain["flops"], chain["inversions"] % 2 == 1)
        failures += not passed
        progress(f"chain {index:2d}: {'' if passed else 'FAIL '}{text}")
    elapsed = time.monotonic() - started
    if failures:
        progress(f"FAIL {failures} of {CHAIN_COUNT} chains do not flush through the four slots ({elapsed:.0f} s)")
        return 1
    lengths = sorted({chain["flops"] for chain in chains})
    progress(f"all {CHAIN_COUNT} chains flush through the four slots, lengths {', '.join(map(str, lengths))} "
             f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, netlist.NetlistError, check_floorplan.CheckError, cell_models.ModelError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
