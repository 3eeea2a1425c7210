#!/usr/bin/env python3
"""Clipped status mutants against the clipped testbench"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "tb/own/rrg_clipped_tb.sv"
TOP = "rrg_clipped_tb"

# Name, file, text, replacement. Each text must occur exactly once in its file.
MUTANTS = [
    # residual stage
    ("clipped flag loses its reset", "rrg_residual.sv",
     "      residual_clipped <= 1'b0;\n", ""),
    ("clipped flag resets to 1", "rrg_residual.sv",
     "      residual_clipped <= 1'b0;\n", "      residual_clipped <= 1'b1;\n"),
    ("clipped flag stuck at 0", "rrg_residual.sv",
     "residual_clipped <= held_valid && (out_of_range(rounded_i) || out_of_range(rounded_q));",
     "residual_clipped <= 1'b0;"),
    ("clipped flag without the held valid", "rrg_residual.sv",
     "residual_clipped <= held_valid && (", "residual_clipped <= 1'b1 && ("),
    ("clipped flag from I alone", "rrg_residual.sv",
     "(out_of_range(rounded_i) || out_of_range(rounded_q))", "(out_of_range(rounded_i))"),
    ("clipped flag from Q alone", "rrg_residual.sv",
     "(out_of_range(rounded_i) || out_of_range(rounded_q))", "(out_of_range(rounded_q))"),
    ("clipped flag needs I and Q", "rrg_residual.sv",
     "(out_of_range(rounded_i) || out_of_range(rounded_q))", "(out_of_range(rounded_i) && out_of_range(rounded_q))"),
    ("out of range above 2046", "rrg_residual.sv",
     "return rounded > 20'sd2047 ||", "return rounded > 20'sd2046 ||"),
    ("out of range above 2048", "rrg_residual.sv",
     "return rounded > 20'sd2047 ||", "return rounded > 20'sd2048 ||"),
    ("out of range above 4095", "rrg_residual.sv",
     "return rounded > 20'sd2047 ||", "return rounded > 20'sd4095 ||"),
    ("out of range below -2047", "rrg_residual.sv",
     "|| rounded < -20'sd2048;", "|| rounded < -20'sd2047;"),
    ("out of range below -2049", "rrg_residual.sv",
     "|| rounded < -20'sd2048;", "|| rounded < -20'sd2049;"),
    ("out of range below -4096", "rrg_residual.sv",
     "|| rounded < -20'sd2048;", "|| rounded < -20'sd4096;"),
    ("out of range above only", "rrg_residual.sv",
     "return rounded > 20'sd2047 || rounded < -20'sd2048;", "return rounded > 20'sd2047;"),
    ("out of range below only", "rrg_residual.sv",
     "return rounded > 20'sd2047 || rounded < -20'sd2048;", "return rounded < -20'sd2048;"),

    # register file
    ("clipped set inverted", "rrg_registers.sv",
     "{clipped_set, timeout_set, status_pending}", "{!clipped_set, timeout_set, status_pending}"),
    ("clipped set one edge late", "rrg_registers.sv",
     "{clipped_set, timeout_set, status_pending}", "{clipped_late, timeout_set, status_pending}"),
    ("clipped bit stuck at 0", "rrg_registers.sv",
     "{clipped_set, timeout_set, status_pending}", "{1'b0, timeout_set, status_pending}"),
    ("clipped bit never held", "rrg_registers.sv",
     "status <= (status & ~status_clear) |", "status <= ({1'b0, status[6:0]} & ~status_clear) |"),
    ("clipped bit keeps its value in reset", "rrg_registers.sv",
     "      status <= '0;\n", "      status <= {status[7], 7'h00};\n"),
    ("clipped bit resets to 1", "rrg_registers.sv",
     "      status <= '0;\n", "      status <= 8'h80;\n"),
    ("clear of clipped stuck at 0", "rrg_registers.sv",
     "? access_low[7:0] : 8'h00;", "? {1'b0, access_low[6:0]} : 8'h00;"),
    ("clear of clipped stuck at 1", "rrg_registers.sv",
     "? access_low[7:0] : 8'h00;", "? {1'b1, access_low[6:0]} : 8'h80;"),
    ("clear of clipped from bit 6", "rrg_registers.sv",
     "? access_low[7:0] : 8'h00;", "? {access_low[6], access_low[6:0]} : 8'h00;"),
    ("clear wins over clipped", "rrg_registers.sv",
     "status <= (status & ~status_clear) | {clipped_set, timeout_set, status_pending};",
     "status <= ((status | {clipped_set, 7'h00}) & ~status_clear) | {1'b0, timeout_set, status_pending};"),
    ("mask bit 7 stuck at 0", "rrg_registers.sv",
     "irq_mask <= access_low[7:0];", "irq_mask <= {1'b0, access_low[6:0]};"),
    ("mask bit 7 stuck at 1", "rrg_registers.sv",
     "irq_mask <= access_low[7:0];", "irq_mask <= {1'b1, access_low[6:0]};"),
    ("mask bit 7 keeps its value in reset", "rrg_registers.sv",
     "      irq_mask <= '0;\n", "      irq_mask <= {irq_mask[7], 7'h00};\n"),
    ("mask bit 7 resets to 1", "rrg_registers.sv",
     "      irq_mask <= '0;\n", "      irq_mask <= 8'h80;\n"),
    ("irq without bit 7", "rrg_registers.sv",
     "irq_level <= |(status & irq_mask);", "irq_level <= |(status[6:0] & irq_mask[6:0]);"),
    ("irq from bit 7 unmasked", "rrg_registers.sv",
     "irq_level <= |(status & irq_mask);", "irq_level <= |(status & {1'b1, irq_mask[6:0]});"),
    ("STATUS reads bit 7 as 0", "rrg_registers.sv",
     "read_value = {24'h0, status};", "read_value = {24'h0, 1'b0, status[6:0]};"),
    ("IRQ_MASK reads bit 7 as 0", "rrg_registers.sv",
     "read_value = {24'h0, irq_mask};", "read_value = {24'h0, 1'b0, irq_mask[6:0]};"),
    ("ID reads revision bit 0 inverted", "rrg_registers.sv",
     "read_value = {IDENTIFIER_HIGH, revision};", "read_value = {IDENTIFIER_HIGH, revision ^ 8'h01};"),
    ("ID reads revision bit 7 stuck at 1", "rrg_registers.sv",
     "read_value = {IDENTIFIER_HIGH, revision};", "read_value = {IDENTIFIER_HIGH, 1'b1, revision[6:0]};"),

    # revision ties
    ("revision 2", "rrg_revision.sv",
     "parameter logic [7:0] REVISION = 8'h03", "parameter logic [7:0] REVISION = 8'h02"),
    ("revision ties swapped", "rrg_revision.sv",
     "assign revision[i] = REVISION[i] ? high : low;", "assign revision[i] = REVISION[i] ? low : high;"),
    ("revision bit 1 on its twin", "rrg_revision.sv",
     "assign revision[i] = REVISION[i] ? high : low;",
     "assign revision[i] = (REVISION[i] ^ (i == 1)) ? high : low;"),
]

# The late mutant needs a register for the delayed flag
LATE_REGISTER = """  logic clipped_late;

  always_ff @(posedge clk) begin
    clipped_late <= clipped_set;
  end

