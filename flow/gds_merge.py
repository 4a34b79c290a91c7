"""Routed DEF to GDS with the kit's cell layouts."""
import re
import sys

import pya


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files.split()
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    # Read the routed layout
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

    # Find the masters and the kit's layouts
    lef_masters = set()
    for path in lef_files.split():
        with open(path) as handle:
            lef_masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    kit_cells = set()
    for path in cell_files.split():
        library = pya.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())

    # Empty the LEF views of every master
    # The kit's layout then fills each standard cell. Via cells keep their
    # shapes. Masters with no layout in the kit (the SRAM macros, whose kit
    # views are LEF only) stay empty black boxes of their outline, as the
    # stock flow leaves them: their LEF pins and straps, drawn here, would be
    # judged as drawn metal, and the kit's abstracts break the M4 width and
    # spacing rules by themselves (runs/macro_pin_rules.rst).
    abstract = re.compile(abstract_pattern)
    used = [layout.cell(index) for index in top.each_child_cell()]
    masters = [cell for cell in used if cell.name in lef_masters]
    missing = [cell.name for cell in masters if cell.name not in kit_cells and not abstract.fullmatch(cell.name)]
    if missing:
        print(f"FAIL {len(missing)} masters have no layout in the kit: {' '.join(sorted(missing)[:10])}")
        sys.exit(1)
    replaced = [cell for cell in masters if cell.name in kit_cells]
    boxes = [cell for cell in masters if cell.name not in kit_cells]
    for cell in replaced + boxes:
        cell.clear()
    print(f"{len(replaced)} masters take the kit's layout; empty black boxes: {' '.join(sorted(c.name for c in boxes)) or 'none'}")

    # Merge the cell layouts
    for path in cell_files.split():
        layout.read(path)
        print(f"merged {path}")

    # Drop cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    empty = [cell.name for cell in replaced if cell.is_empty()]
    if empty:
        print(f"FAIL {len(empty)} masters are empty after the merge: {' '.join(sorted(empty)[:10])}")
        sys.exit(1)

    # Count the cuts of the routing
    # Via cells are found from the LEF paths. A missing path loses them with only a warning.
    for number in (21, 25, 35, 45, 55, 65, 75):
        index = layout.find_layer(number, 0)
        cuts = pya.Region(top.begin_shapes_rec(index)).count() if index is not None else 0
        if not cuts:
            print(f"FAIL no cuts on layer {number}/0")
            sys.exit(1)
        print(f"layer {number}/0: {cuts} cuts")

    layout.write(gds_file)
    print(f"wrote {gds_file}")


def_file = globals()["def"]
gds_file = globals()["gds"]
lef_files = globals()["lefs"]
cell_files = globals()["cells"]
tech_file = globals()["tech"]
abstract_pattern = globals()["abstract"]
main()
