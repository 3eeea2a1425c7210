#!/usr/bin/env python3
"""SRAM power with each SRAM clock gated by its accesses"""

import argparse
import csv
import gzip
import os
import re
import sys

PERIOD_PS = 833.3
RUNS = (("full load", "workload"), ("idle", "idle"), ("partial load", "partial"))
# Access pins of each SRAM kind, and the clock pin that each of them enables
ACCESS_PINS = {
    "fakeram_256x64": {"clk": ["ce_in"]},
    "fakeram7_64x28": {"clk": ["ce_in"]},
    "fakeregfile_64x64": {"rclk": ["ren_in"], "wclk": ["wen_in"]},
}


class EstimateError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def view_energies(liberty_files):
    """Clock pin energy (pJ an edge) and leakage (mW) of each SRAM kind, from its view"""
    energies = {}
    for path in liberty_files:
        text = open_text(path).read()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell or cell.group(1) not in ACCESS_PINS:
            continue
        name = cell.group(1)
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit or unit.group(1) != "uW":
            raise EstimateError(f"{path}: leakage unit is not 1uW")
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
        if not leakage:
            raise EstimateError(f"{path}: no cell_leakage_power")
        pins = {}
        for clock in ACCESS_PINS[name]:
            block = re.search(r"pin\(%s\)\s*\{(.*?)\n    \}" % clock, text, re.S)
            if not block:
                raise EstimateError(f"{path}: no pin {clock}")
            rise = re.search(r'rise_power\([^)]*\)\s*\{[^}]*values\s*\("([\d.]+)', block.group(1))
            fall = re.search(r'fall_power\([^)]*\)\s*\{[^}]*values\s*\("([\d.]+)', block.group(1))
            if not rise or not fall:
                raise EstimateError(f"{path}: no clock energy on pin {clock}")
            pins[clock] = (float(rise.group(1)), float(fall.group(1)))
        energies[name] = {"leakage_mw": float(leakage.group(1)) / 1000.0, "clock_pj": pins}
    missing = sorted(set(ACCESS_PINS) - set(energies))
    if missing:
        raise EstimateError(f"no view read for {', '.join(missing)}")
    return energies


def sram_pins(netlist):
    """Net on each access pin of each SRAM instance"""
    text = open(netlist).read()
    srams = {}
    for kind, pins in ACCESS_PINS.items():
        for match in re.finditer(r"^\s*%s\s+(\\\S+|\S+)\s*\((.*?)\);" % kind, text, re.M | re.S):
            name = match.group(1).lstrip("\\")
            body = match.group(2)
            nets = {}
            for clock, enables in pins.items():
                for enable in enables:
                    pin = re.search(r"\.%s\((\\\S+ |[^)\s]+)\)" % enable, body)
                    if not pin:
                        raise EstimateError(f"{name}: pin {enable} not connected")
                    nets[enable] = pin.group(1).strip().lstrip("\\")
            srams[name] = (kind, nets)
    if not srams:
        raise EstimateError(f"{netlist}: no SRAM instance")
    return srams


def saif_high(saif, wanted):
    """Duration of the window and the time each wanted net is high, in ps"""
    duration = None
    high = {}
    pattern = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)")
    with open(saif) as handle:
        for line in handle:
            if duration is None:
                found = re.match(r"^\(DURATION (\d+)\)", line)
                if found:
                    duration = int(found.group(1))
                continue
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                if name in wanted:
                    high[name] = int(found.group(3))
    if duration is None:
        raise EstimateError(f"{saif}: no DURATION")
    missing = sorted(set(wanted) - set(high))
    if missing:
        raise EstimateError(f"{saif}: no activity for {len(missing)} nets, first {missing[0]}")
    return duration, high


def measured_power(log):
    """Total power of each SRAM as the timer reported it, per bench run, in mW"""
    result = {}
    run = None
    row = re.compile(r"^\s*(-?\d\.\d+e[-+]\d+)\s+(-?\d\.\d+e[-+]\d+)\s+(-?\d\.\d+e[-+]\d+)\s+(-?\d\.\d+e[-+]\d+)\s+(\S+)$")
    for line in open(log):
        start = re.match(r"^power: (\w+) from ", line)
        if start:
            run = start.group(1)
            continue
        found = row.match(line)
        if found and run:
            result.setdefault(run, {})[found.group(5).replace("\\", "")] = float(found.group(4)) * 1000.0
    return result


