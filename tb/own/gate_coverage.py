#!/usr/bin/env python3
"""Line and toggle coverage of the constellation gate"""

import argparse
import re
import sys
from pathlib import Path

# Signals of the intake that feed the gate or came with it
INTAKE_SIGNALS = ("scan_enable", "sram_enable", "symbol_accept", "access_run", "sram_write")

# Bits 27:24 of a constellation word are spare and tied to 0, so they never toggle
SPARE_BITS = re.compile(r"^(write_data|read_data|sram_write_data|sram_read_data|wd_in|rd_out)\[(2[4-7])\]")


KINDS = ("line", "branch", "toggle")


class CoverageError(Exception):
    pass


def progress(text):
    print(f"gate coverage: {text}", flush=True)


def read_points(path):
    """Each coverage point as a dictionary of its keys, with its count"""
    points = []
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"^C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                raise CoverageError(f"unparsed line {number} of {path}: {line[:80]!r}")
            point = {"count": int(match.group(2))}
            for field in match.group(1).split("\x01"):
                if field:
                    key, _, value = field.partition("\x02")
                    point[key] = value
            points.append(point)
    if not points:
        raise CoverageError(f"no coverage points in {path}")
    return points


def kind(point):
    page = point.get("page", "")
    for name in KINDS:
        if page.startswith(f"v_{name}") or point.get("t") == name:
            return name
    return "other"


def signal(point):
    return point.get("o", "")


def figures(points):
    """Covered and total points of each kind"""
    result = {}
    for name in KINDS:
        chosen = [point for point in points if kind(point) == name]
        result[name] = (sum(1 for point in chosen if point["count"] > 0), len(chosen))
    return result


def describe(name, points):
    counts = figures(points)
    parts = []
    for kind_name in KINDS:
        covered, total = counts[kind_name]
        if total == 0:
            continue
        share = f" ({100.0 * covered / total:.1f}%)"
        parts.append(f"{kind_name} {covered} of {total}{share}")
    progress(f"{name}: {', '.join(parts)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="coverage.dat of the gate test")
    arguments = parser.parse_args()
    if not Path(arguments.data).is_file():
        raise CoverageError(f"missing coverage file {arguments.data}")
    points = read_points(arguments.data)

    # Group the points of the new logic
    # The wrapper and the macro model have one instance each. The gate's own module and cell model
    # are shared with the other 13 gates, whose counts the coverage file adds up, so the gate is
    # judged at the wrapper's signals (clk, enable, test_enable, gated_clk).
    wrapper = [p for p in points if p.get("f", "").endswith("rrg_sram_64x28.sv")]
    macro = [p for p in points if p.get("f", "").endswith("fakeram7_64x28.v")]
    gates = [p for p in points if re.search(r"(rrg_clock_gate\.sv|ICGx2_ASAP7_75t_L\.v)$", p.get("f", ""))]
    intake = [p for p in points if p.get("f", "").endswith("rrg_symbol_intake.sv")]
    intake_new = [p for p in intake if kind(p) == "toggle"
                  and re.split(r"[\[:]", signal(p))[0] in INTAKE_SIGNALS]
    for name, group in (("the SRAM wrapper", wrapper), ("the SRAM model", macro), ("the clock gates", gates),
                        ("the intake", intake), ("the intake's gate signals", intake_new)):
        if not group:
            raise CoverageError(f"no coverage point of {name} in {arguments.data}")
    for name in ("clk", "enable", "test_enable", "gated_clk"):
        if not any(kind(p) == "toggle" and signal(p).startswith(f"{name}:") for p in wrapper):
            raise CoverageError(f"no toggle point of the wrapper's {name} in {arguments.data}")

    new_logic = wrapper + macro + intake_new
    spare = [p for p in new_logic if kind(p) == "toggle" and SPARE_BITS.match(signal(p))]
    judged = [p for p in new_logic if p not in spare and kind(p) in KINDS]

    describe("rrg_sram_64x28 (u_constellation), spare bits left out", [p for p in wrapper if p not in spare])
    describe("fakeram7_64x28 model (u_constellation.u_macro), spare bits left out",
             [p for p in macro if p not in spare])
    describe(f"rrg_symbol_intake signals {', '.join(INTAKE_SIGNALS)}", intake_new)
    describe("rrg_symbol_intake, whole module", intake)
    describe("rrg_clock_gate and its cell model, all 14 gates added up, not judged", gates)
    progress(f"{len(spare)} toggle points of the spare bits 27:24 left out, which are tied to 0")

    missed = [p for p in judged if p["count"] == 0]
    for point in missed:
        progress(f"  not covered: {kind(point)} {point.get('h', '')} {signal(point)} "
                 f"({Path(point.get('f', '')).name}:{point.get('l', '')})")
    if missed:
        progress(f"FAIL {len(missed)} of {len(judged)} points of the new logic not covered")
        return 1
    progress(f"PASS all {len(judged)} points of the new logic covered")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CoverageError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
