#!/usr/bin/env python3
"""Constraint warnings in a stage log."""
import re
import sys

# Warnings of the timer that mean a constraint named nothing or was dropped.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|no objects|matches nothing)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py STAGE_LOG")
    path = sys.argv[1]
    try:
        with open(path, errors="replace") as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    if not lines:
        print(f"FAIL {path} is empty")
        sys.exit(1)
    found = [line.rstrip() for line in lines if UNMATCHED.search(line)]
    print(f"read {path}: {len(lines)} lines, {len(found)} constraints that match nothing")
    for line in found[:20]:
        print(f"  {line}")
    if found:
        print("FAIL constraints match nothing")
        sys.exit(1)


if __name__ == "__main__":
    main()
