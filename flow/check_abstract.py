#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py    LEF abstract against the final DEF, GDS and netlist
# ==============================================================================
"""Checks the block's LEF abstract for chip-level placement and routing.

- The LEF holds one macro, named as the design and as the top cell of the
  GDS, with the size of the die in the final DEF.
- Each supply net of the final DEF is a pin of the same use with shapes on
  the strap layer only and no vias, and the pins hold exactly the strap
  layer shapes of the supply special wiring.
- Every port of the netlist's top module is a signal pin.
- Each routing layer is blocked over the whole die but for the pin shapes on
  that layer: the obstructions and the pins tile the die without overlap.

Exit 0 when every check passes, 1 when one fails, 2 when an input is missing
or a line cannot be read.
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, units):
    """Macros of the file: name, statements, pins and obstructions.

    Coordinates are converted to integer units of the DEF database."""
    text = re.sub(r"#[^\n]*", "", read_text(path))
    lines = [line.strip() for line in text.splitlines()]
    macros = {}
    macro = pin = port = None
    skip_until = None
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.replace(";", " ;").split()
        if skip_until:
            if words == ["END", skip_until]:
                skip_until = None
            continue
        keyword = words[0]

        if macro is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
                continue
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"] and words[-1] == ";":
                continue
            if words == ["UNITS"] or words == ["END", "UNITS"] or words == ["END", "LIBRARY"]:
                continue
            if keyword in ("VIA", "SITE", "PROPERTYDEFINITIONS") and len(words) <= 3:
                skip_until = words[1] if keyword != "PROPERTYDEFINITIONS" else keyword
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "statements": {}, "pins": {}, "obs": {}, "obs_other": []}
                if words[1] in macros:
                    raise ReadError(f"{where}: MACRO {words[1]} given twice")
                macros[words[1]] = macro
                continue
            raise ReadError(f"{where}: line not read: {line}")

        if pin is None and port is None:
            if words == ["END", macro["name"]]:
                macro = None
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "statements": {}, "shapes": [], "other": []}
                macro["pins"][words[1]] = pin
                continue
            if words == ["OBS"]:
                port = "OBS"
                layer = None
                continue
            if words[-1] == ";":
                macro["statements"][keyword] = words[1:-1]
                continue
            raise ReadError(f"{where}: line not read: {line}")

        if port is None:
            if words == ["END", pin["name"]]:
                pin = None
                continue
            if words == ["PORT"]:
                port = "PORT"
                layer = None
                continue
            if words[-1] == ";":
                pin["statements"][keyword] = words[1:-1]
                continue
            raise ReadError(f"{where}: line not read: {line}")

        # Geometry of a pin port or of the obstructions
        if words == ["END"]:
            port = None
            continue
        if keyword == "LAYER" and words[-1] == ";":
            layer = words[1]
            continue
        if keyword == "RECT" and words[-1] == ";":
            values = [value for value in words[1:-1] if value != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) != 4 or layer is None:
                raise ReadError(f"{where}: rectangle not read: {line}")
            try:
                x1, y1, x2, y2 = (round(float(value) * units) for value in values)
            except ValueError:
                raise ReadError(f"{where}: rectangle not read: {line}")
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if port == "OBS":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                pin["shapes"].append((layer, rect))
            continue
        if keyword in ("VIA", "POLYGON", "PATH") and words[-1] == ";":
            if port == "OBS":
                macro["obs_other"].append(line)
            else:
                pin["other"].append(line)
            continue
        if keyword in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING") and words[-1] == ";":
            continue
        raise ReadError(f"{where}: line not read: {line}")

    if macro is not None or skip_until:
        raise ReadError(f"{path}: file ends inside a block")
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
WIRE_RE = re.compile(r"^(?:\+\s*ROUTED|NEW)\s+(?P<layer>\S+)\s+(?P<width>\d+)(?:\s+\+\s*(?:SHAPE|STYLE)\s+\S+)*\s+"
                     r"(?P<points>(?:" + POINT + r"\s*)+)(?P<via>[A-Za-z_]\S*)?\s*(?P<end>;)?$")


def def_supplies(path):
    """Units, die and the supply special nets with their wire rectangles."""
    units = die = None
    nets = {}
    net = None
    in_section = False
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not in_section:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA\s+" + POINT + r"\s+" + POINT + r"\s*;", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"SPECIALNETS\s+\d+\s*;", line):
                    in_section = True
                continue
            if line == "END SPECIALNETS":
                break
            if not line:
                continue
            match = re.match(r"-\s+(\S+)(.*)$", line)
            if match:
                use = re.search(r"\+\s*USE\s+(\w+)", match.group(2))
                net = {"use": use.group(1) if use else None, "wires": []}
                nets[match.group(1)] = net
                if match.group(2).rstrip().endswith(";"):
                    net = None
                continue
            if net is None:
                raise ReadError(f"{where}: special wiring outside a net: {line}")
            if line == ";":
                net = None
                continue
            match = re.match(r"\+\s*USE\s+(\w+)\s*(;)?$", line)
            if match:
                net["use"] = match.group(1)
                if match.group(2):
                    net = None
                continue
            match = WIRE_RE.match(line)
            if not match:
                raise ReadError(f"{where}: special wiring not read: {line}")
            layer, width, via = match["layer"], int(match["width"]), match["via"]
            points = []
            for x, y in re.findall(POINT, match["points"]):
                previous = points[-1] if points else None
                if previous is None and "*" in (x, y):
                    raise ReadError(f"{where}: first point repeats a coordinate: {line}")
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            # Special wires end flush with their end points, as the database holds them
            if via is None:
                if len(points) < 2:
                    raise ReadError(f"{where}: wire of one point: {line}")
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width // 2
                    if x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    elif y1 == y2:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        raise ReadError(f"{where}: diagonal wire: {line}")
                    net["wires"].append((layer, rect))
            if match["end"]:
                net = None
        else:
            raise ReadError(f"{path}: no complete SPECIALNETS section")
    if units is None or die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA before SPECIALNETS")
    return units, die, nets


# ------------------------------------------------------------------------------
# Netlist and GDS
# ------------------------------------------------------------------------------

def netlist_ports(path, top):
    text = read_text(path)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ReadError(f"{path}: no module {top}")
    ports = set()
    for decl in re.finditer(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                            match.group(1), re.M):
        for name in (name.strip().lstrip("\\") for name in decl.group(3).split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise ReadError(f"{path}: port declaration not read: {decl.group(0).strip()}")
            if decl.group(1):
                high, low = int(decl.group(1)), int(decl.group(2))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    if not ports:
        raise ReadError(f"{path}: module {top} declares no ports")
    return ports


def gds_top_cells(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise ReadError(f"no KLayout module to read {path}: {error}")
    if not Path(path).is_file():
        raise ReadError(f"cannot read {path}")
    # The cell tree alone is needed, so no layer is loaded
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    return sorted(cell.name for cell in layout.top_cells())


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def union_area(rects):
    """Area covered by the rectangles, by slabs between their x edges."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    by_start = sorted(rects)
    area = 0
    active = []
    index = 0
    for xa, xb in zip(edges, edges[1:]):
        active = [rect for rect in active if rect[2] > xa]
        while index < len(by_start) and by_start[index][0] <= xa:
            if by_start[index][2] > xa:
                active.append(by_start[index])
            index += 1
        covered = 0
        top = None
        for _, y1, _, y2 in sorted(active, key=lambda rect: rect[1]):
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (xb - xa)
    return area


