#!/usr/bin/env python3
"""Constellation gate mutants against the gate test and the locked testbench"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

GATE_BENCH = "tb/own/rrg_constellation_gate_tb.sv"
GATE_TOP = "rrg_constellation_gate_tb"
LOCKED_BENCH = "tb/regnitz_rrg_tb.sv"
LOCKED_TOP = "regnitz_rrg_tb"
MONITOR = "tb/own/rrg_sram_clock_monitor.sv"
# Tests of the locked bench, and whether every SRAM pin must see accesses
LOCKED_TESTS = (("workload", True), ("back_to_back", False))

# A mutant of the gate's enable gives the gate a clock enable of its own beside the chip enable
SEPARATE_ENABLE = [
    ("rrg_sram_64x28.sv", "  input  logic        enable,\n",
     "  input  logic        enable,\n  input  logic        clock_enable,\n"),
    ("rrg_sram_64x28.sv", "    .enable      (enable),\n", "    .enable      (clock_enable),\n"),
]

LATE_REGISTER = ("rrg_symbol_intake.sv", "  // Look up the point, two points a word\n",
                 "  logic sram_enable_late;\n\n  always_ff @(posedge clk) begin\n"
                 "    sram_enable_late <= sram_enable;\n  end\n\n  // Look up the point, two points a word\n")


BYPASS = ("rrg_sram_64x28.sv", "    .clk     (gated_clk),\n", "    .clk     (clk),\n")


def gate_enable(expression):
    return SEPARATE_ENABLE + [("rrg_symbol_intake.sv", "    .enable      (sram_enable),\n",
                               f"    .enable      (sram_enable),\n    .clock_enable ({expression}),\n")]


# Name and edits as file, text, replacement. Each text must occur exactly once in its file.
MUTANTS = [
    ("gate enabled from the accepted symbol", gate_enable("accepted")),
    ("gate enabled from the accepted symbol or the APB access", gate_enable("accepted || access_run")),
    ("gate enabled from symbol_accept only", gate_enable("symbol_accept")),
    ("gate enabled from access_run only", gate_enable("access_run")),
    ("gate enable one cycle late", gate_enable("sram_enable_late") + [LATE_REGISTER]),
    ("gate enable one cycle early", gate_enable("accepted || access_hold")),
    ("gate enable one cycle early for APB", gate_enable("symbol_accept || access_hold")),
    ("gate enable one cycle late for APB", gate_enable("symbol_accept || access_capture")),
    ("gate enable one cycle late for lookups", gate_enable("lookup_valid || access_run")),
    ("gate enable tied high", [("rrg_sram_64x28.sv", "    .enable      (enable),\n", "    .enable      (1'b1),\n")]),
    ("test enable tied low", [("rrg_sram_64x28.sv", "    .test_enable (test_enable),\n",
                               "    .test_enable (1'b0),\n")]),
    ("scan_enable not taken to the intake", [("regnitz_rrg.sv", "    .scan_enable               (scan_enable),\n",
                                              "    .scan_enable               (1'b0),\n")]),
    ("gate bypassed, SRAM on the free clock", [BYPASS]),
    ("gate bypassed, SRAM on the intake clock as before", [BYPASS, ("rrg_symbol_intake.sv", "    .clk         (clk),\n",
                                                                   "    .clk         (gated_clk),\n")]),
]


# Kinds of mismatch, by the words of the gate test's messages
CHECKS = [("edges", ("SRAM clock", "SRAM access without", "SRAM chip enable", "shift edges")),
          ("access count", ("SRAM accesses, expected",)),
          ("points", ("residual",)),
          ("reads", ("read of", "pslverr", "APB access"))]


def progress(text):
    print(f"gate mutants: {text}", flush=True)


def apply(rtl, edits):
    """Apply the edits to the copy and return the first problem, or an empty string"""
    for file, text, replacement in edits:
        path = rtl / file
        source = path.read_text()
        if source.count(text) != 1:
            return f"text found {source.count(text)} times in {file}: {text.strip()}"
        path.write_text(source.replace(text, replacement))
    return ""


def sources(rtl):
    return [str(rtl / "rrg_pkg.sv")] + sorted(str(p) for p in rtl.glob("*.sv") if p.name != "rrg_pkg.sv")


def models():
    return sorted(str(p) for p in Path("tb/cells").glob("*.v")) + sorted(str(p) for p in Path("tb/macros").glob("*.v"))


def build(folder, rtl, top, benches, lanes, threads):
    """Build one bench on the RTL copy with the cell and macro models"""
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(threads),
               f"+define+RRG_LANES={lanes}", "--top-module", top, "--Mdir", str(folder / "obj")]
    command += sources(rtl) + models() + benches
    with open(folder / "build.log", "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run(binary, log_path, arguments, seconds):
    """Run a bench and return its lines and verdict: pass, fail, hang or crash"""
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([str(binary)] + arguments, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        return [], "hang"
    lines = log_path.read_text().splitlines()
    if "BENCH FAIL" in lines or "SRAM CLOCKS FAIL" in lines:
        return lines, "fail"
    if result.returncode != 0 or "BENCH PASS" not in lines:
        return lines, "crash"
    return lines, "pass"


def caught_by(lines):
    """The kinds of check that report a mismatch"""
    kinds = []
    for line in lines:
        if "mismatch:" not in line:
            continue
        message = line.split("mismatch:", 1)[1]
        kind = next((name for name, words in CHECKS if any(word in message for word in words)), "other")
        if kind not in kinds:
            kinds.append(kind)
    return kinds


def gate_test(folder, rtl, lanes, threads, period, seconds):
    """The gate test's verdict on one RTL copy, its first mismatch and the checks that failed"""
    folder.mkdir(parents=True, exist_ok=True)
    if not build(folder, rtl, GATE_TOP, [GATE_BENCH], lanes, threads):
        return "build", f"see {folder}/build.log", []
    lines, verdict = run(folder / "obj" / f"V{GATE_TOP}", folder / "run.log", [f"+period_ns={period}"], seconds)
    first = next((line.strip() for line in lines if "mismatch" in line or "watchdog" in line), "")
    return verdict, first, caught_by(lines)


