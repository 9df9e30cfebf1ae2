#!/usr/bin/env python3
# Budget references of the hand-off SDCs

import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\b")


def statements(text):
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip()]


def check(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_view_sdc: FAIL {path}: {error}")
        return False
    delays = [line for line in statements(text) if DELAY.match(line)]
    if not delays:
        print(f"check_view_sdc: FAIL {path}: no port delays")
        return False
    missing = [line for line in delays if "-reference_pin" not in line.split()]
    if missing:
        print(f"check_view_sdc: FAIL {path}: {len(missing)} of {len(delays)} port delays count from the clock pin")
        for line in missing[:3]:
            print(f"  {line}")
        return False
    print(f"check_view_sdc: {path}: all {len(delays)} port delays carry a reference pin")
    return True


def main():
    if len(sys.argv) < 2:
        print("usage: check_view_sdc.py SDC...")
        return 1
    results = [check(path) for path in sys.argv[1:]]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