"""


def apply(rtl, mutant):
    """Apply one mutant to the copy and return False when its text is not found exactly once"""
    name, file, text, replacement = mutant
    path = rtl / file
    source = path.read_text()
    if source.count(text) != 1:
        print(f"clipped mutants: {name}: text found {source.count(text)} times in {file}", flush=True)
        return False
    source = source.replace(text, replacement)
    if "clipped_late" in replacement:
        anchor = "  // Register the interrupt level\n"
        if source.count(anchor) != 1:
            print(f"clipped mutants: {name}: no place for the late register in {file}", flush=True)
            return False
        source = source.replace(anchor, LATE_REGISTER + anchor)
    path.write_text(source)
    return True


def build(folder, rtl, lanes, threads):
    """Build the bench on the RTL copy with the cell and macro models"""
    sources = [str(rtl / "rrg_pkg.sv")] + sorted(str(p) for p in rtl.glob("*.sv") if p.name != "rrg_pkg.sv")
    models = sorted(str(p) for p in Path("tb/cells").glob("*.v")) + sorted(str(p) for p in Path("tb/macros").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(threads),
               f"+define+RRG_LANES={lanes}", "--top-module", TOP, "--Mdir", str(folder / "obj")]
    command += sources + models + [BENCH]
    with open(folder / "build.log", "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run(folder, period, seconds):
    """Run the bench and return its verdict: pass, fail, hang or crash"""
    log_path = folder / "run.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([str(folder / "obj" / f"V{TOP}"), f"+period_ns={period}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "hang"
    lines = log_path.read_text().splitlines()
    if "BENCH FAIL" in lines:
        return "fail"
    if result.returncode != 0:
        return "crash"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    if "BENCH PASS" in lines:
        return "pass"
    return "crash"


def run_four_state(folder, rtl, lanes, period, simulator):
    """Run the bench in the four-state simulator and return its verdict"""
    files = folder / "four_state.f"
    sources = [str(rtl / "rrg_pkg.sv")] + sorted(str(p) for p in rtl.glob("*.sv") if p.name != "rrg_pkg.sv")
    models = sorted(str(p) for p in Path("tb/cells").glob("*.v")) + sorted(str(p) for p in Path("tb/macros").glob("*.v"))
    files.write_text("\n".join([f"+define+RRG_LANES={lanes}"] + sources + models + [BENCH]) + "\n")
    log_path = folder / "four_state.log"
    result = subprocess.run([simulator, "--top", TOP, "--files", str(files), "--log", str(log_path),
                             f"+period_ns={period}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = log_path.read_text().splitlines() if log_path.exists() else []
    if "BENCH FAIL" in lines:
        return "fail"
    if result.returncode != 0 or "BENCH PASS" not in lines:
        return "crash"
    return "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", default="0.8333")
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("--only", nargs="*", help="numbers of the mutants to run")
    parser.add_argument("--four-state", help="simulation script that runs a mutant again in four states when the "
                        "two-state run passes")
    args = parser.parse_args()

    work = Path(args.work)
    chosen = range(len(MUTANTS)) if not args.only else [int(n) for n in args.only]
    killed = 0
    survived = 0
    broken = 0
    for number in chosen:
        name, file = MUTANTS[number][:2]
        folder = work / f"mutant{number:02d}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copytree(args.rtl, folder / "rtl")

        # Stop on a mutant that does not apply or build, because an unchanged copy proves nothing
        if not apply(folder / "rtl", MUTANTS[number]):
            broken += 1
            continue
        if not build(folder, folder / "rtl", args.lanes, args.threads):
            print(f"clipped mutants: {number:2d} {name} ({file}) did not build, see {folder}/build.log", flush=True)
            broken += 1
            continue
        verdict = run(folder, args.period, args.seconds)
        log = (folder / "run.log").read_text().splitlines()

        # Two states hide a mutant that only lets an unknown through, so try it in four
        if verdict == "pass" and args.four_state:
            verdict = run_four_state(folder, folder / "rtl", args.lanes, args.period, args.four_state)
            if verdict != "pass":
                verdict = f"four-state {verdict}"
                log = (folder / "four_state.log").read_text().splitlines()
        first = next((line for line in log if "mismatch" in line or "watchdog" in line), "")
        if verdict == "pass":
            survived += 1
            print(f"clipped mutants: {number:2d} {name} ({file}) SURVIVED", flush=True)
        else:
            killed += 1
            print(f"clipped mutants: {number:2d} {name} ({file}) killed, {verdict}: {first.strip()}", flush=True)

    print(f"clipped mutants: LANES {args.lanes} at {args.period} ns, {killed} killed, {survived} survived, "
          f"{broken} not applied")
    return 0 if survived == 0 and broken == 0 and killed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
