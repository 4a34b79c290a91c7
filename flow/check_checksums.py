#!/usr/bin/env python3
"""Release files against their recorded checksums."""
import argparse
import hashlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sums", help="lines of sha256 and path, as sha256sum writes them; # starts a comment")
    parser.add_argument("--use", action="append", default=[], metavar="PATH=COPY",
                        help="read COPY in place of the recorded file or folder PATH")
    args = parser.parse_args()

    # Read the recorded sums
    try:
        with open(args.sums) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"FAIL cannot read {args.sums}: {error}")
        sys.exit(1)
    recorded = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"FAIL cannot read {args.sums} line {number}: {line}")
            sys.exit(1)
        recorded.append((fields[1], fields[0]))
    if not recorded:
        print(f"FAIL cannot read {args.sums}: no checksums")
        sys.exit(1)
    swaps = [item.split("=", 1) for item in args.use]

    # Compare each file
    failures = 0
    for path, expected in recorded:
        actual_path = path
        for old, new in swaps:
            if path == old or path.startswith(old.rstrip("/") + "/"):
                actual_path = new + path[len(old):]
        shown = path if actual_path == path else f"{path} (read from {actual_path})"
        try:
            actual = digest(actual_path)
        except OSError as error:
            print(f"FAIL cannot read {shown}: {error.strerror}")
            failures += 1
            continue
        if actual == expected:
            print(f"PASS {shown}")
        else:
            print(f"FAIL {shown}: sha256 {actual[:16]}..., recorded {expected[:16]}...")
            failures += 1

    print(f"{len(recorded) - failures} of {len(recorded)} files match {args.sums}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
