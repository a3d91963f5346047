#!/usr/bin/env python3
# ==============================================================================
# picture.py    Floorplan picture of the final layout
# ==============================================================================

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units of the standard cells, by instance name, first match wins
UNITS = [
    ("requester", "Requesters, port strip", 0xE8891A, r"u_control\.g_requester"),
    ("receiver",  "Receivers, port strip",   0xC8362B, r"u_receive\.g_port"),
    ("tag_state", "Tag state",               0xE58FB4, r"u_receive\."),
    ("splitter",  "Splitter",                0x2F6DB5, r"u_control\.u_splitter"),
    ("control",   "Other control",           0x8DB3E2, r"u_control\."),
    ("crossbar",  "Lane crossbar",           0x1B9E77, r"u_store\.(u_rotation|xbar_|g_xbar|phase)"),
    ("bank",      "Bank registers",          0x9ACD4C, r"u_store\."),
    ("release",   "Release",                 0x8857C2, r"u_release\."),
    ("clock",     "Clock tree",              0xD9B500, r"(clkbuf|clockgate|memory_clock_buffer)"),
    ("buffer",    "Hold and repair buffers", 0x8C8C8C, r"(hold|rebuffer|load_slew|input|output|wire)\d"),
    ("global",    "Reset and scan enable",   0x3A3A3A, r"(u_core_reset|u_ref_reset|scan_en_buffer)"),
]
UNIT_PATTERNS = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS]

# Logic that synthesis and the repair left without a hierarchical name takes
# the unit of the cells it connects to
UNNAMED = re.compile(r"_\d+_$|remap\d+$")

# Nets with more pins than this (clocks, resets, scan enable) carry no unit
FANOUT_LIMIT = 16

# Tiles of the cell picture, microns; a tile with less logic than the share
# is drawn faint
TILE = 1.08
LOGIC_SHARE = 0.2

# Macros and their labels
BANK = re.compile(r"u_store\.g_group\[(\d+)\]\.g_lane\[(\d+)\]\.u_bank\.")
CONTEXT = re.compile(r"u_receive\.g_port\[(\d+)\]\.u_receiver\.u_context\.")
OPEN_READS = re.compile(r"u_control\.u_open_reads\.u_(address|info)\.")
MACRO_COUNT = 22

FAINT = 0xE6E6E6
MACRO_FILL = 0xF4F4F4
INK = 0x202020
PIN_TICK = 0x505050
PIN_TICK_LENGTH = 2.0
PIN_TICK_WIDTH = 0.12
BACKGROUND = 0xFFFFFF


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lefs(lef_dir):
    """Size and class of every LEF macro, in microns."""
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise ReadError(f"no LEF in {lef_dir}")
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    """Die, components and pin positions; the reader stops before the nets."""
    units = die = None
    components, pins = [], []
    section = None
    statement = []
    done = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END":
                done.add(section)
                section = None
                if len(done) == 2:
                    break
                continue
            statement += words
            if statement[-1] != ";":
                continue
            place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                raise ReadError(f"{path}: {section.lower()[:-1]} {statement[1]} is not placed")
            x, y = int(statement[place + 2]), int(statement[place + 3])
            if section == "COMPONENTS":
                components.append((statement[1].replace("\\", ""), statement[2], x, y, statement[place + 5]))
            else:
                pins.append((x, y))
            statement = []
    if units is None or die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    if "COMPONENTS" not in done or not components:
        raise ReadError(f"{path}: no COMPONENTS section")
    return units, die, components, pins


# ------------------------------------------------------------------------------
# Units of the unnamed logic
# ------------------------------------------------------------------------------

def read_nets(path):
    """Instances on each net of the netlist."""
    with open(path) as handle:
        text = handle.read()
    nets = collections.defaultdict(list)
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.\w+\(\s*(\\\S+|[^\s()]+)\s*\)")
    constant = re.compile(r"\d*'[bdh]")
    count = 0
    for match in instance.finditer(text):
        if match.group(1) == "module":
            continue
        name = match.group(2).lstrip("\\")
        count += 1
        for net in connection.findall(match.group(3)):
            if not constant.match(net):
                nets[net].append(name)
    if not count:
        raise ReadError(f"{path}: no instances")
    return nets


