#!/usr/bin/env python3
"""Run a check that must fail."""
import subprocess
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: expect_failure.py COMMAND [ARGS]")
    result = subprocess.run(sys.argv[1:], capture_output=True, text=True)
    output = result.stdout + result.stderr
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    print(f"ran {' '.join(sys.argv[1:])}: exit {result.returncode}")
    for line in failed:
        print(f"  {line}")
    if result.returncode == 0 or not failed:
        print("FAIL the check passed a bad input")
        sys.exit(1)
    if any("could not run" in line or "cannot read" in line for line in failed):
        print("FAIL the check did not run on the bad input")
        sys.exit(1)
    print("PASS the check failed on the bad input, as it must")


if __name__ == "__main__":
    main()
