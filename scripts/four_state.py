#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/regnitz_rrg_reset_tb.sv"
BENCH_TOP = "regnitz_rrg_reset_tb"

# A core reset of 3 cycles is shorter than the pipeline, one of 40 is longer
CORE_RESET_CYCLES = (40, 3)
APB_RESET_CYCLES = 2
KNOWN_LINES = re.compile(
    r"^(reset: .*|\[\d+\] (unknown: \S+ = [01xz]+|core reset released after \d+ cycles|"
    r"APB reset released after \d+ cycles|APB (read|write) [0-9a-f]{3}: prdata [0-9a-fxz]{8}, pslverr [01xz]|"
    r"APB transfer to [0-9a-f]{3} not served)|RESET PASS|RESET FAIL)$")


class CheckError(Exception):
    pass


def progress(text):
    print(f"four_state: {text}", flush=True)


def existing(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    return paths


def rtl_files(lanes, design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    return [f"+define+RRG_LANES={lanes}"] + existing(sources)


def netlist_files(netlist_file, work):
    cells = os.path.join(work, "cells.v")
    cell_models.write_models(cell_models.KIT_FOLDER, [os.path.join(ROOT, "tb", "cells")], cells)
    return existing([os.path.abspath(netlist_file), cells])


def write_list(work, name, design_files):
    files = existing([os.path.join(ROOT, BENCH)]) + design_files
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    path = os.path.join(work, f"{name}.f")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path


def run(simulator, file_list, log, core_cycles, timeout):
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(simulator) + ["--top", BENCH_TOP, "--files", file_list, "--log", log,
                                        f"+core_reset_cycles={core_cycles}", f"+apb_reset_cycles={APB_RESET_CYCLES}"]
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=timeout)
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
            if line.startswith("reset: ") or "not served" in line:
                progress(f"  {line}")
    if len(verdicts) != 1:
        raise CheckError(f"{log} ends with {len(verdicts)} verdicts, not one")
    if unknown:
        progress(f"  unknown among the first reports: {', '.join(sorted(unknown))}")
    return verdicts[0] == "RESET PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="flat netlist to check beside the RTL")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose RTL runs beside the netlist")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="simulation script (default: $SIMULATE)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "four_state"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    arguments = parser.parse_args()
    if not arguments.simulator:
        raise CheckError("no simulation script: give --simulator or set SIMULATE")
    os.makedirs(arguments.work, exist_ok=True)

    # List the designs
    designs = [("rtl", rtl_files(arguments.lanes, arguments.design))]
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"missing netlist {arguments.netlist}")
        designs.append(("netlist", netlist_files(arguments.netlist, arguments.work)))

    # Run each design with a long and a short core reset
    failures = 0
    for name, design_files in designs:
        file_list = write_list(arguments.work, name, design_files)
        for core_cycles in CORE_RESET_CYCLES:
            log = os.path.join(arguments.work, f"{name}_core{core_cycles}.log")
            progress(f"{name}, core reset of {core_cycles} cycles: {log}")
            run(arguments.simulator, file_list, log, core_cycles, arguments.timeout)
            passed = judge(log)
            failures += not passed
            progress(f"{name}, core reset of {core_cycles} cycles: {'passed' if passed else 'FAIL'}")

    runs = len(designs) * len(CORE_RESET_CYCLES)
    if failures:
        progress(f"FAIL {failures} of {runs} runs leave a control output unknown")
        return 1
    progress(f"all {runs} runs pass: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, cell_models.ModelError, OSError, KeyError, ValueError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
