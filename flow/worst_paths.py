# ==============================================================================
# worst_paths.py    Worst sign-off endpoints and what limits their paths
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

GRANT_LOGIC = re.compile(
    r"^u_control\.(u_tag_alloc\.|u_splitter\.(port_pointer|port_found|target)|"
    r"g_requester\[\d+\]\.u_requester\.(room|grant))"
)
WIRE_SHARE_LIMIT = 0.30
DISTANCE_LIMIT   = 120.0


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Sign-off slacks
# ------------------------------------------------------------------------------

def signoff_slacks(tsv, side):
    worst = {}
    for number, line in enumerate(Path(tsv).read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Failure(f"{tsv}:{number}: cannot read the slack row")
        if fields[1] != side:
            continue
        slack = float(fields[4])
        if fields[5] not in worst or slack < worst[fields[5]][0]:
            worst[fields[5]] = (slack, fields[6], fields[2])
    if not worst:
        raise Failure(f"{tsv}: no {side} slack rows")
    return worst


def select(arguments):
    worst = signoff_slacks(arguments.tsv, arguments.side)
    ranked = sorted(worst.items(), key=lambda item: (item[1][0], item[0]))[: arguments.count]
    with open(arguments.out, "w") as out:
        for endpoint, (slack, start, kind) in ranked:
            out.write(f"{endpoint}\t{slack:.6f}\t{start}\t{kind}\n")


# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------

ROW = re.compile(
    r"^(?:\s+(?P<fanout>\d+)\s+(?P<cap>-?[\d.]+))?\s+(?P<slew>-?[\d.]+)\s+(?P<delay>-?[\d.]+)\s+"
    r"(?P<time>-?[\d.]+) (?P<edge>[\^v]) (?P<pin>\S+) \((?P<cell>[^)]+)\)$"
)
LABEL = re.compile(r"^\s+(?:(?P<delay>-?[\d.]+)\s+)?(?P<time>-?[\d.]+)\s+(?:[\^v] )?(?P<label>[a-z].*)$")
NET = re.compile(r"^\s+\S+ \(net\)$")
SLACK = re.compile(r"^\s+(?P<slack>-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def parse_path(lines, where):
    path = {"rows": [], "labels": [], "capture": [], "start": None, "end": None, "group": None}
    section = "head"
    for line in lines:
        if line.startswith("Startpoint: "):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            path["group"] = line.split(": ", 1)[1]
        elif line.startswith("Path Type: ") or line.startswith("Fanout ") or set(line.strip()) <= {"-"}:
            if line.startswith("---"):
                section = "launch" if section == "head" else section
            continue
        elif section == "head" and line.startswith(" "):
            continue
        elif SLACK.match(line):
            path["slack"] = float(SLACK.match(line)["slack"])
        elif NET.match(line):
            continue
        elif ROW.match(line):
            row = ROW.match(line).groupdict()
            (path["rows"] if section == "launch" else path["capture"]).append(row)
        elif LABEL.match(line):
            label = LABEL.match(line).groupdict()
            if label["label"] == "data arrival time" and section == "launch":
                path["arrival"] = float(label["time"])
                section = "capture"
            path["labels"].append((section, label))
        elif line.strip():
            raise Failure(f"{where}: cannot read '{line.strip()}'")
    for key in ("start", "end", "slack", "arrival"):
        if path.get(key) is None:
            raise Failure(f"{where}: path without {key}")
    return path


def read_report(report):
    sections = {}
    name = None
    lines = []
    ended = False
    for line in Path(report).read_text().splitlines():
        if line.startswith("==== "):
            if name is not None:
                sections[name] = lines
            name, lines = None, []
            if line == "==== end":
                ended = True
            elif line.startswith("==== endpoint "):
                name = line[len("==== endpoint "):]
            else:
                raise Failure(f"{report}: cannot read '{line}'")
        elif name is not None:
            lines.append(line)
    if not ended:
        raise Failure(f"{report}: the report ends early")
    paths = {}
    for endpoint, lines in sections.items():
        blocks = [[]]
        for line in lines:
            if line.startswith("Startpoint: ") and blocks[-1]:
                blocks.append([])
            blocks[-1].append(line)
        found = [parse_path(block, f"{report}: {endpoint}") for block in blocks if any(l.strip() for l in block)]
        if not found:
            raise Failure(f"{report}: no path to {endpoint}")
        paths[endpoint] = min(found, key=lambda path: path["slack"])
    return paths


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def placement(def_file, names, sizes):
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    wanted.update({name: name for name in names})
    found = {}
    units = None
    section = None
    current = None
    with open(def_file) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS") or line.startswith("PINS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.lstrip().startswith("- "):
                words = line.split()
                current = wanted.get(words[1])
                master = words[2] if section == "COMPONENTS" else None
                if current is not None:
                    found[current] = [None, master]
            if section and current is not None:
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    found[current][0] = (float(placed[1]) / units, float(placed[2]) / units)
                    current = None
    places = {}
    for name in names:
        if name not in found or found[name][0] is None:
            raise Failure(f"{def_file}: {name} is not placed")
        (x, y), master = found[name]
        if master in sizes:
            x, y = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        places[name] = (x, y)
    return places


# ------------------------------------------------------------------------------
# Stages, wires and class
# ------------------------------------------------------------------------------

def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def analyse(path):
    start, end = path["start"], path["end"]
    rows = path["rows"]
    first = next((at for at, row in enumerate(rows) if instance(row["pin"]) == start), None)
    if first is None:
        raise Failure(f"{end}: no row of the startpoint {start}")
    launch_time = float(rows[first]["time"])
    external = [label for section, label in path["labels"] if section == "launch" and label["label"] == "input external delay"]
    if rows[first]["cell"] == "in" and external:
        # The external delay counts from the clock edge, or from the arrival at
        # the reference pin, and ends where the port's driver begins
        launch_time = float(external[0]["time"]) - float(external[0]["delay"])
    logic = buffers = hold = 0
    wire = 0.0
    for row in rows[first + 1:]:
        if row["fanout"] is None:
            wire += float(row["delay"])
        elif instance(row["pin"]) not in (start, end):
            cell = row["cell"]
            if cell.startswith("HB") or instance(row["pin"]).startswith("hold"):
                hold += 1
            elif cell.startswith("BUF"):
                buffers += 1
            else:
                logic += 1
    launch_cell = rows[first + 1]["cell"] if first + 1 < len(rows) else ""
    capture_clock = [row for row in path["capture"] if instance(row["pin"]) == instance(end) or row["pin"] == end]
    edge_labels = [label for section, label in path["labels"] if label["label"].startswith("clock ") and "edge" in label["label"]]
    skew = None
    if rows[first]["cell"] != "in" and capture_clock and len(edge_labels) == 2:
        launch_latency = launch_time - float(edge_labels[0]["time"])
        capture_latency = float(capture_clock[-1]["time"]) - float(edge_labels[1]["time"])
        skew = capture_latency - launch_latency
    return {
        "logic": logic, "buffers": buffers, "hold": hold, "wire": wire,
        "delay": path["arrival"] - launch_time, "launch_cell": launch_cell,
        "from_port": rows[first]["cell"] == "in", "external_in": bool(external),
        "to_port": any(label["label"] == "output external delay" for _, label in path["labels"]),
        "skew": skew,
    }


def classify(path, facts, distance, side):
    start, end = path["start"], path["end"]
    share = facts["wire"] / facts["delay"] if facts["delay"] > 0 else 0.0
    if facts["launch_cell"].startswith("fake"):
        return "macro clock-to-output"
    if (facts["from_port"] and facts["external_in"]) or facts["to_port"]:
        return "port budget"
    if GRANT_LOGIC.match(start) or GRANT_LOGIC.match(end):
        return "grant loop"
    if side == "max" and (share >= WIRE_SHARE_LIMIT or distance >= DISTANCE_LIMIT):
        return f"wire across the macro field ({share:.0%} wire, {distance:.0f} um)"
    if path["group"] == "path delay":
        return "other: set_max_delay bound of a crossing or reset"
    if side == "min" and facts["skew"] is not None:
        return f"other: capture clock {facts['skew']:+.0f} ps against launch"
    return f"other: {facts['logic']} logic stages"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def table(arguments):
    listed = [line.split("\t") for line in Path(arguments.endpoints).read_text().splitlines() if line]
    paths = read_report(arguments.report)
    starts = {}
    for endpoint, *_ in listed:
        if endpoint not in paths:
            raise Failure(f"{arguments.report}: no path to {endpoint}")
        starts[endpoint] = paths[endpoint]["start"]
    names = set(starts.values()) | {instance(endpoint) for endpoint in starts}
    places = placement(arguments.def_file, names, macro_sizes(arguments.lef))
    rows = []
    mismatches = []
    for rank, (endpoint, slack_ns, signoff_start, kind) in enumerate(listed, 1):
        path = paths[endpoint]
        signoff = float(slack_ns) * 1000.0
        if abs(path["slack"] - signoff) > arguments.tolerance:
            mismatches.append(f"{endpoint}: {path['slack']:.2f} ps here, {signoff:.2f} ps at sign-off")
        facts = analyse(path)
        (x0, y0), (x1, y1) = places[path["start"]], places[instance(endpoint)]
        distance = abs(x1 - x0) + abs(y1 - y0)
        rows.append([
            rank, path["start"], endpoint, f"{signoff:.1f}", f"{path['slack'] - signoff:+.2f}",
            f"{facts['logic']}/{facts['buffers']}/{facts['hold']}",
            f"{facts['wire']:.1f}", f"{facts['wire'] / facts['delay']:.0%}" if facts["delay"] > 0 else "-",
            f"{distance:.0f}", classify(path, facts, distance, arguments.side),
        ])
    header = ["rank", "start", "end", "slack ps", "here-signoff ps", "stages l/b/h",
              "wire ps", "wire share", "distance um", "class"]
    print(arguments.title)
    print("-" * len(arguments.title))
    print()
    print(rst_table(header, rows))
    print()
    if mismatches:
        raise Failure("slack over %.1f ps from sign-off:\n  %s" % (arguments.tolerance, "\n  ".join(mismatches)))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    chosen = commands.add_parser("select")
    chosen.add_argument("tsv")
    chosen.add_argument("side", choices=("max", "min"))
    chosen.add_argument("count", type=int)
    chosen.add_argument("out")

    tabled = commands.add_parser("table")
    tabled.add_argument("report")
    tabled.add_argument("endpoints")
    tabled.add_argument("side", choices=("max", "min"))
    tabled.add_argument("title")
    tabled.add_argument("--def", dest="def_file", required=True)
    tabled.add_argument("--lef", nargs="+", default=[])
    tabled.add_argument("--tolerance", type=float, default=1.0)

    arguments = parser.parse_args()
    for name in ("tsv", "report", "endpoints", "def_file"):
        if getattr(arguments, name, None) and not Path(getattr(arguments, name)).is_file():
            print(f"FAIL  missing file {getattr(arguments, name)}", file=sys.stderr)
            return 1
    try:
        select(arguments) if arguments.command == "select" else table(arguments)
    except Failure as failure:
        print(f"FAIL  {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