def overlaps(first, second):
    """Pairs of a rectangle of each list that share area."""
    found = []
    second = sorted(second)
    starts = [rect[0] for rect in second]
    widest = max((rect[2] - rect[0] for rect in second), default=0)
    for rect in first:
        for index in range(bisect.bisect_left(starts, rect[0] - widest), len(second)):
            other = second[index]
            if other[0] >= rect[2]:
                break
            if other[2] > rect[0] and other[1] < rect[3] and other[3] > rect[1]:
                found.append((rect, other))
    return found


def in_microns(rect, units):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", help="LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--top", default="read_splitter")
    parser.add_argument("--layers", nargs="+", default=ROUTING_LAYERS, help="routing layers, lowest first")
    args = parser.parse_args()
    strap_layer = args.layers[-1]

    try:
        units, die, special_nets = def_supplies(args.def_file)
        macros = read_lef(args.lef, units)
        ports = netlist_ports(args.netlist, args.top)
        top_cells = gds_top_cells(args.gds)
    except ReadError as error:
        print(f"ERROR {error}")
        return 2

    results = []

    def report(passed, text):
        passed = bool(passed)
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    # Macro and size
    names = sorted(macros)
    report(names == [args.top] and top_cells == [args.top],
           f"macro: LEF macros {names}, GDS top cells {top_cells}, design {args.top}")
    macro = macros.get(args.top) or (macros[names[0]] if names else None)
    if macro is None:
        report(False, "size: no macro to check")
        return 1
    statements = macro["statements"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = statements.get("SIZE", [])
    origin = statements.get("ORIGIN", ["0", "0"])
    try:
        lef_size = (round(float(size[0]) * units), round(float(size[2]) * units)) if len(size) == 3 else None
        lef_origin = [round(float(value) * units) for value in origin]
    except ValueError:
        lef_size = lef_origin = None
    report(lef_size == (width, height) and statements.get("CLASS") == ["BLOCK"]
           and lef_origin == [-die[0], -die[1]],
           f"size: SIZE {' '.join(size)}, CLASS {' '.join(statements.get('CLASS', []))}, "
           f"ORIGIN {' '.join(origin)}; die {width / units:g} x {height / units:g} um")

    # Supply pins
    supplies = {name: net for name, net in special_nets.items() if net["use"] in ("POWER", "GROUND")}
    if not supplies:
        report(False, "supply pins: no POWER or GROUND special net in the DEF")
    for name, net in sorted(supplies.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            report(False, f"supply {name}: no pin in the LEF")
            continue
        use = pin["statements"].get("USE", ["SIGNAL"])[0]
        direction = pin["statements"].get("DIRECTION", ["?"])[0]
        report(use == net["use"] and direction == "INOUT",
               f"supply {name}: USE {use}, DIRECTION {direction}, DEF use {net['use']}")
        off_layer = [(layer, rect) for layer, rect in pin["shapes"] if layer != strap_layer]
        text = f"supply {name}: {len(pin['shapes'])} shapes, {len(off_layer)} off {strap_layer}, " \
               f"{len(pin['other'])} vias or other shapes"
        if off_layer:
            text += f", first {off_layer[0][0]} {in_microns(off_layer[0][1], units)}"
        report(not off_layer and not pin["other"] and pin["shapes"], text)
        wanted = {rect for layer, rect in net["wires"] if layer == strap_layer}
        found = {rect for layer, rect in pin["shapes"] if layer == strap_layer}
        missing = sorted(wanted - found)
        extra = sorted(found - wanted)
        text = f"supply {name}: {len(wanted)} {strap_layer} shapes in the DEF, {len(missing)} missing " \
               f"from the pin, {len(extra)} in the pin but not in the DEF"
        if missing:
            text += f", first missing {in_microns(missing[0], units)}"
        if extra:
            text += f", first extra {in_microns(extra[0], units)}"
        report(wanted and not missing and not extra, text)

    # Signal pins
    signal_pins = {name for name, pin in macro["pins"].items()
                   if pin["statements"].get("USE", ["SIGNAL"])[0] not in ("POWER", "GROUND")}
    missing = sorted(ports - signal_pins)
    extra = sorted(signal_pins - ports)
    report(not missing and not extra,
           f"signal pins: {len(signal_pins)} in the LEF, {len(ports)} netlist ports, "
           f"{len(missing)} missing {missing[:3]}, {len(extra)} not in the netlist {extra[:3]}")

    # Obstructions
    die_area = width * height
    report(not macro["obs_other"], f"OBS: {len(macro['obs_other'])} shapes other than rectangles")
    for layer in args.layers:
        obstructions = macro["obs"].get(layer, [])
        pins = [(max(x1, die[0]), max(y1, die[1]), min(x2, die[2]), min(y2, die[3]))
                for pin in macro["pins"].values() for shape_layer, (x1, y1, x2, y2) in pin["shapes"]
                if shape_layer == layer]
        outside = [rect for rect in obstructions
                   if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]]
        over_pins = overlaps(obstructions, pins)
        obs_area = union_area(obstructions)
        pin_area = union_area(pins)
        text = f"OBS {layer}: {len(obstructions)} rectangles over {obs_area / die_area:.4%} of the die, " \
               f"{len(pins)} pin shapes cut out, {len(over_pins)} overlaps with pins, {len(outside)} outside the die"
        if over_pins:
            text += f", first {in_microns(over_pins[0][0], units)} on {in_microns(over_pins[0][1], units)}"
        report(obstructions and not over_pins and not outside and obs_area + pin_area == die_area, text)
    extra_layers = sorted(set(macro["obs"]) - set(args.layers))
    if extra_layers:
        print(f"note  OBS also on {', '.join(extra_layers)}")

    failures = results.count(False)
    print(f"{'PASS' if not failures else 'FAIL'}  abstract: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