def locked_bench(folder, rtl, lanes, threads, period, seconds):
    """The locked testbench with the clock monitor bound in, and the verdict of each part"""
    folder.mkdir(parents=True, exist_ok=True)
    if not build(folder, rtl, LOCKED_TOP, [LOCKED_BENCH, MONITOR], lanes, threads):
        return "build", "build"
    bench = "pass"
    monitor = "pass"
    for test, busy in LOCKED_TESTS:
        log_path = folder / f"{test}.log"
        arguments = [f"+test={test}", f"+period_ns={period}"] + (["+sram_clocks_busy"] if busy else [])
        lines, verdict = run(folder / "obj" / f"V{LOCKED_TOP}", log_path, arguments, seconds)
        if verdict in ("hang", "crash"):
            return verdict, verdict
        if "BENCH PASS" not in lines:
            bench = "fail"
        if "SRAM CLOCKS PASS" not in lines:
            monitor = "fail"
    return bench, monitor


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--period", default="0.8333")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--only", nargs="*", help="numbers of the mutants to run")
    parser.add_argument("--no-locked", action="store_true", help="run the gate test alone")
    args = parser.parse_args()

    work = Path(args.work)
    chosen = range(len(MUTANTS)) if not args.only else [int(n) for n in args.only]

    # Stop when the unchanged RTL fails, because then every mutant would count as killed
    progress("unchanged RTL running")
    verdict, first, _ = gate_test(work / "original", Path(args.rtl), args.lanes, args.threads, args.period,
                                  args.seconds)
    if verdict != "pass":
        progress(f"FAIL the unchanged RTL does not pass the gate test ({verdict}): {first}")
        return 1
    progress("unchanged RTL passes the gate test")

    killed = 0
    survived = 0
    broken = 0
    rows = []
    for number in chosen:
        name, edits = MUTANTS[number]
        folder = work / f"mutant{number:02d}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copytree(args.rtl, folder / "rtl")

        # Stop on a mutant that does not apply or build, because an unchanged copy proves nothing
        problem = apply(folder / "rtl", edits)
        if problem:
            progress(f"{number:2d} {name}: not applied, {problem}")
            broken += 1
            continue
        verdict, first, kinds = gate_test(folder / "gate", folder / "rtl", args.lanes, args.threads, args.period,
                                          args.seconds)
        if verdict in ("build", "crash", "hang"):
            progress(f"{number:2d} {name}: no verdict, the gate test's {verdict}, {first or folder}")
            broken += 1
            continue
        bench, monitor = ("not run", "not run")
        if not args.no_locked:
            bench, monitor = locked_bench(folder / "locked", folder / "rtl", args.lanes, args.threads, args.period,
                                          args.seconds)
        locked = f"locked bench {bench}, clock monitor {monitor}"
        if verdict == "pass":
            survived += 1
            progress(f"{number:2d} {name}: SURVIVED the gate test; {locked}")
        else:
            killed += 1
            progress(f"{number:2d} {name}: killed by {', '.join(kinds)}, first {first}; {locked}")
        rows.append((number, name, "survived" if verdict == "pass" else "killed", ", ".join(kinds), bench, monitor))

    # Table of the draw
    progress(f"{'mutant':61s} {'gate test':10s} {'caught by':34s} {'locked bench':13s} monitor")
    for number, name, result, kinds, bench, monitor in rows:
        progress(f"{number:2d} {name:58s} {result:10s} {kinds:34s} {bench:13s} {monitor}")
    progress(f"LANES {args.lanes} at {args.period} ns, {killed} killed, {survived} survived, {broken} not applied")
    return 0 if survived == 0 and broken == 0 and killed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
