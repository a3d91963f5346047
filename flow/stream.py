#!/usr/bin/env python3
# ==============================================================================
# stream.py    GDS of the routed layout with the cells' layouts
# ==============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

VIA_AT_END = re.compile(r"\) ([A-Za-z_][A-Za-z0-9_]*)(?: ;)?\s*$")


def def_vias(path):
    """Vias that the NETS section places, by name"""
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = VIA_AT_END.search(line)
                if match:
                    counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology of the derived stack")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are made absolute, since relative ones count from the DEF's
    # folder and a wrong one loses the vias with a warning only
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells take their layout from the kit's GDS. The memories have none and
    # stay empty, as black boxes.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.cells:
        layout.read(os.path.abspath(path), merge)
    top = layout.cell(top.name)

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("fake"):
            continue
        if cell.is_empty() and cell.parent_cells() > 0:
            missing.append(cell.name)
    if missing:
        print(f"stream: {len(missing)} cells without layout: {', '.join(sorted(missing)[:10])}")
        return 1

    # Every via that the DEF's nets place must be in the top cell; a wrong
    # LEF path loses the technology LEF's vias with a warning only
    placed = def_vias(args.def_file)
    found = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            found[name[4:]] += inst.size() if inst.is_regular_array() else 1
    lost = {name: count - found[name] for name, count in placed.items() if found[name] < count}
    if lost:
        print(f"stream: vias of the DEF missing from the GDS: {dict(sorted(lost.items())[:8])}")
        return 1

    layout.write(args.gds_file)
    print(f"stream: {args.gds_file}, {layout.cells()} cells, {sum(placed.values())} vias of the nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
