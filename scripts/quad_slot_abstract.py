#!/usr/bin/env python3
# Slot abstract with the M9 supply straps open

import argparse
import re
import sys

# The block's abstract obstructs every metal over its whole outline. Over M9 the block holds only
# its supply straps, which are its pins, so the top's pads can land on them through V9 once that
# one obstruction is left out. Every other layer keeps its obstruction.
OPEN_LAYER = "M9"


def main():
    parser = argparse.ArgumentParser(description="Write the slot's abstract with its M9 straps open.")
    parser.add_argument("abstract", help="the block's abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.abstract).read()
    start, end = text.find("\n  OBS\n"), text.find("\n  END\n", text.find("\n  OBS\n"))
    if start < 0 or end < 0:
        sys.exit(f"quad_slot_abstract: no obstruction block in {args.abstract}")
    obstruction = text[start:end]
    layer = re.compile(rf"\n    LAYER {OPEN_LAYER} ;\n(     RECT [^\n]*\n?)+")
    opened, count = layer.subn("\n", obstruction)
    if count != 1:
        sys.exit(f"quad_slot_abstract: {count} {OPEN_LAYER} obstructions in {args.abstract}, not 1")
    pins = re.findall(rf"LAYER {OPEN_LAYER} ;", text[:start])
    if not pins:
        sys.exit(f"quad_slot_abstract: no {OPEN_LAYER} pin in {args.abstract}")
    with open(args.output, "w") as output:
        output.write(text[:start] + opened.rstrip("\n") + text[end:])
    print(f"quad_slot_abstract: {args.output} written, {OPEN_LAYER} open over {len(pins)} supply pin groups")


if __name__ == "__main__":
    main()
