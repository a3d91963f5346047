#!/usr/bin/env python3
# ==============================================================================
# check_views.py    Hand-off views against the final netlist and each other
# ==============================================================================
"""Checks the block's hand-off views in one folder.

- The LEF abstract holds one macro of the design's name, the size of the die
  in the final DEF, power and ground pins, and the same signal pins with the
  same directions as the top module of the final netlist.
- Each corner's Liberty view (DESIGN_SS.lib, _TT.lib, _FF.lib) holds one cell
  of the design's name with the same pins and directions, a clock arc from
  the clock to every output and a setup and a hold check on every input that
  the functional constraints time against a clock: every input that the
  netlist connects, but the clocks and those held constant, and no hold check
  where the constraints remove it (the asynchronous resets).
- The corners are ordered: the median late clock-to-output delay, taken at
  each table's first entry, rises strictly from FF to TT to SS, and every
  output is faster at FF than at SS. A view written with another corner's
  delays fails here.
- A minimum period in a view is at most the clock period.
- With --mode shift the shift views (DESIGN_shift_CORNER.lib) are checked
  the same way, with the setup and hold checks required on the inputs that
  --timed names (the scan inputs, which the shift constraints time).
- With --exceptions each view's report of path exceptions
  (DESIGN_CORNER.exceptions.txt or DESIGN_shift_CORNER.exceptions.txt) is
  read. A boundary path through an exception that the model leaves out fails.
- The scan ports' setup, hold and clock-to-output at the tables' first entry
  are printed for each corner.

Exit 0 when every check passes, 1 when one fails, 2 when an input is missing
or a line cannot be read.
"""

import argparse
import re
import statistics
import sys

CORNERS = ("FF", "TT", "SS")


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def netlist_ports(path, top):
    """Bit-level port names and directions of the top module."""
    text = read_text(path)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ReadError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                            body, re.M):
        direction = decl.group(1)
        names = [name.strip() for name in decl.group(5).split(",")]
        for name in names:
            name = name.lstrip("\\").strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise ReadError(f"{path}: port declaration not read: {decl.group(0).strip()}")
            if decl.group(2):
                high, low = int(decl.group(3)), int(decl.group(4))
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ReadError(f"{path}: module {top} declares no ports")
    # Port bits that the module body connects to anything
    declarations = re.compile(r"^\s*(input|output|inout|wire)\b[^;]*;", re.M)
    connections = declarations.sub("", body)
    used = set()
    for reference in re.finditer(r"\\?([A-Za-z_][A-Za-z0-9_]*)(\[(\d+)\])?", connections):
        name = reference.group(1) + (f"[{reference.group(3)}]" if reference.group(2) else "")
        if name in ports:
            used.add(name)
    return ports, used


