#!/usr/bin/env python3
"""Bad copies of a LEF abstract."""
import os
import re
import sys


def obstruction_lines(lines, layer):
    """Index of an obstruction layer's LAYER line and the rectangles under it."""
    in_obs = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:2] == ["LAYER", layer]:
            rects = []
            for following in lines[index + 1:]:
                if not following.split()[:1] == ["RECT"]:
                    break
                rects.append([float(value) for value in following.split()[1:5]])
            return index, rects
    sys.exit(f"no {layer} obstruction in the abstract")


def rect_line(box):
    return "        RECT " + " ".join(f"{value:.3f}" for value in box) + " ;\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_abstracts.py ABSTRACT_LEF OUT_DIR")
    lef_path, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    with open(lef_path) as handle:
        lines = handle.readlines()

    # Bridge two M6 strips, which covers the reserved track between them
    index, rects = obstruction_lines(lines, "M6")
    strips = sorted(rects, key=lambda box: box[1])
    box = [100.0, strips[0][3], 101.0, strips[1][1]]
    bad = lines[:index + 1] + [rect_line(box)] + lines[index + 1:]
    with open(os.path.join(out_dir, "reserved_covered.lef"), "w") as handle:
        handle.writelines(bad)
    print(f"wrote {out_dir}/reserved_covered.lef: M6 obstruction {box} over a reserved track")

    # Split the M3 obstruction, which leaves a gap in the middle
    index, rects = obstruction_lines(lines, "M3")
    x0, y0, x1, y1 = rects[0]
    middle = round((x0 + x1) / 2, 3)
    bad = lines[:index + 1] + [rect_line([x0, y0, middle, y1]), rect_line([middle + 0.5, y0, x1, y1])] + lines[index + 2:]
    with open(os.path.join(out_dir, "obstruction_hole.lef"), "w") as handle:
        handle.writelines(bad)
    print(f"wrote {out_dir}/obstruction_hole.lef: M3 open from x {middle} to {middle + 0.5}")

    # Cover the first M4 pin
    text = "".join(lines)
    match = re.search(r"PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER M4 ;\s+RECT ([\d. ]+) ;", text)
    if not match:
        sys.exit("no M4 signal pin in the abstract")
    pin = [float(value) for value in match.group(2).split()]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    box = [max(pin[0] - 0.1, 0.0), max(pin[1] - 0.1, 0.0), min(pin[2] + 0.1, width), min(pin[3] + 0.1, height)]
    index, rects = obstruction_lines(lines, "M4")
    bad = lines[:index + 1] + [rect_line(box)] + lines[index + 1:]
    with open(os.path.join(out_dir, "pin_buried.lef"), "w") as handle:
        handle.writelines(bad)
    print(f"wrote {out_dir}/pin_buried.lef: pin {match.group(1)} under M4 obstruction {[round(value, 3) for value in box]}")


if __name__ == "__main__":
    main()
