#!/usr/bin/env python3
"""Cell models for netlist simulation"""

import argparse
import glob
import os
import re
import sys

VT_SUFFIXES = ("L", "SL")
KIT_SUFFIX = "R"
PRIMITIVE = re.compile(r"^primitive (\w+).*?^endprimitive[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^module (\w+).*?^endmodule[^\n]*\n", re.S | re.M)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
MODULE_NAME = re.compile(r"^module (\w+)", re.M)
KIT_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


class ModelError(Exception):
    pass


def progress(text):
    print(f"cell_models: {text}", flush=True)


def own_modules(folders):
    names = set()
    for folder in folders:
        for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
            with open(path) as handle:
                names.update(MODULE_NAME.findall(handle.read()))
    return names


def without_timing(module):
    """Drop the specify block and drive the delayed inputs that its checks would drive."""
    inputs = set()
    for declaration in re.findall(r"^\s*input ([^;]*);", module, re.M):
        inputs.update(name.strip() for name in declaration.split(","))
    delayed = [name for name in re.findall(r"\bdelayed_(\w+)", module) if name in inputs]
    body = SPECIFY.sub("", module)
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(delayed))
    return body.replace("endmodule", assigns + "endmodule", 1) if assigns else body


def write_models(kit_folder, own_folders, output):
    sources = sorted(glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*.v")))
    if not sources:
        raise ModelError(f"no cell models in {kit_folder}")
    skipped = own_modules(own_folders)

    # Take each primitive once, since every kit file repeats them
    primitives = {}
    bodies = []
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(PRIMITIVE.sub("", text))

    # Rename the kit's RVT cells to each Vt that the layout uses
    # The kit ships behaviour for RVT only, and the Vt flavours share it. Specify blocks are taken
    # out, because the simulator treats a module with one as a leaf and records no activity inside.
    count = 0
    parts = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    for suffix in VT_SUFFIXES:
        for body in bodies:
            renamed = re.sub(rf"_ASAP7_75t_{KIT_SUFFIX}\b", f"_ASAP7_75t_{suffix}", body)
            for match in MODULE.finditer(renamed):
                if match.group(1) in skipped:
                    continue
                parts.append(without_timing(match.group(0)))
                count += 1
    if count == 0:
        raise ModelError(f"no modules found in {kit_folder}")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(parts))
    progress(f"{count} cells and {len(primitives)} primitives in {output}, "
             f"{len(skipped)} cells left to {', '.join(own_folders)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="Verilog file to write, outside the repository")
    parser.add_argument("--kit", default=KIT_FOLDER)
    parser.add_argument("--own", action="append", default=[], help="folder of the project's own cell models")
    arguments = parser.parse_args()
    write_models(arguments.kit, arguments.own, arguments.output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ModelError, OSError) as error:
        progress(f"FAIL {error}")
        sys.exit(1)
