# ==============================================================================
# gate_netlist.py    Netlist reader and cell views for gate simulation
# ==============================================================================
"""Reads the flat netlist that the layout writes, traces nets through buffers
and inverters, and writes the cell views that a gate simulation needs."""

import re
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{},;.:=#])",
    re.DOTALL,
)

# Single-input cells that pass a net on
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")

# Flops and latches, whose views get a clock-to-output delay of 10 ps. Without
# it a flop at the end of a deeper zero-delay clock path could take the data
# that its neighbour launched at the same edge. Clock gates get none, since
# they sit in the clock path themselves.
STATE_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_TO_OUTPUT = "0.01"


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module: its ports, instances and assigns."""

    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.instances = []
        self.by_name = {}
        self.assigns = {}
        self._parse(self.path.read_text())

    # Tokens as (kind, text), kinds 'id', 'num', 'sym'
    @staticmethod
    def _tokens(text):
        for match in TOKEN.finditer(text):
            escaped, word, number, symbol = match.groups()
            if escaped:
                yield ("id", escaped)
            elif word:
                yield ("id", word)
            elif number:
                yield ("num", number)
            elif symbol:
                yield ("sym", symbol)

    def _parse(self, text):
        tokens = list(self._tokens(text))
        position = 0
        count = len(tokens)

        def statement_end(start):
            index = start
            while index < count and tokens[index] != ("sym", ";"):
                index += 1
            if index == count:
                raise NetlistError("statement without ';' at the end of the file")
            return index

        while position < count:
            kind, word = tokens[position]
            if word == "module":
                self.module = tokens[position + 1][1]
                position = statement_end(position) + 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout"):
                end = statement_end(position)
                width = 1
                body = tokens[position + 1:end]
                if body and body[0] == ("sym", "["):
                    high = int(body[1][1])
                    low = int(body[3][1])
                    width = abs(high - low) + 1
                    body = body[5:]
                for _, name in body:
                    if name != ",":
                        self.ports[name] = (word, width)
                position = end + 1
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                position = statement_end(position) + 1
            elif word == "assign":
                end = statement_end(position)
                body = tokens[position + 1:end]
                split = body.index(("sym", "="))
                self.assigns[self._net(body[:split])] = self._net(body[split + 1:])
                position = end + 1
            elif kind == "id":
                position = self._instance(tokens, position)
            else:
                raise NetlistError(f"unexpected '{word}' in {self.path}")

        if self.module is None:
            raise NetlistError(f"no module in {self.path}")

    def _instance(self, tokens, position):
        cell = tokens[position][1]
        name = tokens[position + 1][1]
        if tokens[position + 2] != ("sym", "("):
            raise NetlistError(f"cannot read the instance after {cell} {name}")
        pins = {}
        index = position + 3
        while tokens[index] != ("sym", ")"):
            if tokens[index] == ("sym", ","):
                index += 1
                continue
            if tokens[index] != ("sym", "."):
                raise NetlistError(f"{name}: only named pin connections are read")
            pin = tokens[index + 1][1]
            depth = 0
            start = index + 3
            index = start
            while True:
                token = tokens[index]
                if token == ("sym", "("):
                    depth += 1
                elif token == ("sym", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            pins[pin] = self._net(tokens[start:index])
            index += 1
        instance = Instance(cell, name.lstrip("\\"), pins)
        self.instances.append(instance)
        self.by_name[instance.name] = instance
        if tokens[index + 1] != ("sym", ";"):
            raise NetlistError(f"{name}: missing ';'")
        return index + 2

    @staticmethod
    def _net(body):
        """A scalar connection as one string; anything wider as None."""
        if not body:
            return None
        if len(body) == 1:
            return body[0][1]
        if len(body) == 4 and body[1] == ("sym", "[") and body[3] == ("sym", "]"):
            return f"{body[0][1]}[{body[2][1]}]"
        return None


class Tracer:
    """Follows nets backwards through assigns, buffers and inverters."""

    def __init__(self, netlist, outputs_of):
        self.netlist = netlist
        self.driver = {}
        for instance in netlist.instances:
            for pin, net in instance.pins.items():
                if net is not None and pin in outputs_of.get(instance.cell, ()):
                    self.driver[net] = (instance, pin)

    def source(self, net, limit=64):
        """Returns (kind, object, inversions): kind 'pin' with (instance, pin),
        'port' with the port bit, or 'open' with the net where tracing stops."""
        inversions = 0
        for _ in range(limit):
            if net is None:
                return "open", "a bus connection", inversions
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net in self.driver:
                instance, pin = self.driver[net]
                if PASS_CELL.match(instance.cell) and len(instance.pins) == 2:
                    inversions += 1 if "INV" in instance.cell else 0
                    net = next(n for p, n in instance.pins.items() if p != pin)
                    continue
                return "pin", (instance, pin), inversions
            base = net.split("[")[0]
            if self.netlist.ports.get(base, ("",))[0] == "input":
                return "port", net, inversions
            return "open", net, inversions
        return "open", net, inversions


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

def read_model_ports(paths):
    """Port order and directions of every module in the model files."""
    modules = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.MULTILINE)
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)
    ansi = re.compile(r"\b(input|output|inout)\b[^,;)]*?(\w+)\s*(?=[,)])")
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in header.finditer(text):
            name = match.group(1)
            body_end = text.find("endmodule", match.end())
            body = text[match.end():body_end]
            directions = {}
            for kind, names in declaration.findall(body):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for port in re.findall(r"\w+", names):
                    if port not in ("wire", "reg", "logic", "signed"):
                        directions[port] = kind
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            modules[name] = (order, directions)
        # ANSI headers, as the macro and clock gate views use
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", text, re.MULTILINE | re.DOTALL):
            name = match.group(1)
            if name in modules and modules[name][1]:
                continue
            directions = {}
            order = []
            for kind, port in ansi.findall(match.group(2) + ","):
                directions[port] = kind
                order.append(port)
            modules[name] = (order, directions)
        # Physical cells without ports
        for name in re.findall(r"^\s*module\s+(\w+)\s*;", text, re.MULTILINE):
            modules.setdefault(name, ([], {}))
    return modules


def outputs_by_cell(modules):
    return {name: {port for port, kind in directions.items() if kind == "output"}
            for name, (_, directions) in modules.items()}


def kit_models(folder):
    """The kit's cell libraries and its port-less physical cells. The folder's
    flop rewrite for other simulators repeats cells of the libraries and is
    left out."""
    folder = Path(folder)
    models = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not models:
        raise NetlistError(f"no kit cell models in {folder}")
    if (folder / "empty.v").exists():
        models.append(folder / "empty.v")
    return models


def cell_ports(netlist, kit_models, given_models):
    """Port order and directions of every cell type of the netlist. A cell
    that the kit only has as RVT takes the ports of the RVT cell."""
    kit = read_model_ports(kit_models)
    given = read_model_ports(given_models)
    cells = {}
    missing = []
    for cell in sorted({instance.cell for instance in netlist.instances}):
        if cell in given:
            cells[cell] = given[cell]
            continue
        base = rvt_name(cell)
        if base not in kit:
            missing.append(cell)
            continue
        cells[cell] = kit[base]
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))
    return cells, set(given)


def rvt_name(cell):
    match = re.match(r"^(\w+_ASAP7_75t_)(L|SL|R)$", cell)
    return f"{match.group(1)}R" if match else None


def write_cell_views(netlist, kit_models, given_models, path):
    """Writes a view for each cell type of the netlist that the kit only has
    as RVT: the view holds the kit's RVT cell, plus a clock-to-output delay
    for flops and latches. RVT cells of the netlist take the kit's models as
    they are. Returns the port map of every cell type."""
    cells, given = cell_ports(netlist, kit_models, given_models)
    lines = ["`timescale 1ns/1ps", ""]
    for cell, (order, directions) in cells.items():
        base = rvt_name(cell)
        if cell in given or cell == base:
            continue
        delayed = STATE_CELL.match(cell) is not None
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        inner = {port: port for port in order}
        for port in order:
            if delayed and directions[port] == "output":
                inner[port] = f"{port}_cell"
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT} {port} = {port}_cell;")
        connections = ", ".join(f".{port}({inner[port]})" for port in order)
        lines.append(f"  {base} kit_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return cells


def write_netlist(netlist, path, rewire=None):
    """Writes the netlist again, with pin connections replaced as
    rewire[(instance name, pin)] = net gives. Used for faulty copies."""
    rewire = rewire or {}
    text = netlist.path.read_text()
    if not rewire:
        Path(path).write_text(text)
        return
    done = set()
    pattern = re.compile(r"(^\s*\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)

    def replace(match):
        name = match.group(2).lstrip("\\")
        body = match.group(4)
        for (target, pin), net in rewire.items():
            if target != name:
                continue
            body, hits = re.subn(r"(\.%s\s*\()[^()]*(\))" % re.escape(pin),
                                 lambda pin_match: pin_match.group(1) + net + pin_match.group(2), body)
            if hits != 1:
                raise NetlistError(f"pin {pin} of {name} not found once")
            done.add((target, pin))
        return match.group(1) + match.group(2) + match.group(3) + body + match.group(5)

    names = {name for name, _ in rewire}
    out = []
    last = 0
    for match in pattern.finditer(text):
        if match.group(2).lstrip("\\") in names:
            out.append(text[last:match.start()])
            out.append(replace(match))
            last = match.end()
    out.append(text[last:])
    if done != set(rewire):
        raise NetlistError("rewired pins not found: " + ", ".join(f"{n}/{p}" for n, p in set(rewire) - done))
    Path(path).write_text("".join(out))


def escaped(name):
    """A hierarchical path element for an instance name of the netlist."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "
