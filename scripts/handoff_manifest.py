#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS 0.63 V 100 C", "fast": "FF 0.77 V 0 C", "typical": "TT 0.70 V 25 C"}
MODES = ("func", "shift")
MANIFEST = "MANIFEST.csv"
COLUMNS = ["file", "kind", "corner", "mode", "bytes", "md5", "revision", "commit"]


class ManifestError(Exception):
    pass


def progress(text):
    print(f"handoff_manifest: {text}", flush=True)


def package(design):
    files = [
        (f"{design}.gds", "layout", "", ""),
        (f"{design}.lef", "abstract", "", ""),
        (f"{design}.v", "netlist", "", ""),
    ]
    for corner, conditions in CORNERS.items():
        files.append((f"{design}_{corner}.lib", "timing model", conditions, "func"))
        files.append((f"{design}_{corner}.spef", "parasitics", conditions, ""))
    files += [(f"{design}_{mode}.sdc", "constraints", "", mode) for mode in MODES]
    files.append((f"{design}_power_typical.csv", "power report", CORNERS["typical"], "func"))
    return files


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
    parser.add_argument("--revision", required=True, help="release of the block in the package, such as 1.1")
    arguments = parser.parse_args()
    if not re.fullmatch(r"\d+\.\d+", arguments.revision):
        raise ManifestError(f"revision {arguments.revision} is not a release number such as 1.1")
    manifest = os.path.join(arguments.folder, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)
    if not os.path.isdir(arguments.folder):
        raise ManifestError(f"missing folder {arguments.folder}")

    # Check the package against the list
    files = package(arguments.design)
    expected = {name for name, *_ in files}
    present = set(os.listdir(arguments.folder))
    failures = [f"missing {name}" for name in sorted(expected - present)]
    failures += [f"{name} is not part of the package" for name in sorted(present - expected)]
    failures += [f"{name} is empty" for name in sorted(expected & present)
                 if os.path.getsize(os.path.join(arguments.folder, name)) == 0]
    for text in failures:
        progress(f"FAIL {text}")
    if failures:
        progress(f"{len(failures)} faults in {arguments.folder}, no manifest written")
        return 1

    # Write one row a file
    built_from = commit()
    rows = []
    for name, kind, corner, mode in files:
        path = os.path.join(arguments.folder, name)
        rows.append([name, kind, corner, mode, os.path.getsize(path), md5(path), arguments.revision, built_from])
        progress(f"{name}: {kind}, {rows[-1][4]} bytes")
    with open(manifest + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(manifest + ".part", manifest)
    progress(f"{manifest}: {len(rows)} files of release {arguments.revision} from commit {built_from}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ManifestError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
