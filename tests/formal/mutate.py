#!/usr/bin/env python3
"""Copy the RTL and apply one mutation to the copy"""

import argparse
import shutil
import sys
from pathlib import Path

CONTEXT = 8


def count(lines, window):
    """Start indices of every occurrence of a run of lines."""
    size = len(window)
    return [start for start in range(len(lines) - size + 1) if lines[start:start + size] == window]


def locate(anchor, source, number):
    """Line number in source of the statement on line number of anchor, or an error text."""
    if not 1 <= number <= len(anchor):
        return None, f"has no line {number}"

    # Widen the line by its neighbours until the run occurs exactly once in
    # each copy, so that a moved or altered statement is refused rather than
    # taken for another one of the same text
    index = number - 1
    for reach in range(CONTEXT + 1):
        first = max(0, index - reach)
        window = anchor[first:index + reach + 1]
        found = count(source, window)
        if not found:
            return None, f"line {number}, with {reach} lines each side, is not in the other copy"
        if len(count(anchor, window)) == 1 and len(found) == 1:
            return found[0] + index - first + 1, None
    return None, f"line {number} stays ambiguous with {CONTEXT} neighbours each side"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the original RTL")
    parser.add_argument("--anchor", type=Path, default=None,
                        help="folder whose files the FILE:LINE places number, where it is not --rtl")
    parser.add_argument("--out", type=Path, required=True, help="folder for the mutated copy, emptied first")
    parser.add_argument("--change", nargs=3, action="append", required=True, metavar=("FILE:LINE", "OLD", "NEW"),
                        help="replace OLD by NEW on one line of a file inside --rtl; repeat for a change over lines")
    args = parser.parse_args()

    # Copy every source, then change the one line
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out)
    for place, old, new in args.change:
        name, number = place.rsplit(":", 1)
        number = int(number)
        target = args.out / name
        lines = target.read_text().splitlines(keepends=True)

        # Find the anchored statement in a copy whose file differs
        if args.anchor is not None and (args.anchor / name).read_bytes() != (args.rtl / name).read_bytes():
            anchor = (args.anchor / name).read_text().splitlines()
            source = (args.rtl / name).read_text().splitlines()
            found, error = locate(anchor, source, number)
            if error:
                print(f"mutate: FAIL {name}:{number} of {args.anchor} {error}")
                return 1
            print(f"mutate: {name}:{number} of {args.anchor} is line {found} of {args.rtl}")
            number = found
        if not 1 <= number <= len(lines):
            print(f"mutate: FAIL {name} has no line {number}")
            return 1
        line = lines[number - 1]

        # Refuse a change that does not match exactly once, so that a moved
        # line cannot mutate the wrong statement
        count = line.count(old)
        if count != 1:
            print(f"mutate: FAIL {name}:{number} holds '{old}' {count} times: {line.strip()}")
            return 1
        lines[number - 1] = line.replace(old, new)
        target.write_text("".join(lines))
        print(f"mutate: {name}:{number}: {line.strip()}  ->  {lines[number - 1].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
