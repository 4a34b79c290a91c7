#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs"""
# Run with the Python that has the klayout module.
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

# Largest layer extent taken as a window's own (um); full-width rails and straps are larger
WINDOW_EXTENT = 15.0
# Halo around a window within which its GDS keeps shapes (um)
HALO = 1.0
# A window whose cover is this far ahead of the next one's needs no count of shapes
CLEAR_LEAD = 0.25


def window_of(path, width, height, columns, rows):
    """The window (column, row) of a window's GDS.

    A window's GDS holds every shape that touches the window, whole, so the
    window is the candidate that the fewest shapes miss. The candidates are
    the windows that the small layers cover most.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pitch_x = width / columns
    pitch_y = height / rows
    regions = []
    score = {}
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() >= width - 1.0 and box.height() >= height - 1.0:
            continue
        regions.append(region)
        if box.width() >= WINDOW_EXTENT or box.height() >= WINDOW_EXTENT:
            continue
        for column in range(int(box.left // pitch_x), int(box.right // pitch_x) + 1):
            for row in range(int(box.bottom // pitch_y), int(box.top // pitch_y) + 1):
                overlap_x = min(box.right, (column + 1) * pitch_x) - max(box.left, column * pitch_x)
                overlap_y = min(box.top, (row + 1) * pitch_y) - max(box.bottom, row * pitch_y)
                if overlap_x > 0 and overlap_y > 0:
                    score[(column, row)] = score.get((column, row), 0.0) + overlap_x * overlap_y
    if not score:
        return None

    # Count the shapes that miss each candidate, grown by a halo, where the cover leaves a doubt
    ranked = sorted(score.items(), key=lambda item: -item[1])
    if len(ranked) == 1 or ranked[1][1] < CLEAR_LEAD * ranked[0][1]:
        return ranked[0][0]
    best = None
    for (column, row), _ in ranked[:4]:
        window = db.DBox(column * pitch_x - HALO, row * pitch_y - HALO,
                         (column + 1) * pitch_x + HALO, (row + 1) * pitch_y + HALO)
        probe = db.Region(window.to_itype(layout.dbu))
        missed = sum(region.count() - region.interacting(probe).count() for region in regions)
        if best is None or missed < best[0]:
            best = (missed, (column, row))
    return best[1]


def read_run(folder):
    """Windows, judged markers and the deck's note of one run."""
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report["checks"].get("drc")
    if drc is None:
        raise ValueError(f"{report_path} has no drc check")
    note = next((text for text in drc["notes"] if "windows" in text), None)
    if note is None:
        raise ValueError(f"{report_path} gives no window count")
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
    if not match:
        raise ValueError(f"{report_path}: cannot read '{note}'")
    figures = drc["figures"]
    return {
        "status": drc["status"],
        "drawn": int(match.group(1)),
        "total": int(match.group(2)),
        "markers": int(figures["drc_violations"]["value"]),
        "stock": int(figures["drc_stock_markers"]["value"]),
        "rules": [item["name"] for item in drc["items"] if item["status"] != "pass"],
    }


def cells_by_window(def_path, width, height, columns, rows):
    """Logic cells of a DEF (no fill, decap, tap or macro) by the window of their origin."""
    pitch_x = width / columns
    pitch_y = height / rows
    counts = {}
    units = 1000
    with open(def_path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    for entry in text[start:end].split(" - ")[1:]:
        fields = entry.split()
        if fields[1].startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
            continue
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            continue
        window = (int(int(place.group(2)) / units // pitch_x), int(int(place.group(3)) / units // pitch_y))
        counts[window] = counts.get(window, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with the drc check")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--left", help="write the windows never drawn to this file")
    parser.add_argument("--def", dest="def_path", help="routed DEF, to count the logic cells in the windows judged")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = args.grid
    covered = set()
    failures = []
    print(f"{'run':12} {'drawn':>5} {'found':>5} {'new':>4} {'covered':>7} {'judged':>6} {'stock':>6}  status")
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        try:
            run = read_run(folder)
        except (OSError, KeyError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        if run["total"] != columns * rows:
            failures.append(f"{label}: the run counts {run['total']} windows, the grid {columns * rows}")

        # Place each window's GDS on the grid
        drawn = set()
        paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        for path in paths:
            window = window_of(path, width, height, columns, rows)
            if window is None:
                failures.append(f"{label}: no window found for {path}")
            elif window in drawn:
                failures.append(f"{label}: two GDS files on window {window}")
            else:
                drawn.add(window)
        if len(drawn) != run["drawn"]:
            failures.append(f"{label}: {len(drawn)} windows placed, the report gives {run['drawn']}")
        new = drawn - covered
        covered |= drawn
        print(f"{label:12} {run['drawn']:5} {len(drawn):5} {len(new):4} {len(covered):7} {run['markers']:6} {run['stock']:6}  "
              f"{run['status']}{' ' + ','.join(run['rules']) if run['rules'] else ''}")

    left = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in covered)
    print(f"{len(covered)} of {columns * rows} windows judged at least once, {len(left)} never drawn")
    if args.def_path:
        cells = cells_by_window(args.def_path, width, height, columns, rows)
        total = sum(cells.values())
        judged = sum(count for window, count in cells.items() if window in covered)
        print(f"{judged} of {total} logic cells ({100.0 * judged / total:.1f}%) lie in windows judged at least once")
    if args.left:
        with open(args.left, "w") as handle:
            for column, row in left:
                handle.write(f"{column} {row}\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
