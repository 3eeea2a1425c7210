#!/usr/bin/env python3
"""APB access count in sign-off's netlist runs"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROGRAM_WORDS = 1 << 16
RUN_SECONDS = 900

# bench instruction codes and APB kinds
OP_APB = 3
OP_END = 15
OPS = {1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 15}
APB_WRITE = 0

MONITOR = """\
// APB access monitor at the block's pins
`timescale 1ns/1ps
module apb_access_monitor (
  input wire pclk,
  input wire psel,
  input wire penable,
  input wire pready,
  input wire pwrite,
  input wire [11:0] paddr
);
  longint writes = 0;
  longint reads = 0;

  // count each transfer completed at a rising edge
  always @(posedge pclk) begin
    if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1) begin
      if (pwrite === 1'b1) writes++;
      else reads++;
      $display("APB_COUNT access %0d %03h", pwrite === 1'b1, paddr);
    end
  end

  final $display("\\nAPB_COUNT pins writes %0d reads %0d", writes, reads);
endmodule

bind regnitz_rrg apb_access_monitor apb_access_monitor (
  .pclk(pclk), .psel(psel), .penable(penable), .pready(pready), .pwrite(pwrite), .paddr(paddr));
"""

ACCESS_LINE = re.compile(r"^APB_COUNT access ([01]) ([0-9a-f]{3})$")
PINS_LINE = re.compile(r"^APB_COUNT pins writes (\d+) reads (\d+)$")
BENCH_TOTAL = re.compile(r"^\[\d+\] \d+ residuals, \d+ symbols, (\d+) APB accesses$")
DROPPED_LINE = re.compile(r"^\[\d+\] APB access to ([0-9a-f]{3}) dropped by presetn$")
RUN_FILE = re.compile(r"^run\.test=(\w+)\.(\w+)\.log\.cmd$")


class CountError(Exception):
    pass


def progress(text):
    print(f"apb_access_count: {text}", flush=True)


def md5(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


# Case programs
def read_program(path):
    memory = {}
    address = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            for word in text.split():
                if word.startswith("@"):
                    address = int(word[1:], 16)
                    continue
                try:
                    memory[address] = int(word, 16)
                except ValueError:
                    raise CountError(f"{path}:{number}: unparsed word '{word}'") from None
                address += 1
    return memory


def issued_accesses(path):
    """Accesses that the program starts, in order, as (direction, address)"""
    memory = read_program(path)
    accesses = []
    pc = 0
    while pc < PROGRAM_WORDS:
        word = memory.get(pc, 0)
        op = word >> 60
        if op not in OPS:
            raise CountError(f"{path}: word {pc} is not an instruction: {word:016x}")
        if op == OP_END:
            return accesses
        if op == OP_APB:
            kind = (word >> 40) & 0xF
            accesses.append(("write" if kind == APB_WRITE else "read", word & 0xFFF))
            pc += 2
        pc += 1
    raise CountError(f"{path}: no end instruction")


# Sign-off's build
def design_of(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    with open(os.path.join(ROOT, config["design"])) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    return design, period


def command_after_cd(path):
    """Folder and words of a sign-off command line 'cd DIR && WORDS'"""
    if not os.path.isfile(path):
        raise CountError(f"missing {path}")
    with open(path) as handle:
        words = shlex.split(handle.read().strip())
    if len(words) < 4 or words[0] != "cd" or words[2] != "&&":
        raise CountError(f"unparsed command in {path}")
    return words[1], words[3:]


def prepare_build(name, config_path, signoff_dir, netlist, work):
    """Sign-off's Verilator command for the final netlist, with the monitor added"""
    gatesim = os.path.join(signoff_dir, name, "gatesim", "final")
    source_root, verilate = command_after_cd(os.path.join(gatesim, "build.log.cmd"))
    _, compile_words = command_after_cd(os.path.join(gatesim, "compile.log.cmd"))
    if verilate[0] != "verilator":
        raise CountError(f"{gatesim}/build.log.cmd does not run Verilator")

    # Hold the flattened netlist to the given one
    _, flatten = command_after_cd(os.path.join(gatesim, "flatten.log.cmd"))
    read = re.search(r'read_verilog "([^"]+)"', " ".join(flatten))
    if not read:
        raise CountError(f"unparsed netlist in {gatesim}/flatten.log.cmd")
    if not os.path.isfile(read.group(1)):
        raise CountError(f"missing {read.group(1)}, which sign-off flattened")
    if md5(read.group(1)) != md5(netlist):
        raise CountError(f"{name}: sign-off flattened {read.group(1)}, which differs from {netlist}")

    # Take the same Verilator
    with open(os.path.join(gatesim, "build.log")) as handle:
        report = re.search(r"Verilator (\d+\.\d+)", handle.read())
    found = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    ours = re.search(r"Verilator (\d+\.\d+)", found)
    if not report or not ours or report.group(1) != ours.group(1):
        raise CountError(f"{name}: Verilator {ours.group(1) if ours else '?'} here, "
                         f"{report.group(1) if report else '?'} in sign-off's build")

    # Read the bench that this checkout holds
    design, _ = design_of(config_path)
    for file in design["bench"]["files"]:
        if not os.path.isfile(os.path.join(source_root, file)):
            raise CountError(f"missing {os.path.join(source_root, file)}, which sign-off built")
        if md5(os.path.join(source_root, file)) != md5(os.path.join(ROOT, file)):
            raise CountError(f"{name}: sign-off built {os.path.join(source_root, file)}, which differs from {file}")

    # Copy sign-off's generated files, so that a later sign-off run can empty its folder
    build = os.path.join(work, name)
    os.makedirs(build, exist_ok=True)
    generated = {}
    for file in ("flat.sv", "models.sv"):
        generated[os.path.join(gatesim, file)] = os.path.join(build, file)
    probe = os.path.join(signoff_dir, name, "design", "probe.sv")
    generated[probe] = os.path.join(build, "probe.sv")
    for original, copy in generated.items():
        if not os.path.isfile(original):
            raise CountError(f"missing {original}")
        with open(original) as handle:
            text = handle.read()
        with open(copy, "w") as handle:
            handle.write(text)
    monitor = os.path.join(build, "apb_access_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write(MONITOR)

    words = []
    skip = False
    for word in verilate:
        if skip:
            words.append(os.path.join(build, "obj"))
            skip = False
            continue
        skip = word == "--Mdir"
        words.append(generated.get(word, word))
    missing = [original for original in generated if original not in verilate]
    if missing:
        raise CountError(f"{name}: sign-off's command does not read {', '.join(missing)}")
    words.append(monitor)

    return build, words, compile_words, source_root


def build_bench(name, build, source_root, verilate, compile_words, jobs):
    binary = os.path.join(build, "obj", "bench")
    inputs = [word for word in verilate if os.path.isfile(word)]
    stamp_text = " ".join(verilate) + "\n" + "\n".join(f"{md5(path)} {path}" for path in inputs)
    stamp_path = os.path.join(build, "build.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp_path):
        with open(stamp_path) as handle:
            if handle.read() == stamp_text:
                progress(f"{name}: build up to date in {build}/obj")
                return binary
    if os.path.isdir(os.path.join(build, "obj")):
        shutil.rmtree(os.path.join(build, "obj"))
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(build, "build.log.cmd"), "w") as handle:
        handle.write(f"cd {source_root} && {shlex.join(verilate)}\n")
    progress(f"{name}: Verilator on sign-off's flat netlist with the monitor bound")
    start = time.time()
    with open(os.path.join(build, "build.log"), "w") as log:
        result = subprocess.run(verilate, cwd=source_root, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise CountError(f"{name}: Verilator failed, see {build}/build.log")

    # Compile as sign-off does, on our own job count
    if compile_words[:1] != ["make"] or "-C" not in compile_words or "-f" not in compile_words:
        raise CountError(f"{name}: unparsed compile command {shlex.join(compile_words)}")
    make = []
    words = iter(compile_words)
    for word in words:
        if word == "-C":
            make += ["-C", os.path.join(build, os.path.basename(next(words)))]
        elif word == "-j":
            next(words)
            make.append(f"-j{jobs}")
        elif re.fullmatch(r"-j\d+", word):
            make.append(f"-j{jobs}")
        else:
            make.append(word)
    if f"-j{jobs}" not in make:
        make.append(f"-j{jobs}")
    with open(os.path.join(build, "compile.log.cmd"), "w") as handle:
        handle.write(f"cd {build} && {shlex.join(make)}\n")
    progress(f"{name}: compiling with {jobs} jobs")
    with open(os.path.join(build, "compile.log"), "w") as log:
        result = subprocess.run(make, cwd=build, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CountError(f"{name}: compile failed, see {build}/compile.log")
    with open(stamp_path, "w") as handle:
        handle.write(stamp_text)
    progress(f"{name}: built in {time.time() - start:.0f} s")
    return binary


# Runs
def signoff_runs(gatesim, tests):
    """Sign-off's run arguments per test and start"""
    found = {}
    for path in sorted(glob.glob(os.path.join(gatesim, "run.test=*.log.cmd"))):
        match = RUN_FILE.match(os.path.basename(path))
        if not match or match.group(1) not in tests:
            continue
        _, words = command_after_cd(path)
        if "prlimit" not in words[0] or not any(word.endswith("/bench") for word in words):
            raise CountError(f"unparsed run command in {path}")
        binary = next(index for index, word in enumerate(words) if word.endswith("/bench"))
        found[(match.group(1), match.group(2))] = (words[:binary], words[binary + 1:], path[:-4])
    return found


def run_bench(binary, prefix, arguments, log, run_root):
    command = prefix + [binary] + arguments
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {run_root} && {shlex.join(command)}\n")
    start = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run(command, cwd=run_root, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS,
                           env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        with open(log, "a") as handle:
            handle.write(f"\napb_access_count: run stopped after {RUN_SECONDS} s\n")
    return time.time() - start


# Judging one run
def bench_lines(path):
    """The bench's own lines, up to Verilator's report"""
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("- S i m u l a t i o n"):
                break

            # Verilator's own lines name the source folder, which differs between checkouts.
            if line and not line.startswith(("APB_COUNT", "- ")):
                lines.append(line)
    return lines


def judge(log, issued, reference_log):
    verdict = {"issued_writes": sum(1 for kind, _ in issued if kind == "write"),
               "issued_reads": sum(1 for kind, _ in issued if kind == "read"),
               "pins_writes": None, "pins_reads": None, "bench": None, "dropped": 0,
               "bench_pass": False, "problems": []}
    problems = verdict["problems"]
    if not os.path.isfile(log):
        problems.append(f"no log {log}")
        return verdict

    accesses = []
    dropped = []
    netlist = False
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("APB_COUNT"):
                access = ACCESS_LINE.match(line)
                pins = PINS_LINE.match(line)
                if access:
                    accesses.append(("write" if access.group(1) == "1" else "read", int(access.group(2), 16)))
                elif pins:
                    verdict["pins_writes"], verdict["pins_reads"] = int(pins.group(1)), int(pins.group(2))
                else:
                    problems.append(f"unparsed line '{line}'")
                continue
            total = BENCH_TOTAL.match(line)
            drop = DROPPED_LINE.match(line)
            if total:
                verdict["bench"] = int(total.group(1))
            elif drop:
                dropped.append(int(drop.group(1), 16))
            elif line == "SIGNOFF netlist":
                netlist = True
            elif line == "BENCH PASS":
                verdict["bench_pass"] = True
            elif line == "BENCH FAIL":
                verdict["bench_pass"] = False
    verdict["dropped"] = len(dropped)

    if not netlist:
        problems.append("no 'SIGNOFF netlist' line, so the run did not simulate the netlist")
    if verdict["pins_writes"] is None:
        problems.append("no pin count in the log")
        return verdict
    if verdict["bench"] is None:
        problems.append("no count of the bench's own in the log")
    if (sum(1 for kind, _ in accesses if kind == "write"), sum(1 for kind, _ in accesses if kind == "read")) != \
            (verdict["pins_writes"], verdict["pins_reads"]):
        problems.append("the monitor's access lines disagree with its totals")
    pins_total = verdict["pins_writes"] + verdict["pins_reads"]
    if verdict["bench"] is not None and verdict["bench"] != pins_total:
        problems.append(f"the bench counts {verdict['bench']} accesses, the pins {pins_total}")

    # Walk the program's accesses against the pins', letting those that presetn dropped go missing
    seen = 0
    drop = 0
    for index, (kind, address) in enumerate(issued):
        if seen < len(accesses) and accesses[seen] == (kind, address):
            seen += 1
        elif drop < len(dropped) and dropped[drop] == address:
            drop += 1
        else:
            found = f"{accesses[seen][0]} {accesses[seen][1]:03x}" if seen < len(accesses) else "nothing"
            problems.append(f"issued access {index + 1} ({kind} {address:03x}) not at the pins, "
                            f"which show {found} as access {seen + 1}")
            break
    else:
        if seen != len(accesses):
            problems.append(f"{len(accesses) - seen} accesses at the pins that the program did not issue")
        if drop != len(dropped):
            problems.append(f"{len(dropped) - drop} accesses dropped by presetn that the program did not issue")

    # The monitor must not change what the bench prints
    if reference_log and os.path.isfile(reference_log):
        ours = bench_lines(log)
        theirs = bench_lines(reference_log)
        verdict["as_signoff"] = ours == theirs
        if ours != theirs:
            line = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            problems.append(f"the bench's output differs from sign-off's own run from line {line + 1}")
    else:
        verdict["as_signoff"] = None
    return verdict


def row(config, period, test, start, verdict):
    issued = f"{verdict['issued_writes']} W {verdict['issued_reads']} R"
    pins = "missing" if verdict["pins_writes"] is None else f"{verdict['pins_writes']} W {verdict['pins_reads']} R"
    bench = "missing" if verdict["bench"] is None else str(verdict["bench"])
    same = {True: "same", False: "differs", None: "-"}[verdict.get("as_signoff")]
    result = "FAIL" if verdict["problems"] else "PASS"
    return (f"{config:<20} {period:>6} {test:<18} {start:<6} {issued:>12} {verdict['dropped']:>7} {bench:>6} "
            f"{pins:>12} {same:>8}  {result}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration, signoff/NAME.toml")
    parser.add_argument("--tests", required=True, help="bench tests, separated by spaces")
    parser.add_argument("--netlist", required=True, help="final netlist that sign-off must have flattened")
    parser.add_argument("--signoff-dir", default="build/signoff", help="sign-off's output folder")
    parser.add_argument("--work", default="build/apb_count")
    parser.add_argument("--runs-dir", help="folder of the run logs, by default WORK/NAME/runs")
    parser.add_argument("--run-root", help="folder the bench runs in, which holds its cases; by default sign-off's")
    parser.add_argument("--starts", default="", help="only these starts (seed1, ones ...), separated by spaces")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--logs-only", action="store_true", help="judge the logs in the runs folder, run nothing")
    options = parser.parse_args()

    tests = options.tests.split()
    starts = options.starts.split()
    work = os.path.abspath(options.work)
    signoff_dir = os.path.realpath(options.signoff_dir)
    failures = []
    rows = []

    # Issued accesses, builds and runs per configuration
    plans = []
    for config_path in options.config:
        name = os.path.splitext(os.path.basename(config_path))[0]
        try:
            design, period = design_of(os.path.join(ROOT, config_path))
            cases = os.path.join(ROOT, design["bench"]["data"][0], f"lanes{options.lanes}")
            issued = {test: issued_accesses(os.path.join(cases, f"{test}.program")) for test in tests}
            for test in tests:
                writes = sum(1 for kind, _ in issued[test] if kind == "write")
                progress(f"{name}: {test} issues {writes} writes and {len(issued[test]) - writes} reads "
                         f"({os.path.relpath(cases, ROOT)})")
            gatesim = os.path.join(signoff_dir, name, "gatesim", "final")
            runs = signoff_runs(gatesim, tests)
            if starts:
                runs = {key: value for key, value in runs.items() if key[1] in starts}
            for test in tests:
                if not any(key[0] == test for key in runs):
                    failures.append(f"{name} {test}: no sign-off run of this test in {gatesim}")
            runs_dir = os.path.abspath(options.runs_dir) if options.runs_dir else os.path.join(work, name, "runs")
            os.makedirs(runs_dir, exist_ok=True)
            binary = None
            run_root = None
            if not options.logs_only:
                build, verilate, compile_words, source_root = prepare_build(
                    name, os.path.join(ROOT, config_path), signoff_dir, options.netlist, work)
                binary = build_bench(name, build, source_root, verilate, compile_words, options.jobs)
                run_root = os.path.abspath(options.run_root) if options.run_root else source_root
            plans.append((name, period, issued, runs, runs_dir, binary, run_root))
        except (CountError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{name}: {error}")
            progress(f"FAIL {name}: {error}")

    # Run the benches, two at a time
    if not options.logs_only:
        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            for name, period, issued, runs, runs_dir, binary, run_root in plans:
                for (test, start), (prefix, arguments, _) in sorted(runs.items()):
                    log = os.path.join(runs_dir, f"{test}.{start}.log")
                    jobs.append((name, test, start, pool.submit(run_bench, binary, prefix, arguments, log, run_root)))
            for name, test, start, job in jobs:
                progress(f"{name}: {test} from {start} ran in {job.result():.0f} s")

    # Judge every run
    header = (f"{'configuration':<20} {'period':>6} {'test':<18} {'start':<6} {'issued':>12} {'dropped':>7} "
              f"{'bench':>6} {'pins':>12} {'output':>8}  result")
    for name, period, issued, runs, runs_dir, _, _ in plans:
        for (test, start), (_, _, reference) in sorted(runs.items(), key=lambda item: (tests.index(item[0][0]), item[0][1])):
            verdict = judge(os.path.join(runs_dir, f"{test}.{start}.log"), issued[test], reference)
            rows.append(row(name, period, test, start, verdict))
            for problem in verdict["problems"]:
                failures.append(f"{name} {test} {start}: {problem}")
                progress(f"FAIL {name} {test} {start}: {problem}")

    print(header)
    for line in rows:
        print(line)
    print("issued: the case program's accesses; dropped: accesses that the bench reports dropped by presetn;")
    print("bench: the bench's own count; pins: psel, penable and pready at a rising pclk at the netlist's pins;")
    print("output: the bench's lines against sign-off's own run of the same start")
    passed = sum(1 for line in rows if line.endswith("PASS"))
    if failures or not rows:
        progress(f"FAIL {len(rows) - passed} of {len(rows)} runs, {len(failures)} problems")
        sys.exit(1)
    progress(f"PASS {passed} of {len(rows)} runs: every issued access reached the netlist's pins")


if __name__ == "__main__":
    main()
