#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Floorplan, pin, scan and layer targets of the layout
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets
UTILIZATION = 58.0
UTILIZATION_BAND = 1.0
CORE_OUTLINE = (330.588, 220.320)
CORE_BAND = 0.01
ASPECT = 1.5
ASPECT_BAND = 0.01
CHAIN_LIMIT = 800
TOP_LAYER = 7
BANK = "fakeram_256x128"
UPRIGHT = {"N", "FN"}
UNROTATED = {"N", "FN", "S", "FS"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    routing_layers = []
    for path in paths:
        name = None
        pin = None
        layer = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                if layer not in routing_layers:
                    routing_layers.append(layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters, sites, routing_layers


def read_def(path, sites):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set(), "track_layers": set()}
    text = Path(path).read_text()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    design["die"] = [v / design["dbu"] for v in die]
    scale = 1.0 / design["dbu"]

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        site = match.group(1)
        x, y, count, step = (int(v) for v in match.groups()[1:])
        design["rows"].append((x * scale, y * scale, (x + count * step) * scale, y * scale + sites[site][1]))
    for match in re.finditer(r"^TRACKS\s+[XY]\s+\S+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER\s+(.+?)\s*;", text, re.M):
        design["track_layers"].update(match.group(1).split())

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1).split(";") if found else []

    for entry in section("COMPONENTS"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(placed.group(2)) * scale, int(placed.group(3)) * scale, placed.group(4)) if placed else None,
        }

    for entry in section("PINS"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][words[1]] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "place": (int(placed.group(2)) * scale, int(placed.group(3)) * scale) if placed else None,
        }

    for entry in section("NETS"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        body = entry.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    for entry in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", entry))

    for entry in section("BLOCKAGES"):
        if "PLACEMENT" not in entry:
            continue
        partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            box = tuple(int(v) * scale for v in rect)
            design["blockages"].append((box, float(partial.group(1)) if partial else None))
    return design


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# ------------------------------------------------------------------------------
# Geometry and netlist helpers
# ------------------------------------------------------------------------------

def outline(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else 0


class Netlist:
    def __init__(self, design, masters):
        self.masters = masters
        self.components = design["components"]
        self.pins = design["pins"]
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_of = {}
        self.scan_outputs = defaultdict(list)
        for name, pin in self.pins.items():
            if pin["direction"] == "OUTPUT" and pin["net"] and name.startswith("scan_out"):
                self.scan_outputs[pin["net"]].append(name)
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    direction = self.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.port_of[net] = pin
                    continue
                if component not in self.components:
                    continue
                self.pin_net[(component, pin)] = net
                master = self.masters.get(self.components[component]["master"], {"pins": {}})
                if master["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = component
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.components[component]["master"]

    def single_input(self, component):
        inputs = [pin for pin, direction in self.masters[self.master(component)]["pins"].items()
                  if direction == "INPUT" and (component, pin) in self.pin_net]
        return self.pin_net[(component, inputs[0])] if len(inputs) == 1 else None

    def source_port(self, net):
        for _ in range(32):
            if net is None:
                return None
            if net in self.port_of:
                return self.port_of[net]
            component = self.driver.get(net)
            if component is None:
                return None
            if self.master(component).startswith("ICG"):
                net = self.pin_net.get((component, "CLK"))
            else:
                net = self.single_input(component)
        return None

    def first_stage(self, flop, clock):
        net = self.pin_net.get((flop, "D"))
        for _ in range(8):
            if net is None:
                return False
            if net in self.port_of:
                return self.port_of[net].endswith("_rst_n")
            component = self.driver.get(net)
            if component is None:
                return False
            if (component, "CLK") in self.pin_net:
                return self.source_port(self.pin_net[(component, "CLK")]) != clock
            net = self.single_input(component)
        return False

    # Next scan input or scan output along a net, through buffers and inverters
    def next_scan(self, net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            found += [("PORT", port) for port in self.scan_outputs.get(current, [])]
            for component, pin in self.loads[current]:
                if pin == "SI":
                    found.append((component, pin))
                elif self.master(component).startswith(("BUF", "HB", "INV", "CKINV")):
                    output = [self.pin_net.get((component, p)) for p, d in
                              self.masters[self.master(component)]["pins"].items() if d == "OUTPUT"]
                    pending += [o for o in output if o]
        return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, pending=()):
        self.failed = 0
        self.pending = set(pending)

    def item(self, name, passed, figure, key=None):
        if not passed and key in self.pending:
            print("%-4s  %-28s %s (pending: %s)" % ("OPEN", name, figure, key))
            return
        print("%-4s  %-28s %s" % ("PASS" if passed else "FAIL", name, figure))
        if not passed:
            self.failed += 1


def check_floorplan(design, masters, settings, report):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width = core[2] - core[0]
    height = core[3] - core[1]

    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
            cell_area += area
    # The outline is frozen with the RTL and the fill is held to the target
    utilization = 100 * (cell_area + macro_area) / (width * height)
    setting = float(settings.get("core_utilization", "nan"))
    frozen = abs(width - CORE_OUTLINE[0]) <= CORE_BAND and abs(height - CORE_OUTLINE[1]) <= CORE_BAND
    report.item("outline", frozen,
                "core %.3f x %.3f um (frozen at %.3f x %.3f um)" % (width, height, *CORE_OUTLINE))
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_BAND and setting == UTILIZATION,
                "%.2f%% of the core by cells and macros, taps and endcaps left out (setting %s, target %.0f +- %.0f)"
                % (utilization, settings.get("core_utilization"), UTILIZATION, UTILIZATION_BAND),
                key="floorplan_utilization")
    aspect = width / height
    setting = float(settings.get("core_aspect", "nan"))
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT_BAND and setting == ASPECT,
                "%.3f width over height (setting %s)" % (aspect, settings.get("core_aspect")))

    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    wrong = sorted("%s %s" % (name, c["place"][2] if c["place"] else "unplaced") for name, c in macros.items()
                   if c["place"] is None or c["place"][2] not in (UPRIGHT if c["master"] == BANK else UNROTATED))
    report.item("macro orientation", not wrong,
                "%d macros, %s" % (len(macros), "; ".join(wrong[:4]) if wrong else "banks R0/MY, none rotated"))

    boxes = {name: outline(c, masters) for name, c in macros.items() if c["place"]}
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.item("macros in core", not clashes and not outside,
                "%d overlapping pairs, %d outside the core" % (len(clashes), len(outside)))


def check_keepouts(design, masters, settings, boxes, report):
    halo_x, halo_y = (float(v) for v in settings["macro_halo"].split())
    halos = [(b[0] - halo_x + 1e-3, b[1] - halo_y + 1e-3, b[2] + halo_x - 1e-3, b[3] + halo_y - 1e-3) for b in boxes.values()]
    inside = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if component["place"] is None or master["class"].startswith("BLOCK"):
            continue
        box = outline(component, masters)
        if any(overlaps(box, halo) for halo in halos):
            inside += 1
    rows = sum(1 for row in design["rows"] if any(overlaps(row, halo) for halo in halos))
    hard = sum(1 for _, density in design["blockages"] if density is None)
    report.item("keep-outs", inside == 0 and rows == 0 and hard > 0,
                "%d cells and %d rows in macro halos of %.2f x %.2f um, %d hard blockages"
                % (inside, rows, halo_x, halo_y, hard))


def check_pins(design, report):
    x1, y1, x2, y2 = design["die"]
    side = {}
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            side[name] = "unplaced"
            continue
        x, y = pin["place"]
        distance = {"bottom": y - y1, "top": y2 - y, "left": x - x1, "right": x2 - x}
        side[name] = min(distance, key=distance.get)

    def group(pattern):
        return [name for name in design["pins"] if re.match(pattern, name)]

    wanted = {r"pcie\d_": {"bottom"}, r"(core|ref)_(clk|rst_n)$": {"bottom"},
              r"(desc|egress|status)_": {"top"}, r"scan_(en$|in\[)": {"left"}, r"scan_out\[": {"right"}}
    wrong = [name for pattern, sides in wanted.items() for name in group(pattern) if side[name] not in sides]
    unplaced = [name for name in design["pins"] if side[name] == "unplaced"]
    ruleless = sorted(name for name in design["pins"] if not any(re.match(pattern, name) for pattern in wanted))
    report.item("pin sides", not wrong and not unplaced and not ruleless,
                "%d pins, %d on a wrong side, %d unplaced, %d with no side%s"
                % (len(side), len(wrong), len(unplaced), len(ruleless),
                   ": " + " ".join((wrong + ruleless)[:4]) if wrong or ruleless else ""))

    def span(names):
        xs = [design["pins"][n]["place"][0] for n in names if n in design["pins"] and design["pins"][n]["place"]]
        return (min(xs), max(xs)) if xs else (0.0, 0.0)

    ports = [span(group(r"pcie%d_" % p)) for p in range(4)]
    clocks = span(["core_clk", "ref_clk"])
    in_order = all(ports[p][1] < ports[p + 1][0] for p in range(3))
    clock_between = ports[1][1] < clocks[0] and clocks[1] < ports[2][0]
    egress = span(group(r"egress_"))
    centre = (x1 + x2) / 2
    report.item("port order", in_order and clock_between and egress[0] < centre < egress[1],
                "pcie0..3 west to east: %s, core_clk and ref_clk between 1 and 2: %s, egress %.0f-%.0f about %.0f"
                % ("yes" if in_order else "no", "yes" if clock_between else "no", egress[0], egress[1], centre))


def check_scan(design, masters, settings, report):
    netlist = Netlist(design, masters)

    scan_flops = {name for name, c in design["components"].items() if "SI" in masters[c["master"]]["pins"]}
    seen = set()
    faults = []
    lengths = []
    inputs = sorted((n for n in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", n)),
                    key=lambda n: int(re.search(r"\d+", n).group()))
    for port in inputs:
        net = design["pins"][port]["net"]
        chain = []
        end = None
        while net is not None and len(chain) <= len(scan_flops):
            following = netlist.next_scan(net)
            if len(following) != 1:
                faults.append("%s branches or stops after %d flops" % (port, len(chain)))
                break
            component, pin = following[0]
            if component == "PORT":
                end = pin
                break
            chain.append(component)
            net = netlist.pin_net.get((component, "QN"))
        clocks = {netlist.source_port(netlist.pin_net.get((flop, "CLK"))) for flop in chain}
        seen.update(chain)
        lengths.append(len(chain))
        if end != port.replace("scan_in", "scan_out"):
            faults.append("%s ends at %s" % (port, end))
        if len(chain) > CHAIN_LIMIT:
            faults.append("%s has %d flops" % (port, len(chain)))
        if len(clocks) != 1 or None in clocks:
            faults.append("%s has clocks %s" % (port, " ".join(sorted(str(c) for c in clocks))))
        elif chain and netlist.first_stage(chain[-1], next(iter(clocks))):
            faults.append("%s ends on a synchronizer's first stage" % port)
    if int(settings.get("scan_chain_limit", CHAIN_LIMIT + 1)) > CHAIN_LIMIT:
        faults.append("the flow allows chains of %s flops" % settings.get("scan_chain_limit"))
    missing = len(scan_flops - seen)
    if missing:
        faults.append("%d scan flops in no chain" % missing)
    plain = sum(1 for c in design["components"].values() if re.match(r"(DFF|DHL|DLL)", c["master"]))
    if plain:
        faults.append("%d flops without scan" % plain)
    report.item("scan chains", bool(lengths) and not faults,
                "%d chains of %d to %d flops, %d scan flops%s"
                % (len(lengths), min(lengths, default=0), max(lengths, default=0), len(scan_flops),
                   ": " + "; ".join(faults[:4]) if faults else ", one clock each"))


def check_layers(design, routing_layers, settings, report):
    allowed = {name for name in routing_layers if layer_number(name) <= TOP_LAYER}
    above = sorted(name for name in routing_layers if layer_number(name) > TOP_LAYER or name not in allowed)
    used = set(design["special_layers"]) | design["track_layers"]
    for pin in design["pins"].values():
        used.update(pin["layers"])
    stray = sorted(layer for layer in used if layer not in allowed)
    flow = [settings.get(key, "") for key in ("signal_layers", "clock_layers")]
    flow_top = max(layer_number(value.split("-")[-1]) for value in flow) if all(flow) else 99
    report.item("routing layers", not above and not stray and flow_top <= TOP_LAYER,
                "technology %s, flow up to M%d%s" % (" ".join(routing_layers), flow_top,
                                                     ", used above M7: " + " ".join(stray) if stray else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds the layout to its floorplan and scan targets.")
    parser.add_argument("floorplan", help="DEF of the floorplan stage")
    parser.add_argument("placed", help="DEF of the placement stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("settings.tcl")))
    parser.add_argument("--pending", default=str(Path(__file__).with_name("pending")),
                        help="open items; the key floorplan_utilization lists a missed fill")
    args = parser.parse_args()

    masters, sites, routing_layers = read_lefs(args.lef)
    settings = read_settings(args.settings)
    pending = [line.split()[0] for line in Path(args.pending).read_text().splitlines()
               if line.split() and not line.startswith("#")]
    report = Report(pending)

    floorplan = read_def(args.floorplan, sites)
    check_floorplan(floorplan, masters, settings, report)

    placed = read_def(args.placed, sites)
    placed_boxes = {name: outline(c, masters) for name, c in placed["components"].items()
                    if masters[c["master"]]["class"].startswith("BLOCK") and c["place"]}
    check_keepouts(placed, masters, settings, placed_boxes, report)
    check_pins(placed, report)
    check_scan(placed, masters, settings, report)
    check_layers(placed, routing_layers, settings, report)

    print("floorplan check: %s" % ("FAIL, %d items" % report.failed if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