def die_size(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    raise ReadError(f"{def_path}: DIEAREA before UNITS")
                x1, y1, x2, y2 = (int(v) for v in match.groups())
                return (x2 - x1) / units, (y2 - y1) / units
    raise ReadError(f"{def_path}: no DIEAREA")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_macro(path, top):
    text = read_text(path)
    match = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$",
                      text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ReadError(f"{path}: MACRO {top} has no SIZE")
    pins = {}
    uses = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name = pin.group(1)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin.group(2), re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), re.M)
        if not direction:
            raise ReadError(f"{path}: pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
        uses[name] = use.group(1).upper() if use else "SIGNAL"
    return (float(size.group(1)), float(size.group(2))), pins, uses


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_cell(path, top):
    """Pins of the cell, with direction and timing groups."""
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if not library:
        raise ReadError(f"{path}: no library group")
    start = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(top) + r"\"?\s*\)\s*\{", text, re.M)
    if not start:
        raise ReadError(f"{path}: no cell {top}")
    cells = re.findall(r"^\s*cell\s*\(", text, re.M)
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    min_periods = []
    # Walk the groups by brace depth from the cell on
    stack = []
    pin_name = None
    timing = None
    table = None
    position = start.end()
    depth = 1
    group_re = re.compile(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]+)\s*:\s*([^;]*);|values\s*\(([^;]*)\)\s*;", re.S)
    for match in group_re.finditer(text, position):
        token = match.group(0)
        if token == "}":
            depth -= 1
            closed = stack.pop() if stack else None
            if closed == "pin":
                pin_name = None
            elif closed == "timing":
                if pin_name is not None:
                    pins[pin_name]["timings"].append(timing)
                timing = None
            elif closed == "table":
                table = None
            if depth == 0:
                break
            continue
        if match.group(1):
            kind = match.group(1)
            argument = match.group(2).strip().strip('"')
            depth += 1
            if kind == "pin":
                pin_name = argument
                pins[pin_name] = {"direction": None, "timings": []}
                stack.append("pin")
            elif kind == "timing":
                timing = {"related_pin": None, "timing_type": None, "sdf_cond": False, "tables": {}}
                stack.append("timing")
            elif timing is not None:
                table = kind
                stack.append("table")
            else:
                stack.append(kind)
            continue
        if match.group(3):
            key, value = match.group(3), match.group(4).strip().strip('"')
            if timing is not None and table is None:
                if key == "related_pin":
                    timing["related_pin"] = value
                elif key == "timing_type":
                    timing["timing_type"] = value
                elif key == "sdf_cond":
                    timing["sdf_cond"] = True
            elif pin_name is not None and timing is None and key == "direction":
                pins[pin_name]["direction"] = value
            continue
        if match.group(5) is not None and timing is not None and table is not None:
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", match.group(5))
            if not numbers:
                raise ReadError(f"{path}: values without numbers in pin {pin_name}")
            timing["tables"].setdefault(table, [float(numbers[0])])
            if timing["timing_type"] == "minimum_period":
                min_periods.append(float(numbers[0]))
    if depth != 0:
        raise ReadError(f"{path}: cell {top} is not closed")
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise ReadError(f"{path}: pin {name} has no direction")
    return library.group(1), pins, min_periods


def late_clock_to_output(pin, clocks):
    """First entry of the late cell_rise table of a clock arc."""
    values = [t["tables"]["cell_rise"][0] for t in pin["timings"]
              if t["related_pin"] in clocks and t["timing_type"] == "rising_edge"
              and not t["sdf_cond"] and "cell_rise" in t["tables"]]
    return max(values) if values else None


def has_check(pin, clocks, kind):
    return any(t["related_pin"] in clocks and t["timing_type"] == kind for t in pin["timings"])


def first_entries(pin, clocks, kinds, tables, early=None):
    """First entries of the named tables in the pin's clock groups."""
    return [value for t in pin["timings"]
            if t["related_pin"] in clocks and t["timing_type"] in kinds
            and (early is None or t["sdf_cond"] == early)
            for name, (value,) in t["tables"].items() if name in tables]


# ------------------------------------------------------------------------------
# Exception reports
# ------------------------------------------------------------------------------

EXCEPTION_LINE = re.compile(r"^(\S+:\d+)\s+model=(kept|raised|left_out)\s+boundary_paths=(\d+)"
                            r"\s+paths=(\d+)\s+(set_\w+\s.*)$")


