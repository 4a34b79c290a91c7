#!/usr/bin/env python3
"""Bad copies of a timing model."""
import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def timing_groups(text, start, end):
    """(start, end) of each timing group between start and end."""
    groups = []
    for found in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        begin = start + found.start()
        groups.append((begin, group_end(text, begin)))
    return groups


def scale_values(group, factor):
    def scale(match):
        numbers = [f"{float(value) * factor:.2f}" for value in match.group(0).split(",")]
        return ",".join(numbers)

    def values(match):
        return re.sub(r"-?[\d.]+(?:,-?[\d.]+)*", scale, match.group(0))

    def table(match):
        return re.sub(r"values\([^)]*\)", values, match.group(0))

    return re.sub(r"cell_(?:rise|fall)\(\w+\)\s*\{[^}]*\}", table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--scale", type=float, help="factor for the late clock-to-output tables")
    action.add_argument("--drop", action="store_true", help="remove every timing group of the pin")
    args = parser.parse_args()

    with open(args.model) as handle:
        text = handle.read()
    found = re.search(r'pin\("' + re.escape(args.pin) + r'"\)\s*\{', text)
    if not found:
        sys.exit(f"no pin {args.pin} in {args.model}")
    start, end = found.start(), group_end(text, found.start())
    groups = timing_groups(text, start, end)
    if not groups:
        sys.exit(f"pin {args.pin} has no timing groups in {args.model}")

    # Edit from the last group back, so that earlier offsets hold
    edited = 0
    for begin, finish in reversed(groups):
        group = text[begin:finish]
        if args.drop:
            line_start = text.rindex("\n", 0, begin) + 1
            text = text[:line_start] + text[finish:].split("\n", 1)[1]
            edited += 1
        elif "rising_edge" in group and "sdf_cond" not in group:
            text = text[:begin] + scale_values(group, args.scale) + text[finish:]
            edited += 1
    if not edited:
        sys.exit(f"pin {args.pin} has no late clock-to-output group in {args.model}")
    with open(args.copy, "w") as handle:
        handle.write(text)
    what = "dropped" if args.drop else f"scaled by {args.scale:g}"
    print(f"wrote {args.copy}: {edited} timing groups of {args.pin} {what}")


if __name__ == "__main__":
    main()
