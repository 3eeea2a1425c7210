#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_shares  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS 0.63 V 100 C", "fast": "FF 0.77 V 0 C", "typical": "TT 0.70 V 25 C"}
BOTH_GRADES = "both"
SHIFT_PERIOD_PS = 10000.0
MANIFEST = "MANIFEST.csv"
COLUMNS = ["file", "kind", "grade", "corner", "mode", "bytes", "md5", "release", "commit"]
TRIAL_RELEASE = (2, 1)
TRIAL_RECORD = "regnitz_rrg_quad_trial.rst"
ROW_RELEASE = (2, 2)
ROW_RECORD = "regnitz_rrg_row.rst"
CLOCK = re.compile(r"^create_clock -name clk -period ([\d.]+) ", re.MULTILINE)


class ManifestError(Exception):
    pass


def progress(text):
    print(f"handoff_manifest: {text}", flush=True)


def package(design, release):
    """List each file with its kind, grade, corner and mode"""
    # From release 2.1 the models also hold the shift arcs, and the trial top's record comes along
    with_trial = tuple(map(int, release.split(".")[:2])) >= TRIAL_RELEASE
    files = [
        (f"{design}.gds", "layout", BOTH_GRADES, "", ""),
        (f"{design}.lef", "abstract", BOTH_GRADES, "", ""),
        (f"{design}.v", "netlist", BOTH_GRADES, "", ""),
    ]
    for corner, conditions in CORNERS.items():
        files.append((f"{design}_{corner}.lib", "timing model", BOTH_GRADES, conditions,
                      "func and shift" if with_trial else "func"))
        files.append((f"{design}_{corner}.spef", "parasitics", BOTH_GRADES, conditions, ""))
    files.append((f"{design}_func.sdc", "constraints", power_shares.GRADES["1.2"].name, "", "func"))
    files.append((f"{design}_1300_func.sdc", "constraints", power_shares.GRADES["1.3"].name, "", "func"))
    files.append((f"{design}_shift.sdc", "constraints", BOTH_GRADES, "", "shift"))
    for grade in power_shares.GRADES.values():
        files.append((f"{design}_power_typical_{grade.label}.csv", "power report", grade.name, CORNERS["typical"],
                      "func"))
    if tuple(map(int, release.split(".")[:2])) >= ROW_RELEASE:
        files.append((ROW_RECORD, "row record", BOTH_GRADES, "", ""))
    elif with_trial:
        files.append((TRIAL_RECORD, "trial top record", BOTH_GRADES, "", ""))
    return files


def grade_faults(folder, name, kind, grade, mode):
    """Check that a constraint file or power report is of the grade that the list gives it"""
    path = os.path.join(folder, name)
    grades = {known.name: known for known in power_shares.GRADES.values()}
    if kind == "constraints":
        expected_ps = SHIFT_PERIOD_PS if mode == "shift" else 1000.0 * grades[grade].period_ns
        with open(path) as handle:
            periods = CLOCK.findall(handle.read())
        if len(periods) != 1 or abs(float(periods[0]) - expected_ps) > 0.05:
            return [f"{name} clocks clk at {' and '.join(periods) or 'no'} ps, not at the {expected_ps:.1f} ps "
                    f"of {grade if mode == 'func' else 'shift'}"]
    if kind == "power report":
        try:
            _, table_grade = power_shares.read_table(path)
        except power_shares.PowerError as error:
            return [str(error)]
        if table_grade.name != grade:
            return [f"{name} holds the power of {table_grade.name}, not of {grade}"]
    return []


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, text=True,
                                capture_output=True, timeout=60)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise ManifestError(f"git describe did not run: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        raise ManifestError(f"git describe failed: {result.stderr.strip()}")
    return result.stdout.strip()


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--design", default="regnitz_rrg")
    parser.add_argument("--release", required=True, help="release of the block in the package, such as 1.3 or 1.3.1")
    arguments = parser.parse_args()
    if not re.fullmatch(r"\d+\.\d+(\.\d+)?", arguments.release):
        raise ManifestError(f"release {arguments.release} is not a release number such as 1.3 or 1.3.1")
    manifest = os.path.join(arguments.folder, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)
    if not os.path.isdir(arguments.folder):
        raise ManifestError(f"missing folder {arguments.folder}")

    # Check the package against the list
    files = package(arguments.design, arguments.release)
    expected = {name for name, *_ in files}
    present = set(os.listdir(arguments.folder))
    failures = [f"missing {name}" for name in sorted(expected - present)]
    failures += [f"{name} is not part of the package" for name in sorted(present - expected)]
    failures += [f"{name} is empty" for name in sorted(expected & present)
                 if os.path.getsize(os.path.join(arguments.folder, name)) == 0]

    # Check the grade of each constraint file and power report
    for name, kind, grade, _, mode in files:
        if name in present and os.path.getsize(os.path.join(arguments.folder, name)) > 0:
            failures += grade_faults(arguments.folder, name, kind, grade, mode)
    for text in failures:
        progress(f"FAIL {text}")
    if failures:
        progress(f"{len(failures)} faults in {arguments.folder}, no manifest written")
        return 1

    # Write one row a file
    built_from = commit()
    rows = []
    for name, kind, grade, corner, mode in files:
        path = os.path.join(arguments.folder, name)
        rows.append([name, kind, grade, corner, mode, os.path.getsize(path), md5(path), arguments.release, built_from])
        progress(f"{name}: {kind}, {grade}, {rows[-1][5]} bytes")
    with open(manifest + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(manifest + ".part", manifest)
    progress(f"{manifest}: {len(rows)} files of release {arguments.release} from commit {built_from}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ManifestError, power_shares.PowerError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
