#!/usr/bin/env python3
# ==============================================================================
# check_gds_layers.py    No GDS shape above the stack's top layer
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Layers of the full kit that the seven-metal stack leaves out
REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]


def kit_layers(lyt_path):
    text = Path(lyt_path).read_text()
    found = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        found.setdefault(name.split(".")[0], set()).add((int(layer), int(datatype)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_file")
    parser.add_argument("--kit-tech", required=True, help="the full kit's KLayout technology")
    args = parser.parse_args()

    layers = kit_layers(args.kit_tech)
    if "M7" not in layers or "M8" not in layers:
        print(f"check_gds_layers: no M7 or M8 in the layer map of {args.kit_tech}")
        return 1
    forbidden = {}
    for name in REMOVED:
        for pair in layers.get(name, set()):
            forbidden[pair] = name

    layout = db.Layout()
    layout.read(args.gds_file)
    if layout.cells() == 0:
        print(f"check_gds_layers: {args.gds_file} holds no cell")
        return 1

    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = 0
        for cell in layout.each_cell():
            shapes += cell.shapes(layer_index).size()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes

    failures = 0
    for pair, shapes in sorted(counts.items()):
        if pair in forbidden:
            print(f"FAIL {forbidden[pair]} ({pair[0]}/{pair[1]}): {shapes} shapes")
            failures += 1
    top_metal = sum(shapes for pair, shapes in counts.items() if pair in layers["M7"])
    print(f"check_gds_layers: {len(counts)} layers with shapes, {top_metal} shapes on M7, "
          f"{failures} layers above M7 with shapes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
