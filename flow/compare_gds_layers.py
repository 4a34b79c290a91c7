# Shapes that differ by layer between two GDS of one block
# Run as: klayout -zz -r flow/compare_gds_layers.py -rd before=A.gds -rd after=B.gds
#   -rd lyp=LAYER_PROPERTIES -rd allowed="M1 ... V6" -rd out=REPORT

import re
import sys

import pya


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_names(path):
    # Name each layer/datatype as the layer properties file does
    names = {}
    text = open(path).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
        layer, datatype, name, purpose = match.groups()
        names[(int(layer), int(datatype))] = name if purpose == "drawing" else f"{name}.{purpose}"
    if not names:
        fail(f"no layer names in {path}")
    return names


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def instances(layout, top):
    # Cell name, orientation and place of each instance of the top cell
    placed = []
    for instance in top.each_inst():
        placed.append((layout.cell(instance.cell_index).name, str(instance.dcplx_trans)))
    return sorted(placed)


def top_shapes(layout, top):
    # Shapes drawn in the top cell itself, by layer
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = []
        for shape in top.shapes(index).each():
            if shape.is_text():
                found.append(f"text {shape.text_string} {shape.text_trans}")
            else:
                found.append(str(shape.polygon))
        if found:
            shapes[(info.layer, info.datatype)] = sorted(found)
    return shapes


def count_difference(first, second):
    # Shapes of one list missing from the other, counted with repeats
    counts = {}
    for item in first:
        counts[item] = counts.get(item, 0) + 1
    for item in second:
        counts[item] = counts.get(item, 0) - 1
    return sum(abs(value) for value in counts.values())


names = layer_names(lyp)
print(f"reading {before} and {after}", flush=True)
before_layout, before_top = read(before)
after_layout, after_top = read(after)

# Compare the cells and their places
# Vias are instances of via cells in the top cell. A differing instance of a
# cell with shapes only on allowed layers counts on those layers; any other
# differing instance is a change to the base layers.
allowed_names = set(allowed.split())
before_cells = instances(before_layout, before_top)
after_cells = instances(after_layout, after_top)
counts = {}
for item in before_cells:
    counts[item] = counts.get(item, 0) + 1
for item in after_cells:
    counts[item] = counts.get(item, 0) - 1
via_changes = {}
base_changes = 0
layer_sets = {}
for (cell_name, trans), value in counts.items():
    if not value:
        continue
    if cell_name not in layer_sets:
        layout = before_layout if before_layout.has_cell(cell_name) else after_layout
        cell = layout.cell(layout.cell_by_name(cell_name))
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                found.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
        layer_sets[cell_name] = found
    found = layer_sets[cell_name]
    if found and all(name.split(".")[0] in allowed_names for name in found):
        for name in found:
            via_changes[name] = via_changes.get(name, 0) + abs(value)
    else:
        base_changes += abs(value)
print(f"instances: {len(before_cells)} before, {len(after_cells)} after, "
      f"{sum(abs(value) for value in counts.values())} differ, {base_changes} of them outside the allowed layers", flush=True)

# Compare the top cell's own shapes by layer
before_shapes = top_shapes(before_layout, before_top)
after_shapes = top_shapes(after_layout, after_top)
rows = []
keys = set(before_shapes) | set(after_shapes)
keys |= {key for key, name in names.items() if name in via_changes}
for key in sorted(keys):
    name = names.get(key, f"{key[0]}/{key[1]}")
    old = before_shapes.get(key, [])
    new = after_shapes.get(key, [])
    rows.append((name, key, len(old), len(new), count_difference(old, new), via_changes.get(name, 0)))

lines = [f"{'layer':14s} {'gds':>8s} {'shapes before':>14s} {'after':>9s} {'differ':>7s} {'via cells':>10s}"]
for name, key, old, new, differ, vias in rows:
    lines.append(f"{name:14s} {key[0]:>4d}/{key[1]:<3d} {old:14d} {new:9d} {differ:7d} {vias:10d}")
lines.append(f"instances of cells with base layers that differ: {base_changes}")
changed = [name for name, key, old, new, differ, vias in rows if differ or vias]
outside = [name for name in changed if name.split(".")[0] not in allowed_names]
lines.append("layers with changed shapes: " + (" ".join(changed) or "none"))
with open(out, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"wrote {out}")
if base_changes:
    fail(f"{base_changes} instances of cells with base layers differ")
if outside:
    fail(f"shapes changed on layers outside {' '.join(sorted(allowed_names))}: {' '.join(outside)}")
print(f"PASS only {' '.join(sorted(allowed_names))} changed")