def spread_units(unit_of, nets):
    """Breadth-first from the named cells; each unnamed cell takes the most
    common unit among the cells that reach it first."""
    neighbours = collections.defaultdict(dict)
    for members in nets.values():
        if 1 < len(members) <= FANOUT_LIMIT:
            for member in members:
                neighbours[member].update(dict.fromkeys(members))
    frontier = [name for name in unit_of if name in neighbours]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in unit_of:
                    votes[other][unit_of[name]] += 1
        for name, counter in votes.items():
            unit_of[name] = counter.most_common(1)[0][0]
        frontier = list(votes)
    return unit_of


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def add_to_tiles(tiles, tile, box, key):
    for column in range(box.left // tile, (box.right - 1) // tile + 1):
        for row in range(box.bottom // tile, (box.top - 1) // tile + 1):
            width = min(box.right, (column + 1) * tile) - max(box.left, column * tile)
            height = min(box.top, (row + 1) * tile) - max(box.bottom, row * tile)
            tiles[(column, row)][key] += width * height


def footprint(x, y, orient, size, units):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def label(generator, text, size, box, units, vertical=False):
    """Text centred in a box, upright or reading upwards."""
    shapes = generator.text(text.upper(), 1.0 / units, size)
    if vertical:
        shapes.transform(db.Trans(db.Trans.R90))
    bound = shapes.bbox()
    return shapes.moved(box.center().x - bound.center().x, box.center().y - bound.center().y)


def main():
    parser = argparse.ArgumentParser(description="Draws the floorplan of the final layout as a PNG.")
    parser.add_argument("--def", dest="def_file", default="build/final/read_splitter.def")
    parser.add_argument("--netlist", default="build/final/read_splitter.v")
    parser.add_argument("--lef-dir", default="build/platform/lef")
    parser.add_argument("--out", default="doc/images/read_splitter.png")
    parser.add_argument("--width", type=int, default=1000, help="image width, pixels")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef_dir)
        units, die, components, pins = read_def(args.def_file)
        nets = read_nets(args.netlist)
    except (OSError, ReadError, IndexError, ValueError) as error:
        print(f"picture: {error}", file=sys.stderr)
        return 2

    # Sort the components
    unit_of = {}
    unnamed = []
    faint, macros, cells = [], [], []
    for name, master, x, y, orient in components:
        if master not in masters or masters[master]["size"] is None:
            print(f"picture: no LEF size for {master} ({name})", file=sys.stderr)
            return 2
        box = footprint(x, y, orient, masters[master]["size"], units)
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros.append((name, box))
        elif kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")) or master.startswith("DECAP"):
            faint.append(box)
        else:
            cells.append((name, box))
            key = next((key for key, pattern in UNIT_PATTERNS if pattern.match(name)), None)
            if key:
                unit_of[name] = key
            elif UNNAMED.search(name):
                unnamed.append(name)
            else:
                unit_of[name] = "other"
    named = len(unit_of)
    spread_units(unit_of, nets)

    # Tiles coloured by the unit that fills most of each
    tile = round(TILE * units)
    tiles = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    for box in faint:
        add_to_tiles(tiles, tile, box, "faint")
    for name, box in cells:
        key = unit_of.get(name, "other")
        add_to_tiles(tiles, tile, box, key)
        area[key] += box.area()
    regions = collections.defaultdict(db.Region)
    for (column, row), filled in tiles.items():
        logic = collections.Counter({key: value for key, value in filled.items() if key != "faint"})
        if sum(logic.values()) >= LOGIC_SHARE * tile * tile:
            key = logic.most_common(1)[0][0]
        else:
            key = "faint"
        regions[key].insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

    # Layout of boxes and texts
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    order = ["faint"] + [key for key, _, _, _ in UNITS] + ["other", "macro", "pin", "die", "text"]
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(order)}

    def shapes(key):
        return top.shapes(layers[key])

    for key, region in regions.items():
        shapes(key).insert(region.merged())

    # Macros
    generator = db.TextGenerator.default_generator()
    text = shapes("text")
    found = collections.Counter()
    for name, box in macros:
        shapes("macro").insert(box)
        if BANK.match(name):
            group, lane = BANK.match(name).groups()
            text.insert(label(generator, f"G{group}", 7.0, box.moved(0, round(6 * units)), units))
            text.insert(label(generator, f"L{lane}", 7.0, box.moved(0, -round(6 * units)), units))
            found["bank"] += 1
        elif CONTEXT.match(name):
            text.insert(label(generator, f"port {CONTEXT.match(name).group(1)}", 5.0, box, units, True))
            found["context"] += 1
        elif OPEN_READS.match(name):
            text.insert(label(generator, OPEN_READS.match(name).group(1), 5.0, box, units, True))
            found["open reads"] += 1
        else:
            print(f"picture: macro {name} has no label", file=sys.stderr)
            return 2
    if sum(found.values()) != MACRO_COUNT:
        print(f"picture: {sum(found.values())} macros labelled, {MACRO_COUNT} expected", file=sys.stderr)
        return 2

    # Die and pins
    die_box = db.Box(*die)
    shapes("die").insert(die_box)
    tick = round(PIN_TICK_LENGTH * units)
    half = round(PIN_TICK_WIDTH * units / 2)
    for x, y in pins:
        if min(y - die_box.bottom, die_box.top - y) < min(x - die_box.left, die_box.right - x):
            edge = die_box.bottom if y - die_box.bottom < die_box.top - y else die_box.top - tick
            shapes("pin").insert(db.Box(x - half, edge, x + half, edge + tick))
        else:
            edge = die_box.left if x - die_box.left < die_box.right - x else die_box.right - tick
            shapes("pin").insert(db.Box(edge, y - half, edge + tick, y + half))

    # Legend, in columns as wide as their texts
    entries = [(key, title) for key, title, _, _ in UNITS if key in regions]
    if "other" in regions:
        entries.append(("other", "Other cells"))
    entries += [("faint", "Fillers, taps, decaps"),
                ("macro", "G2 L0  bank of group 2, lane 0"),
                ("macro", "Port 0  context register file"),
                ("macro", "Address, info  open-read tables"),
                (None, f"Die {die_box.width() / units:.1f} x {die_box.height() / units:.1f} um")]
    rows = -(-len(entries) // 3)
    line = round(7.5 * units)
    swatch = db.Box(0, 0, round(8 * units), round(5 * units))
    legend_top = die_box.bottom - round(6 * units)
    x = die_box.left
    for start in range(0, len(entries), rows):
        width = 0
        for index, (key, title) in enumerate(entries[start:start + rows]):
            y = legend_top - (index + 1) * line
            words = generator.text(title.upper(), 1.0 / units, 5.5)
            words.move(x + swatch.width() + round(3 * units), y + round(0.8 * units))
            text.insert(words)
            if key:
                shapes(key).insert(swatch.moved(x, y))
            width = max(width, words.bbox().right - x)
        x += width + round(12 * units)
    frame = db.Box(die_box.left, legend_top - rows * line, max(x, die_box.right), die_box.top)
    frame = frame.enlarged(round(4 * units), round(4 * units))

    # Render
    colours = {key: colour for key, _, colour, _ in UNITS}
    colours.update(other=0xB0B0B0, faint=FAINT, macro=MACRO_FILL, text=INK, pin=PIN_TICK, die=INK)
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.fill_color = colours[key]
        properties.frame_color = INK if key in ("macro", "die") else colours[key]
        properties.dither_pattern = 1 if key == "die" else 0
        properties.width = 2 if key in ("macro", "die") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area_box = db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units)
    height = round(args.width * area_box.height() / area_box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, area_box, False)

    # Summary
    total = sum(area.values())
    print(f"picture: {len(components)} components, {len(cells)} standard cells, {len(macros)} macros")
    print(f"picture: {named} cells named by unit, {len(unnamed)} unnamed, "
          f"{sum(1 for name in unnamed if name in unit_of)} of them given a unit by connection")
    print("  %-26s %10s %7s" % ("unit", "area um2", "share"))
    for key, title in entries:
        if key in area:
            print("  %-26s %10.1f %6.1f%%" % (title, area[key] / units ** 2, 100.0 * area[key] / total))
    print(f"picture: {args.out}, {args.width} x {height} pixels, {os.path.getsize(args.out)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
