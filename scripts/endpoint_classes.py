#!/usr/bin/env python3
"""Setup endpoints by class"""

import argparse
import csv
import re
import sys

# Classes in the order they are tried; the first whose pattern matches takes the endpoint
CLASSES = [
    ("SRAM read data", "startpoint", r"\.u_macro/"),
    ("SRAM inputs", "endpoint", r"\.u_macro/"),
    ("SRAM clock-gate enables", "endpoint", r"\.u_(clock|read|write)_gate\..*/ENA$"),
    ("correlator read-modify-write", "endpoint", r"^u_correlator\.g_memory\[\d+\]\.near_data"),
    ("update lanes' products", "endpoint", r"^u_tap_update\.product_"),
    ("FIR products", "endpoint", r"^u_fir\.product_"),
    ("FIR adder tree", "endpoint", r"^u_fir\.(sum|partial|group)"),
    ("residual", "endpoint", r"^u_residual\."),
    ("tap loop (update to tap banks)", "endpoint", r"^u_bank\d\.tap"),
    ("rest of the tap loop", "endpoint", r"^u_(tap_update|tap_bank|bank\d)\."),
    ("scheduler", "endpoint", r"^u_scheduler\."),
    ("symbol intake and ring", "endpoint", r"^u_symbol_(intake|ring)\."),
    ("correlator, other", "endpoint", r"^u_correlator\."),
    ("registers and APB bridge", "endpoint", r"^u_(registers|apb_bridge)\."),
    ("output ports", "endpoint", r"^[a-z_]+(\[\d+\])?$"),
]


def negative_sum(slacks):
    return sum(min(slack, 0.0) for slack in slacks)


def main():
    parser = argparse.ArgumentParser(description="Sum setup endpoints by class.")
    parser.add_argument("endpoints", help="CSV of slack_ps, startpoint, endpoint from scripts/endpoint_classes.tcl")
    args = parser.parse_args()
    patterns = [(name, field, re.compile(pattern)) for name, field, pattern in CLASSES]
    figures = {name: [] for name, _, _ in CLASSES}
    unclassed = []
    with open(args.endpoints) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"endpoint_classes: FAIL unexpected header {reader.fieldnames} in {args.endpoints}")
        for row in reader:
            slack = float(row["slack_ps"])
            for name, field, pattern in patterns:
                if pattern.search(row[field]):
                    figures[name].append(slack)
                    break
            else:
                unclassed.append(row["endpoint"])
    print(f"{'class':34} {'WNS ps':>8} {'TNS ps':>9} {'count':>6}")
    total = []
    for name, slacks in figures.items():
        total += slacks
        if slacks:
            print(f"{name:34} {min(slacks):8.1f} {negative_sum(slacks):9.1f} {len(slacks):6d}")
    if total:
        print(f"{'all':34} {min(total):8.1f} {negative_sum(total):9.1f} {len(total):6d}")
    else:
        print("endpoint_classes: no endpoint listed")
    if unclassed:
        for endpoint in unclassed[:10]:
            print(f"endpoint_classes: FAIL no class for {endpoint}")
        sys.exit(1)


if __name__ == "__main__":
    main()