def exception_report(path):
    """Exceptions of one view: place, model, boundary paths, paths, command."""
    text = read_text(path)
    found = []
    total = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = EXCEPTION_LINE.match(line)
        if match:
            place, model, boundary, paths, command = match.groups()
            found.append((place, model, int(boundary), int(paths), command.strip()))
            continue
        match = re.fullmatch(r"exceptions (\d+)", line.strip())
        if match and total is None:
            total = int(match.group(1))
            continue
        raise ReadError(f"{path}:{number}: line not read: {line.strip()}")
    if total is None:
        raise ReadError(f"{path}: no closing exceptions count")
    if total != len(found):
        raise ReadError(f"{path}: {len(found)} exceptions listed, {total} counted")
    return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def compare_pins(label, found, expected, failures):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing:
        failures.append(f"{label}: {len(missing)} ports of the netlist missing, first {missing[:3]}")
    if extra:
        failures.append(f"{label}: {len(extra)} pins not in the netlist, first {extra[:3]}")
    if wrong:
        failures.append(f"{label}: {len(wrong)} pins with another direction, first {wrong[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", help="folder with DESIGN.lef and DESIGN_CORNER.lib")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--top", default="read_splitter")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ref_clk"], help="clock ports")
    parser.add_argument("--period", type=float, required=True, help="shortest clock period in ps")
    parser.add_argument("--constant", nargs="*", default=[],
                        help="inputs that the constraints hold constant")
    parser.add_argument("--no-hold", nargs="*", default=[],
                        help="inputs that the constraints give no hold check")
    parser.add_argument("--mode", choices=("func", "shift"), default="func",
                        help="views of the functional or the shift constraints")
    parser.add_argument("--timed", default=None,
                        help="regular expression of the inputs that need setup and hold checks "
                        "(default: every connected input)")
    parser.add_argument("--exceptions", action="store_true",
                        help="read the exception report of each view")
    parser.add_argument("--scan-in", default=r"scan_in\[\d+\]", help="regular expression of the scan inputs")
    parser.add_argument("--scan-out", default=r"scan_out\[\d+\]", help="regular expression of the scan outputs")
    args = parser.parse_args()
    stem = args.top if args.mode == "func" else f"{args.top}_{args.mode}"

    failures = []
    try:
        ports, used = netlist_ports(args.netlist, args.top)
        width, height = die_size(args.def_file)
        (lef_width, lef_height), lef_pins, lef_uses = lef_macro(f"{args.views}/{args.top}.lef", args.top)
        libs = {corner: liberty_cell(f"{args.views}/{stem}_{corner}.lib", args.top) for corner in CORNERS}
        reports = {corner: exception_report(f"{args.views}/{stem}_{corner}.exceptions.txt")
                   for corner in CORNERS} if args.exceptions else {}
    except ReadError as error:
        print(f"ERROR {error}")
        return 2

    # LEF
    if abs(lef_width - width) > 0.001 or abs(lef_height - height) > 0.001:
        failures.append(f"LEF: size {lef_width} x {lef_height} um, die {width} x {height} um")
    power = [name for name, use in lef_uses.items() if use == "POWER"]
    ground = [name for name, use in lef_uses.items() if use == "GROUND"]
    if not power or not ground:
        failures.append(f"LEF: power pins {power}, ground pins {ground}: one of each at least")
    signal_pins = {name: direction for name, direction in lef_pins.items()
                   if lef_uses[name] not in ("POWER", "GROUND")}
    compare_pins("LEF", signal_pins, ports, failures)
    print(f"LEF      {args.top} {lef_width} x {lef_height} um, {len(signal_pins)} signal pins, "
          f"power {','.join(power)}, ground {','.join(ground)}")

    # Liberty, corner by corner
    unloaded = sorted(name for name, direction in ports.items() if direction == "input" and name not in used)
    inputs_timed = [name for name, direction in ports.items()
                    if direction == "input" and name in used
                    and name not in args.clocks and name not in args.constant]
    if args.timed is not None:
        inputs_timed = [name for name in inputs_timed if re.fullmatch(args.timed, name)]
        if not inputs_timed:
            print(f"ERROR no connected input matches --timed {args.timed}")
            return 2
    inputs_held = [name for name in inputs_timed if name not in args.no_hold]
    scan_inputs = [name for name in ports if ports[name] == "input" and re.fullmatch(args.scan_in, name)]
    scan_outputs = [name for name in ports if ports[name] == "output" and re.fullmatch(args.scan_out, name)]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    print(f"netlist  {len(ports)} ports; inputs connected to nothing, not timed: {', '.join(unloaded) or 'none'}")
    delays = {}
    for corner in CORNERS:
        library, pins, min_periods = libs[corner]
        label = f"Liberty {corner}" if args.mode == "func" else f"Liberty {args.mode} {corner}"
        if library != f"{stem}_{corner}":
            failures.append(f"{label}: library named {library}, not {stem}_{corner}")
        compare_pins(label, {name: pin["direction"] for name, pin in pins.items()}, ports, failures)
        no_arc = [name for name in outputs if name in pins and late_clock_to_output(pins[name], args.clocks) is None]
        if no_arc:
            failures.append(f"{label}: {len(no_arc)} outputs without a clock arc, first {no_arc[:3]}")
        no_setup = [name for name in inputs_timed if name in pins and not has_check(pins[name], args.clocks, "setup_rising")]
        no_hold = [name for name in inputs_held if name in pins and not has_check(pins[name], args.clocks, "hold_rising")]
        if no_setup:
            failures.append(f"{label}: {len(no_setup)} inputs without a setup check, first {no_setup[:3]}")
        if no_hold:
            failures.append(f"{label}: {len(no_hold)} inputs without a hold check, first {no_hold[:3]}")
        removed = [name for name in args.no_hold if name in pins and has_check(pins[name], args.clocks, "hold_rising")]
        if removed:
            failures.append(f"{label}: {len(removed)} inputs with a hold check that the constraints remove, "
                            f"first {removed[:3]}")
        over = [p for p in min_periods if p > args.period]
        if over:
            failures.append(f"{label}: minimum period {max(over)} ps over the {args.period} ps clock")
        delays[corner] = {name: late_clock_to_output(pins[name], args.clocks) for name in outputs
                          if name in pins and late_clock_to_output(pins[name], args.clocks) is not None}
        median = statistics.median(delays[corner].values()) if delays[corner] else float("nan")
        print(f"{label:8} {library}: {len(pins)} pins, {len(delays[corner])} clock-to-output arcs, "
              f"median {median:.1f} ps, {len(inputs_timed) - len(no_setup)} setup and "
              f"{len(inputs_held) - len(no_hold)} hold checks")

        # Scan ports for the integration notes, clock by clock
        constraints = ("rise_constraint", "fall_constraint")
        delays_out = ("cell_rise", "cell_fall")
        for clock in args.clocks:
            setups = [v for name in scan_inputs if name in pins
                      for v in first_entries(pins[name], [clock], ("setup_rising",), constraints)]
            holds = [v for name in scan_inputs if name in pins
                     for v in first_entries(pins[name], [clock], ("hold_rising",), constraints)]
            early = [v for name in scan_outputs if name in pins
                     for v in first_entries(pins[name], [clock], ("rising_edge",), delays_out, True)]
            late = [v for name in scan_outputs if name in pins
                    for v in first_entries(pins[name], [clock], ("rising_edge",), delays_out, False)]
            if not (setups or holds or early or late):
                continue
            if not (setups and holds and late):
                failures.append(f"{label}: scan ports of {clock} without setup, hold or clock-to-output tables")
                continue
            print(f"{'':8} {clock:8} scan_in setup worst {max(setups):7.1f} ps, hold worst {max(holds):7.1f} ps; "
                  f"scan_out clock to output {min(early or late):6.1f} to {max(late):6.1f} ps")

        # Path exceptions
        if args.exceptions:
            for place, model, boundary, paths, command in reports[corner]:
                print(f"{'':8} {place:14} model {model:9} {boundary:5d} boundary of {paths:5d} paths  {command}")
                if model == "left_out" and boundary:
                    failures.append(f"{label}: {boundary} boundary paths through {place} ({command}), "
                                    "which the model leaves out")

    # Corner order
    medians = [statistics.median(delays[c].values()) if delays[c] else None for c in CORNERS]
    if None in medians or not (medians[0] < medians[1] < medians[2]):
        failures.append(f"corners: median clock-to-output FF {medians[0]}, TT {medians[1]}, SS {medians[2]} ps, "
                        "not rising from FF to SS")
    common = set(delays["FF"]) & set(delays["SS"])
    not_faster = sorted(name for name in common if not delays["FF"][name] < delays["SS"][name])
    if not_faster:
        failures.append(f"corners: {len(not_faster)} outputs not faster at FF than at SS, first {not_faster[:3]}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'PASS' if not failures else 'FAIL'}  views: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
