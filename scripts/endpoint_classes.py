#!/usr/bin/env python3
"""Failing setup endpoints by class"""

import argparse
import csv
import re
import sys

# Classes in the order they are tried; the first whose pattern matches the endpoint takes it
CLASSES = [
    ("register-file read data", r"^u_correlator\.g_memory\[\d+\]\.near_data"),
    ("SRAM inputs", r"^u_.*\.u_macro/"),
    ("SRAM clock-gate enables", r"\.u_(clock|read|write)_gate\..*/ENA$"),
    ("update lanes' products", r"^u_tap_update\.product_"),
    ("FIR products", r"^u_fir\.product_"),
    ("FIR adder tree", r"^u_fir\.(sum|partial|group)"),
    ("residual", r"^u_residual\."),
    ("tap loop (update to tap banks)", r"^u_bank\d\.tap"),
    ("rest of the tap loop", r"^u_(tap_update|tap_bank|bank\d)\."),
    ("scheduler", r"^u_scheduler\."),
    ("symbol intake and ring", r"^u_symbol_(intake|ring)\."),
    ("output ports", r"^[a-z_]+(\[\d+\])?$"),
]


def main():
    parser = argparse.ArgumentParser(description="Sum failing setup endpoints by class.")
    parser.add_argument("endpoints", help="CSV of slack_ps, startpoint, endpoint from scripts/endpoint_classes.tcl")
    args = parser.parse_args()
    patterns = [(name, re.compile(pattern)) for name, pattern in CLASSES]
    figures = {name: [] for name, _ in CLASSES}
    unclassed = []
    with open(args.endpoints) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"endpoint_classes: FAIL unexpected header {reader.fieldnames} in {args.endpoints}")
        for row in reader:
            slack = float(row["slack_ps"])
            for name, pattern in patterns:
                if pattern.search(row["endpoint"]):
                    figures[name].append(slack)
                    break
            else:
                unclassed.append(row["endpoint"])
    print(f"{'class':34} {'WNS ps':>8} {'TNS ps':>9} {'count':>6}")
    total = []
    for name, slacks in figures.items():
        total += slacks
        if slacks:
            print(f"{name:34} {min(slacks):8.1f} {sum(slacks):9.1f} {len(slacks):6d}")
    if total:
        print(f"{'all':34} {min(total):8.1f} {sum(total):9.1f} {len(total):6d}")
    else:
        print("endpoint_classes: no failing endpoint")
    if unclassed:
        for endpoint in unclassed[:10]:
            print(f"endpoint_classes: FAIL no class for {endpoint}")
        sys.exit(1)


if __name__ == "__main__":
    main()