def block_power(table, label):
    """Whole-block power of one measurement in a power table, in mW"""
    with open(table) as handle:
        for row in csv.DictReader(handle):
            if row.get("measurement") == label:
                try:
                    return float(row["block_mw"])
                except (KeyError, ValueError):
                    raise EstimateError(f"{table}: no block_mw for {label}")
    raise EstimateError(f"{table}: no row {label}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder of the power check: netlist.v and RUN_names.saif")
    parser.add_argument("--liberty", nargs="+", required=True, help="the SRAM views")
    parser.add_argument("--measured", help="power.log of the same folder, to print the timer's figures beside")
    parser.add_argument("--table", help="power_table.csv of the same folder, for the whole block's estimate")
    parser.add_argument("--gated", nargs="+", default=["fakeram_256x64", "fakeregfile_64x64"],
                        help="SRAM kinds whose clocks are gated by their accesses")
    args = parser.parse_args()
    if args.table and not args.measured:
        parser.error("--table needs --measured")

    try:
        energies = view_energies(args.liberty)
        srams = sram_pins(os.path.join(args.work, "netlist.v"))
        measured = measured_power(args.measured) if args.measured else {}
        wanted = {net for kind, nets in srams.values() for net in nets.values()}
        print(f"sram_estimate: {len(srams)} SRAMs, clock period {PERIOD_PS} ps")
        totals = {}
        for label, run in RUNS:
            duration, high = saif_high(os.path.join(args.work, f"{run}_names.saif"), wanted)
            cycles = duration / PERIOD_PS
            frequency_ghz = 1000.0 / PERIOD_PS
            print(f"\n{label} ({run}): window {duration / 1000.0:.1f} ns, {cycles:.0f} cycles")
            print(f"  {'SRAM':48s} {'pin':5s} {'access cycles':>13s} {'share':>7s} {'free mW':>8s} {'est. mW':>9s}"
                  + ("  measured mW" if measured else ""))
            free_total = 0.0
            gated_total = 0.0
            sram_gated = {}
            for name in sorted(srams):
                kind, nets = srams[name]
                view = energies[kind]
                free = view["leakage_mw"]
                gated = view["leakage_mw"]
                for clock, enables in ACCESS_PINS[kind].items():
                    edge_pj = sum(view["clock_pj"][clock])
                    share = max(high[nets[enable]] for enable in enables) / duration
                    # pJ a cycle times GHz is mW
                    free += edge_pj * frequency_ghz
                    gated += edge_pj * frequency_ghz * share
                    print(f"  {name:48s} {clock:5s} {share * cycles:13.0f} {100 * share:6.1f}%")
                if kind not in args.gated:
                    gated = measured.get(run, {}).get(name, free)
                sram_gated[name] = gated
                free_total += free
                gated_total += gated
                shown = measured.get(run, {}).get(name)
                print(f"  {name:48s} {'all':5s} {'':13s} {'':7s} {free:8.3f} {gated:9.3f}"
                      + (f"  {shown:8.3f}" if shown is not None else ""))
            totals[label] = (free_total, gated_total)
            if args.table:
                block = block_power(args.table, label)
                saving = 0.0
                for name, (kind, nets) in srams.items():
                    if kind not in args.gated:
                        continue
                    if name not in measured.get(run, {}):
                        raise EstimateError(f"no measured power of {name} in the {run} run")
                    saving += measured[run][name] - sram_gated[name]
                print(f"  whole block: measured {block:.2f} mW, estimate with the gates {block - saving:.2f} mW "
                      f"({saving:.2f} mW less)")
            print(f"  {'all SRAMs, clocks free':48s} {'':5s} {'':13s} {'':7s} {free_total:8.3f}")
            print(f"  {'all SRAMs, gated ones by access':48s} {'':5s} {'':13s} {'':7s} {'':8s} {gated_total:9.3f}")
        print("\nsram_estimate: SRAMs " + ", ".join(f"{label} {gated:.2f} mW with the gates"
                                            for label, (free, gated) in totals.items()))
    except (EstimateError, OSError) as error:
        print(f"sram_estimate: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
