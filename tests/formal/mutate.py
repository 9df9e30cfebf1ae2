#!/usr/bin/env python3
"""Copy the RTL and apply one mutation to the copy"""

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the original RTL")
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
