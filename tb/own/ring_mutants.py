#!/usr/bin/env python3
"""Ring keep mutants"""

import argparse
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RULES_BENCH = "tb/own/rrg_rules_tb.sv"
RULES_TOP = "rrg_rules_tb"
LOCKED_BENCH = "tb/regnitz_rrg_tb.sv"
LOCKED_TOP = "regnitz_rrg_tb"
RING = "rrg_symbol_ring.sv"

# Name, file, text, replacement. Each text must occur exactly once in its file.
MUTANTS = [
    # window assembly
    ("word 0 from the SRAM under take_first", RING,
     "end else if (q == 0 && second_take_first) begin", "end else if (1'b0) begin"),
    ("last word from the SRAM under take_last", RING,
     "end else if (second_take_last) begin", "end else if (1'b0) begin"),
    ("kept word ahead of a waiting last word", RING,
     "if (word_hit[4]) begin", "if (word_hit[4] && !second_take_last) begin"),
    ("last word from the other bank's kept word", RING,
     "last_data <= kept_data[second_bank];", "last_data <= kept_data[!second_bank];"),

    # first read
    ("take_first reads word w, not w + 4", RING,
     "{window_link, request_word[memory][5:2] + 4'd1};", "{window_link, request_word[memory][5:2]};"),
    ("second read not suppressed under a take", RING,
     "read_second <= read_first && first_offset != 2'd0 && !first_take_first && !first_take_last;",
     "read_second <= read_first && first_offset != 2'd0;"),

    # kept word and its tag
    ("kept tag word without the + 4", RING,
     "assign keep_word = second_word + 6'd4;", "assign keep_word = second_word;"),
    ("kept word not dropped on a drain", RING,
     "kept_overwritten[bank] = 1'b1;", "kept_overwritten[bank] = 1'b0;"),
    ("kept word loaded at the edge of its drain", RING,
     "\n      if (keep_load && !keep_drained && second_bank == 1'(bank)) begin",
     "\n      if (keep_load && second_bank == 1'(bank)) begin"),
    ("kept valid not cleared by core reset", RING,
     "      kept_valid <= '0;\n", ""),
    ("one kept word for both banks", "regnitz_rrg.sv",
     "    .window_bank       (window_bank),\n", "    .window_bank       (1'b0),\n"),

    # lookup
    ("lookup ignores the pending load", RING,
     "if (pending_load && second_bank == window_bank) begin", "if (1'b0) begin"),
    ("lookup takes a pending load of the other bank", RING,
     "if (pending_load && second_bank == window_bank) begin", "if (pending_load) begin"),
    ("lookup misses a pending second read", RING,
     "assign pending_load = keep_load || read_second;", "assign pending_load = keep_load;"),
    ("lookup ignores a drain at the pending load", RING,
     "expected_valid = !(keep_load && keep_drained);", "expected_valid = 1'b1;"),
    ("lookup ignores a drain at the request edge", RING,
     "expected_valid = kept_valid[window_bank] && !kept_overwritten[window_bank];",
     "expected_valid = kept_valid[window_bank];"),
    ("lookup ignores the kept link", RING,
     "expected_link = kept_link[window_bank];", "expected_link = window_link;"),
]

# Mutants that cannot change a residual, a register or the symbol port's bounds, with the reason
EQUIVALENT = {
    "kept valid not cleared by core reset":
        "every window after a core reset reads only words written since the reset, and each such word "
        "is still in the buffer or the staging registers, which take priority, or has been drained, "
        "which drops a kept word of the same link and word",
}

# Kinds of mismatch in the cut stream's log, by the words of its messages
CHECKS = [("STATUS", ("STATUS",)),
          ("port bounds", ("symbol_ready", "symbols taken", "runs of")),
          ("windows", ("not held",)),
          ("residuals", ("residual",))]


def progress(text):
    print(f"ring mutants: {text}", flush=True)


def sources(rtl):
    return [str(rtl / "rrg_pkg.sv")] + sorted(str(p) for p in rtl.glob("*.sv") if p.name != "rrg_pkg.sv")


def models():
    return sorted(str(p) for p in Path("tb/cells").glob("*.v")) + sorted(str(p) for p in Path("tb/macros").glob("*.v"))


def apply(rtl, mutant):
    """Apply one mutant to the copy and return the problem, or an empty string"""
    name, file, text, replacement = mutant
    path = rtl / file
    source = path.read_text()
    if source.count(text) != 1:
        return f"text found {source.count(text)} times in {file}: {text.strip()}"
    path.write_text(source.replace(text, replacement))
    return ""


def build(folder, command):
    """Run one build and return True when it succeeds"""
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "build.log", "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run(binary, log_path, arguments, seconds):
    """Run a bench and return its lines and verdict: pass, fail, hang or crash"""
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([str(binary)] + arguments, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        return log_path.read_text().splitlines(), "hang"
    lines = log_path.read_text().splitlines()
    if "BENCH FAIL" in lines:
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


def failed_trials(lines):
    """The cut stream's trials that failed, and all its trials"""
    verdicts = [line for line in lines if line.startswith("cut stream: ")
                and (line.endswith(" passed") or " FAILED with " in line)]
    return sum(1 for line in verdicts if " FAILED with " in line), len(verdicts)


def cut_stream(folder, rtl, args, threads):
    """The cut stream's verdict on one RTL copy, with the checks and trials that failed and the first mismatch"""
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(threads),
               "--unroll-count", "1", f"+define+RRG_LANES={args.lanes}", "--top-module", RULES_TOP,
               "--Mdir", str(folder / "obj")]
    if not build(folder, command + sources(rtl) + models() + [RULES_BENCH]):
        return "build", [], f"see {folder}/build.log"
    lines, verdict = run(folder / "obj" / f"V{RULES_TOP}", folder / "cut_stream.log",
                         ["+test=cut_stream", f"+period_ns={args.period}"], args.seconds)
    first = next((line.strip() for line in lines if "mismatch" in line or "watchdog" in line), "")
    kinds = caught_by(lines)
    failed, trials = failed_trials(lines)
    if failed:
        kinds.append(f"{failed} of {trials} trials")
    return verdict, kinds, first


