#!/usr/bin/env python3
"""SLVT share and its leakage at TT"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SUFFIX = {"LVT": "_ASAP7_75t_L", "SLVT": "_ASAP7_75t_SL"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
VALUE = re.compile(r"^\s*value\s*:\s*([-\d.eE+]+)\s*;")
RELATED = re.compile(r"^\s*related_pg_pin\s*:\s*\"?(\w+)\"?\s*;")
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?")
UNITS_IN_NW = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}


def fail(text):
    sys.exit(f"slvt_leakage: FAIL {text}")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def leakage_by_cell(vt):
    """Mean leakage over the listed states of each cell, on VDD, in nW"""
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")))
        if len(found) != 1:
            fail(f"expected one TT library of {group} {vt} in {LIBRARY_DIR}, found {len(found)}")
        files += found
    cells = {}
    for path in files:
        unit = None
        cell = None
        in_leakage = False
        values = []
        with open_text(path) as handle:
            for line in handle:
                if unit is None:
                    match = UNIT.search(line)
                    if match:
                        if match.group(1) not in UNITS_IN_NW:
                            fail(f"unknown leakage unit {match.group(1)} in {path}")
                        unit = UNITS_IN_NW[match.group(1)]
                match = CELL.match(line)
                if match:
                    if cell is not None:
                        cells[cell] = sum(values) / len(values) if values else None
                    cell = match.group(1)
                    values = []
                    continue
                if "leakage_power" in line and "(" in line and "unit" not in line:
                    in_leakage = True
                    value = None
                    related = None
                    continue
                if in_leakage:
                    match = VALUE.match(line)
                    if match:
                        value = float(match.group(1))
                    match = RELATED.match(line)
                    if match:
                        related = match.group(1)
                    if line.strip() == "}":
                        in_leakage = False
                        if value is not None and related in (None, "VDD"):
                            values.append(value * unit)
        if cell is not None:
            cells[cell] = sum(values) / len(values) if values else None
        if unit is None:
            fail(f"no leakage unit in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells in a DEF and sum their leakage at TT.")
    parser.add_argument("def_file")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        fail(f"missing DEF {args.def_file}")

    # Count the placed cells by master
    masters = collections.Counter()
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(2)] += 1
    if not masters:
        fail(f"no components in {args.def_file}")
    print(f"slvt_leakage: {sum(masters.values())} instances in {args.def_file}", flush=True)

    # Look up each master and its twin of the other Vt
    lvt = leakage_by_cell("LVT")
    slvt = leakage_by_cell("SLVT")
    counted = {"LVT": 0, "SLVT": 0}
    leakage = {"LVT": 0.0, "SLVT": 0.0, "SLVT as LVT": 0.0}
    for master, count in masters.items():
        if PHYSICAL_ONLY.match(master):
            continue
        if master.endswith(SUFFIX["SLVT"]):
            twin = master[: -len(SUFFIX["SLVT"])] + SUFFIX["LVT"]
            if slvt.get(master) is None or lvt.get(twin) is None:
                fail(f"no TT leakage for {master} or its twin {twin}")
            counted["SLVT"] += count
            leakage["SLVT"] += count * slvt[master]
            leakage["SLVT as LVT"] += count * lvt[twin]
        elif master.endswith(SUFFIX["LVT"]):
            if master not in lvt:
                fail(f"{master} is in no LVT library")
            counted["LVT"] += count
            leakage["LVT"] += count * (lvt[master] or 0.0)
    cells = counted["LVT"] + counted["SLVT"]
    print(f"slvt_leakage: {counted['SLVT']} SLVT of {cells} standard cells ({100.0 * counted['SLVT'] / cells:.1f}%)")
    print(f"slvt_leakage: TT leakage by the libraries' mean over states: LVT cells {leakage['LVT'] / 1e3:.1f} uW, "
          f"SLVT cells {leakage['SLVT'] / 1e3:.1f} uW, the same cells in LVT {leakage['SLVT as LVT'] / 1e3:.1f} uW")
    print(f"slvt_leakage: SLVT costs {(leakage['SLVT'] - leakage['SLVT as LVT']) / 1e3:.1f} uW of leakage at TT")


if __name__ == "__main__":
    main()
