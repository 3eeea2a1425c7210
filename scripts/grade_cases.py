#!/usr/bin/env python3
"""Test cases for a core period other than 1.2 GHz's"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import generate  # noqa: E402
import scenario  # noqa: E402

# The testbench's pclk period
PCLK_PERIOD_NS = 10.0


def main():
    parser = argparse.ArgumentParser(description="Write the test cases for the testbench run at another core period.")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the run")
    parser.add_argument("--output", required=True, help="folder that takes the lanesN folders")
    parser.add_argument("--lanes", type=int, nargs="*", default=[6, 8, 10])
    args = parser.parse_args()

    # Set the clk cycles in a pclk period, which the model's aligned APB accesses count in
    cycles = PCLK_PERIOD_NS / args.period_ns
    if abs(cycles - round(cycles)) > 0.01:
        sys.exit(f"grade_cases: FAIL {args.period_ns} ns gives {cycles:.3f} clk cycles a pclk period, not a whole number")
    scenario.PCLK_CYCLES = round(cycles)
    print(f"grade_cases: {scenario.PCLK_CYCLES} clk cycles a pclk period at {args.period_ns} ns", flush=True)

    # Write the cases through the generator's own command line
    sys.argv = [generate.__file__, "--output", args.output, "--lanes", *map(str, args.lanes)]
    generate.main()


if __name__ == "__main__":
    main()