def workload(folder, rtl, args, threads):
    """The locked testbench's workload on one RTL copy, built as the bench target builds it"""
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(threads),
               f"+define+RRG_LANES={args.lanes}", "--top-module", LOCKED_TOP, "--Mdir", str(folder / "obj")]
    if not build(folder, command + sources(rtl) + [LOCKED_BENCH] + models()):
        return "build", f"see {folder}/build.log"
    lines, verdict = run(folder / "obj" / f"V{LOCKED_TOP}", folder / "workload.log",
                         ["+test=workload", f"+period_ns={args.period}"], args.seconds)
    first = next((line.strip() for line in lines if "mismatch" in line), "")
    return verdict, first


def judge(folder, rtl, args, threads):
    """Both verdicts on one RTL copy"""
    cut_verdict, kinds, cut_first = cut_stream(folder / "cut_stream", rtl, args, threads)
    locked_verdict, locked_first = workload(folder / "workload", rtl, args, threads)
    return cut_verdict, kinds, cut_first, locked_verdict, locked_first


def mutant_job(number, args):
    """Copy the RTL, apply one mutant and judge it"""
    name, file = MUTANTS[number][:2]
    folder = Path(args.work) / f"mutant{number:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(args.rtl, folder / "rtl")
    problem = apply(folder / "rtl", MUTANTS[number])
    if problem:
        return number, ("build", [], problem, "build", problem), 0.0
    progress(f"{number:2d} {name} running")
    started = time.time()
    result = judge(folder, folder / "rtl", args, 1)
    return number, result, time.time() - started


def describe(cut_verdict, kinds, locked_verdict):
    """Which check killed the mutant, or SURVIVED"""
    killers = []
    if cut_verdict != "pass":
        detail = ", ".join(kinds) if cut_verdict == "fail" else cut_verdict
        killers.append(f"cut_stream ({detail})")
    if locked_verdict != "pass":
        killers.append("workload" if locked_verdict == "fail" else f"workload ({locked_verdict})")
    return "killed by " + " and ".join(killers) if killers else "SURVIVED"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", default="0.8333")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--only", nargs="*", help="numbers of the mutants to run")
    args = parser.parse_args()

    work = Path(args.work)
    chosen = list(range(len(MUTANTS))) if not args.only else [int(n) for n in args.only]

    # Stop on a mutant that does not apply, because an unchanged copy proves nothing
    missing = 0
    for number in chosen:
        name, file, text, _ = MUTANTS[number]
        count = (Path(args.rtl) / file).read_text().count(text)
        if count != 1:
            progress(f"{number:2d} {name}: FAIL text found {count} times in {file}: {text.strip()}")
            missing += 1
    if missing:
        progress(f"FAIL {missing} mutants do not apply to {args.rtl}")
        return 1

    # Stop when the unchanged RTL fails, because then every mutant would count as killed
    progress(f"unchanged RTL at LANES {args.lanes} and {args.period} ns running")
    started = time.time()
    folder = work / "original"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(args.rtl, folder / "rtl")
    cut_verdict, _, cut_first, locked_verdict, locked_first = judge(folder, folder / "rtl", args, args.threads)
    if cut_verdict != "pass" or locked_verdict != "pass":
        progress(f"FAIL the unchanged RTL gives cut_stream {cut_verdict} and workload {locked_verdict}: "
                 f"{cut_first or locked_first}")
        return 1
    progress(f"unchanged RTL passes cut_stream and workload in {time.time() - started:.0f} s")

    # Run the mutants, one build thread each
    rows = {}
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(mutant_job, number, args) for number in chosen]
        for job in jobs:
            number, (cut_verdict, kinds, cut_first, locked_verdict, locked_first), seconds = job.result()
            name = MUTANTS[number][0]
            if "build" in (cut_verdict, locked_verdict):
                verdict = "did not build"
            else:
                verdict = describe(cut_verdict, kinds, locked_verdict)
            if verdict == "SURVIVED" and name in EQUIVALENT:
                verdict = "survived, equivalent"
            rows[number] = (name, verdict)
            progress(f"{number:2d} {name}: {verdict} in {seconds:.0f} s")
            first = cut_first if cut_verdict != "pass" else locked_first if locked_verdict != "pass" else ""
            if first:
                progress(f"   first {first}")
            if verdict == "survived, equivalent":
                progress(f"   {EQUIVALENT[name]}")

    killed = sum(1 for name, verdict in rows.values() if verdict.startswith("killed"))
    survived = sum(1 for name, verdict in rows.values() if verdict == "SURVIVED")
    equivalent = sum(1 for name, verdict in rows.values() if verdict == "survived, equivalent")
    broken = sum(1 for name, verdict in rows.values() if verdict == "did not build")

    # Table of the draw
    progress(f"{'mutant':48s} result")
    for number in sorted(rows):
        name, verdict = rows[number]
        progress(f"{number:2d} {name:45s} {verdict}")
    progress(f"LANES {args.lanes} at {args.period} ns, {killed} killed, {survived} survived, {equivalent} equivalent, "
             f"{broken} did not build")
    return 0 if survived == 0 and broken == 0 and killed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
