#!/usr/bin/env python3
"""Fewest symbols the symbol port takes in a stretch of cycles"""

import argparse
import itertools
import sys

# SRAM patterns by BEATS, one character a cycle: b for held by a window read, f for free
# At two beats both banks' windows double one SRAM, every other window of each bank reads it a
# second time, and each window's first read holds every SRAM. At three beats every window of
# one SRAM reads it twice.
PATTERNS = {
    2: ("bbbbbfbf", "bf"),
    3: ("bbf", "bff"),
}

# A symbol taken at an edge completes its word at the ring this many edges later
ARRIVAL = 4
ENTRIES = 6
LINKS = 16
NO_WORD, HELD_WORD, OTHER_WORD = 0, 1, 2


def fewest(cycles, held_pattern, other_pattern, staged):
    """Search every timing of words and return the fewest symbols taken"""
    period = len(held_pattern)
    other_pattern = (other_pattern * period)[:period]
    result = None
    for phase in range(period):

        # Start with any words waiting or in the intake
        states = {}
        for held, other in itertools.product(range(ENTRIES + 1), repeat=2):
            if held + other > ENTRIES:
                continue
            for intake in itertools.product((NO_WORD, HELD_WORD, OTHER_WORD), repeat=ARRIVAL):
                states[(held, other, intake, staged, 0)] = 0

        for cycle in range(cycles):
            position = (phase + cycle) % period
            following = {}
            for (held, other, intake, left, progress), taken in states.items():
                ready = held + other <= 1

                # Drain one word into each free SRAM, then take the arriving word
                held_next = held - (held > 0 and held_pattern[position] == "f")
                other_next = other - (other > 0 and other_pattern[position] == "f")
                if intake[0] == HELD_WORD:
                    held_next += 1
                elif intake[0] == OTHER_WORD:
                    other_next += 1
                if held_next + other_next > ENTRIES:
                    continue

                # Choose what the symbol taken at this edge completes
                # A staged word needs one symbol, any other word four.
                choices = [(NO_WORD, left, progress, taken)]
                if ready:
                    choices = [(NO_WORD, left, min(progress + 1, 3), taken + 1)]
                    for kind in (HELD_WORD, OTHER_WORD):
                        if left > 0:
                            choices.append((kind, left - 1, progress, taken + 1))
                        if progress == 3:
                            choices.append((kind, left, 0, taken + 1))
                for kind, left_next, progress_next, taken_next in choices:
                    key = (held_next, other_next, intake[1:] + (kind,), left_next, progress_next)
                    if following.get(key, cycles + 1) > taken_next:
                        following[key] = taken_next
            states = following

        phase_fewest = min(states.values())
        print(f"symbol rate: phase {phase} of {period}, fewest {phase_fewest}", flush=True)
        result = phase_fewest if result is None else min(result, phase_fewest)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--beats", type=int, choices=sorted(PATTERNS), required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--accesses", type=int, default=0,
                        help="constellation accesses that can start in the stretch")
    args = parser.parse_args()

    held_pattern, other_pattern = PATTERNS[args.beats]
    print(f"symbol rate: BEATS {args.beats}, {args.cycles} cycles, held SRAM {held_pattern}", flush=True)
    count = fewest(args.cycles, held_pattern, other_pattern, LINKS)
    if count is None:
        print("symbol rate: FAIL no state was reachable")
        return 1
    figure = count - args.accesses
    print(f"symbol rate: fewest {count} symbols in {args.cycles} cycles, {figure} with "
          f"{args.accesses} constellation accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
