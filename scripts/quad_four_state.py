#!/usr/bin/env python3
"""Four-state reset check of the row"""

import argparse
import contextlib
import glob
import io
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import quad_scan_shift  # noqa: E402
from scan_shift import ScanError  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/quad/quad_four_state_tb.sv"
BENCH_TOP = "quad_four_state_tb"
DESIGN = "design_quad.json"

# A core reset of 3 cycles is shorter than the pipeline, one of 40 is longer
CORE_RESET_CYCLES = (40, 3)
APB_RESET_CYCLES = 2
KNOWN_LINES = re.compile(
    r"^(reset: .*|\[\d+\] (unknown: \S+\[[0-3]\] = [01xz]|core reset released after \d+ cycles|"
    r"APB reset released after \d+ cycles|APB (read|write) [0-9a-f]{4}: prdata [0-9a-fxz]{8}, pslverr [01xz]|"
    r"APB transfer to [0-9a-fxz]{4} not served)|RESET PASS|RESET FAIL)$")
JUDGED = re.compile(r"^reset: (no|\d+) unknown outputs? in (\d+) core checks and (\d+), (\d+), (\d+), (\d+) APB checks")


class CheckError(Exception):
    pass


def progress(text):
    print(f"quad_four_state: {text}", flush=True)


def existing(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    return paths


def rtl_files():
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    files = existing([os.path.join(ROOT, path) for path in design["files"]])
    return files + sorted(glob.glob(os.path.join(ROOT, "tb", "quad", "cells", "*.v")))


def netlist_files(top, block, slot_lef, work, threads):
    # Write the top's netlist from its layout, as the scan flush does
    if top.endswith(".def"):
        progress(f"writing the top's netlist from {top}")
        with contextlib.redirect_stdout(io.StringIO()):
            top = quad_scan_shift.netlist_from_layout(top, slot_lef, work, threads)
    cells = os.path.join(work, "cells.v")
    cell_models.write_models(cell_models.KIT_FOLDER, [os.path.join(ROOT, "tb", "cells")], cells)
    return existing([os.path.abspath(top), os.path.abspath(block), os.path.abspath(cells)])


def write_list(work, name, design_files):
    files = existing([os.path.join(ROOT, BENCH)]) + design_files
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    path = os.path.join(work, f"{name}.f")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path


def run(simulator, file_list, log, core_cycles, timeout, threads):
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(simulator) + ["--top", BENCH_TOP, "--files", file_list, "--log", log,
                                        f"+core_reset_cycles={core_cycles}", f"+apb_reset_cycles={APB_RESET_CYCLES}"]
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=timeout,
                                env=dict(os.environ, SIM_THREADS=str(threads)))
    except FileNotFoundError:
        raise CheckError(f"simulator script {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation still running after {timeout} s")
    if result.returncode != 0:
        detail = result.stdout.strip().splitlines()[-1:] if result.stdout.strip() else []
        tail = open(log).read().splitlines()[-5:] if os.path.isfile(log) else []
        raise CheckError(f"simulation failed with exit {result.returncode}: {' | '.join(detail + tail)}")


def judge(log):
    verdicts = []
    unknown = {}
    judged = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not KNOWN_LINES.match(line):
                raise CheckError(f"unparsed line in {log}: {line[:120]}")
            if line in ("RESET PASS", "RESET FAIL"):
                verdicts.append(line)
            match = re.search(r"unknown: (\S+) = ", line)
            if match:
                unknown[match.group(1)] = unknown.get(match.group(1), 0) + 1
            if match := JUDGED.match(line):
                judged = [int(value) for value in match.groups()[1:]]
            if line.startswith("reset: ") or "not served" in line:
                progress(f"  {line}")
    if len(verdicts) != 1:
        raise CheckError(f"{log} ends with {len(verdicts)} verdicts, not one")
    if unknown:
        progress(f"  unknown among the first reports: {', '.join(sorted(unknown))}")
    passed = verdicts[0] == "RESET PASS"
    if passed and (judged is None or 0 in judged):
        raise CheckError(f"{log} passes without a count of checks in the core and in every slot's APB")
    return passed


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's final netlist, or its final DEF")
    parser.add_argument("block", help="the block's final netlist, which every slot takes")
    parser.add_argument("--slot-lef", default=os.path.join(ROOT, "views", "regnitz_rrg_2_1.lef"),
                        help="the slot's abstract, to read a DEF of the top")
    parser.add_argument("--no-rtl", action="store_true", help="run the netlists alone, without the row's RTL")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "quad_four_state", "check"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    arguments = parser.parse_args()
    if not arguments.simulator:
        raise CheckError("no simulation script: give --simulator or set SIMULATE")
    for path in (arguments.top, arguments.block):
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # List the designs
    designs = [] if arguments.no_rtl else [("rtl", rtl_files())]
    designs.append(("netlist", netlist_files(arguments.top, arguments.block, arguments.slot_lef, arguments.work,
                                             arguments.threads)))

    # Run each design with a long and a short core reset
    failures = 0
    for name, design_files in designs:
        file_list = write_list(arguments.work, name, design_files)
        for core_cycles in CORE_RESET_CYCLES:
            log = os.path.join(arguments.work, f"{name}_core{core_cycles}.log")
            progress(f"{name}, core reset of {core_cycles} cycles: {log}")
            run(arguments.simulator, file_list, log, core_cycles, arguments.timeout, arguments.threads)
            passed = judge(log)
            failures += not passed
            progress(f"{name}, core reset of {core_cycles} cycles: {'passed' if passed else 'FAIL'}")

    runs = len(designs) * len(CORE_RESET_CYCLES)
    elapsed = time.monotonic() - started
    if failures:
        progress(f"FAIL {failures} of {runs} runs leave a control output of the row unknown ({elapsed:.0f} s)")
        return 1
    progress(f"all {runs} runs pass: no control output of the row unknown after reset ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ScanError, cell_models.ModelError, OSError, KeyError, ValueError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
