#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_reach.py : spare groups, their reach, ties and scan
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# -----------------------------------------------------------------------------
# Spare pool
# -----------------------------------------------------------------------------

GROUP_KINDS = {
    "inv":   ("sg13g2_inv_1",     7),
    "nand":  ("sg13g2_nand2_1",   5),
    "nor":   ("sg13g2_nor2_1",    4),
    "aoi":   ("sg13g2_a22oi_1",   8),
    "oai":   ("sg13g2_o21ai_1",   6),
    "mux":   ("sg13g2_mux2_1",    2),
    "xor":   ("sg13g2_xor2_1",    2),
    "buf":   ("sg13g2_buf_4",     2),
    "diode": ("sg13g2_antennanp", 2),
    "flop":  ("sg13g2_sdfrbpq_1", 4),
    "tie":   ("sg13g2_tielo",    12),
}
GATE_KINDS      = ["inv", "nand", "nor", "aoi", "oai", "mux", "xor", "buf"]
TIE_PIN         = "L_LO"
TIE_LOADS       = 8

CLOCK_GATE      = "sg13g2_slgcp_1"
GATE_BUFFER     = "sg13g2_buf_8"
GATED_SINKS     = 8
GATE_GROUPS     = 2

RESET_PREFIX    = "reset_tree_"
SCAN_PREFIX     = "scan_tree_"
COUNTER_PREFIX  = "u_event_count."

CLOCK_PORT      = "clk"
BX_CLOCK_PORT   = "bx_clk"
BX_CHAIN        = 15
BX_FLOPS        = 6

SPARE_RE        = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+)$")
GATE_RE         = re.compile(r"^spare_gate_(\d+)(_buf)?$")
ROOT_GATE       = "spare_gate_root"
ROOT_BUFFER_RE  = re.compile(r"^spare_gate_root_buf_\d+$")
SCAN_FLOP_RE    = re.compile(r"^sg13g2_sdf")
FLOP_RE         = re.compile(r"^sg13g2_s?df")
CLOCK_GATE_RE   = re.compile(r"^sg13g2_s?lgcp")

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms", "ihp-sg13g2", "lef")
DEFAULT_LEFS = [os.path.join(PLATFORM_LEF, name)
                for name in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]


class Unreadable(Exception):
    pass


def listing(items, count=3):
    items = list(dict.fromkeys(items))
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def open_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    return open(path, errors="replace")

# -----------------------------------------------------------------------------
# Cell library
# -----------------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.width = None
        self.height = None
        self.pins = {}

    def standard(self):
        if self.cell_class == "CORE SPACER":
            return False
        return self.cell_class.startswith("CORE") or self.cell_class.startswith("ENDCAP")

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master, pin, direction, use = None, None, None, None
        with open_text(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO":
                        master = masters[words[1]] = Master(words[1])
                    elif master is None:
                        continue
                    elif words[0] == "CLASS" and pin is None:
                        master.cell_class = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "SIZE" and pin is None:
                        master.width, master.height = float(words[1]), float(words[3])
                    elif words[0] == "PIN":
                        pin, direction, use = words[1], None, "SIGNAL"
                    elif words[0] == "DIRECTION" and pin is not None:
                        direction = words[1]
                    elif words[0] == "USE" and pin is not None:
                        use = words[1]
                    elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                        if use not in ("POWER", "GROUND"):
                            master.pins[pin] = direction
                        pin = None
                    elif words[0] == "END" and words[1:] == [master.name]:
                        if master.cell_class is None or master.width is None:
                            raise ValueError("no class or size")
                        master = None
                except (IndexError, ValueError) as error:
                    raise Unreadable(f"{path}: unparsed line {number}: {line.strip()} ({error})")
    if not masters:
        raise Unreadable(f"no cell in {', '.join(paths)}")
    return masters

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

COMPONENT_RE = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+.*)?)$", re.DOTALL)
PLACED_RE    = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROTATED      = ("E", "W", "FE", "FW")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, masters):
    """Placed components by name (master, centre in um, status), macro boxes
    and hard placement blockages."""
    units, declared, cells, macros = None, None, {}, {}
    statement, start, inside = "", 0, False
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    declared, inside = int(text.split()[1]), True
                continue
            if text == "END COMPONENTS":
                break
            if not statement:
                start = number
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT_RE.match(statement[:-1].strip())
            if match is None:
                raise Unreadable(f"{path}: unparsed line {start}: {statement[:100]}")
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            if master not in masters:
                raise Unreadable(f"{path}: line {start}: {master} is in none of the LEFs")
            place = PLACED_RE.search(rest)
            if place is None:
                cells[name] = (master, None, "UNPLACED")
            else:
                cell = masters[master]
                width, height = cell.width, cell.height
                if place.group(4) in ROTATED:
                    width, height = height, width
                left, bottom = int(place.group(2)) / units, int(place.group(3)) / units
                cells[name] = (master, (left + width / 2, bottom + height / 2), place.group(1))
                if cell.cell_class.startswith("BLOCK"):
                    macros[name] = (left, bottom, left + width, bottom + height)
            statement = ""
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
        if units is None:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
        if len(cells) != declared:
            raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(cells)} read")
        blockages = read_blockages(path, file, units)

    # The rest of the file is not read, but a cut file is still caught
    with open(path, "rb") as file:
        file.seek(max(0, os.path.getsize(path) - 200))
        if not file.read().decode(errors="replace").rstrip().endswith("END DESIGN"):
            raise Unreadable(f"{path}: does not end with END DESIGN")
    return cells, macros, blockages


RECT_RE = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_blockages(path, file, units):
    """Rectangles of the hard placement blockages, in um; soft and partial ones are skipped."""
    rectangles, statement, inside = [], "", False
    for line in file:
        text = line.strip()
        if not inside:
            if text.startswith("BLOCKAGES "):
                inside = True
            continue
        if text == "END BLOCKAGES":
            return rectangles
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        if words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words and "PARTIAL" not in words:
            found = RECT_RE.findall(statement)
            if not found or "POLYGON" in words:
                raise Unreadable(f"{path}: unparsed placement blockage: {statement[:100]}")
            for rectangle in found:
                x0, y0, x1, y1 = (int(value) / units for value in rectangle)
                rectangles.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        statement = ""
    if inside:
        raise Unreadable(f"{path}: no complete BLOCKAGES section")
    return rectangles

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                      re.DOTALL)


class Netlist:
    """Flat gate-level netlist with pin directions from the cell library."""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.vectors = {}
        self.roots = {}
        self.parse(path)
        self.connect()

    # Reading

    def parse(self, path):
        with open_text(path) as file:
            text = file.read()
        tokens = []
        for match in TOKEN_RE.finditer(text):
            escaped, word, number, comment, mark = match.groups()
            if comment is None:
                tokens.append(("id", escaped) if escaped is not None else
                              ("id", word) if word is not None else
                              ("num", number) if number is not None else ("mark", mark))
        self.tokens, self.at = tokens, 0

        modules = 0
        while self.at < len(tokens):
            if self.take() != ("id", "module"):
                self.fail("module expected")
            modules += 1
            if modules > 1:
                self.fail("a second module: the check reads a flat netlist only")
            self.take()
            self.skip_to(";")
            while self.peek() != ("id", "endmodule"):
                self.statement()
            self.take()
        if not self.cells:
            raise Unreadable(f"{path}: no cell instance")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("file ends inside a statement")
        if expected is not None and token[1] != expected:
            self.fail(f"'{expected}' expected, '{token[1]}' found")
        self.at += 1
        return token

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def fail(self, reason):
        near = " ".join(token[1] for token in self.tokens[max(0, self.at - 3):self.at + 4])
        raise Unreadable(f"{self.path}: unparsed statement near '{near}': {reason}")

    def width(self):
        if self.peek() != ("mark", "["):
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return range(min(high, low), max(high, low) + 1)

    def signal(self):
        """A net name, a bit of one, a constant, or None for an open pin."""
        kind, value = self.peek()
        if kind == "num":
            self.take()
            return f"constant {value}"
        if kind != "id":
            return None
        self.take()
        if self.peek() == ("mark", "["):
            self.take("[")
            bit = self.take()[1]
            self.take("]")
            return f"{value}[{bit}]"
        return value

    def statement(self):
        kind, word = self.take()
        if kind != "id":
            self.fail("declaration or instance expected")
        if word in ("input", "output", "inout", "wire"):
            bits = self.width()
            while True:
                name = self.take()[1]
                if bits is not None:
                    self.vectors[name] = bits
                if word != "wire":
                    for bit in (bits if bits is not None else [None]):
                        self.ports[name if bit is None else f"{name}[{bit}]"] = word
                if self.take()[1] == ";":
                    return
        if word == "assign":
            target = self.signal()
            self.take("=")
            source = self.signal()
            self.take(";")
            if target is None or source is None:
                self.fail("assign of an unsupported expression")
            self.alias[target] = source
            return
        name = self.take()[1]
        if word not in self.masters:
            self.fail(f"cell {word} is in none of the LEFs")
        pins = {}
        self.take("(")
        while self.peek() != ("mark", ")"):
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek() == ("mark", "{"):
                self.take("{")
                signals = [self.signal()]
                while self.take()[1] == ",":
                    signals.append(self.signal())
                pins.update(self.bus(word, pin, signals))
            elif pin not in self.masters[word].pins and self.peek()[1] in self.vectors:
                vector = self.signal()
                bits = [f"{vector}[{bit}]" for bit in reversed(self.vectors[vector])]
                pins.update(self.bus(word, pin, bits))
            else:
                pins[pin] = self.signal()
            self.take(")")
            if self.peek() == ("mark", ","):
                self.take()
        self.take(")")
        self.take(";")
        if name in self.cells:
            self.fail(f"{name} instantiated twice")
        self.cells[name] = (word, pins)

    def bus(self, master, pin, signals):
        """Bits of a bus pin, most significant first, paired with their nets."""
        bits = sorted((int(match.group(1)) for match in
                       (re.match(re.escape(pin) + r"\[(\d+)\]$", name) for name in self.masters[master].pins)
                       if match), reverse=True)
        if len(bits) != len(signals) or None in signals:
            self.fail(f"{len(signals)} nets on the {len(bits)} bits of {master} {pin}")
        return {f"{pin}[{bit}]": signal for bit, signal in zip(bits, signals)}

    # Nets

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def connect(self):
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", port))
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (master, pins) in self.cells.items():
            directions = self.masters[master].pins
            for pin, net in pins.items():
                if pin not in directions:
                    raise Unreadable(f"{self.path}: {name} ({master}) has no pin {pin}")
                if net is None:
                    continue
                net = self.net(net)
                side = self.drivers if directions[pin] == "OUTPUT" else self.loads
                side.setdefault(net, []).append((name, pin))
            for pin, direction in directions.items():
                pins.setdefault(pin, None)

    def pin_net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        return None if net is None else self.net(net)

    def driver(self, net):
        """Single driver of a net as (cell or 'port', pin), or None."""
        drivers = self.drivers.get(net, []) if net is not None else []
        return drivers[0] if len(drivers) == 1 else None

    def master(self, cell):
        return self.cells[cell][0]

    def passes(self, cell):
        """Buffers, inverters and delay cells: one input, one output."""
        master = self.master(cell)
        if FLOP_RE.match(master) or CLOCK_GATE_RE.match(master):
            return False
        library = self.masters[master]
        return not library.cell_class.startswith("BLOCK") and len(library.inputs()) == 1 \
            and len(library.outputs()) == 1

    def gate_above(self, net):
        """First clock gate that drives a net through buffers, or None."""
        for _ in range(1000):
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return None
            if CLOCK_GATE_RE.match(self.master(driver[0])):
                return driver[0]
            if not self.passes(driver[0]):
                return None
            net = self.pin_net(driver[0], self.masters[self.master(driver[0])].inputs()[0])
        return None

    def source(self, net):
        """Port or cell master that drives a net, through buffers and clock gates."""
        trail = []
        root = "unconnected" if net is None else None
        while root is None:
            if net in self.roots:
                root = self.roots[net]
                break
            trail.append(net)
            driver = self.driver(net)
            if driver is None:
                root = "undriven" if not self.drivers.get(net) else "several drivers"
            elif driver[0] == "port":
                root = driver[1]
            elif CLOCK_GATE_RE.match(self.master(driver[0])):
                net = self.pin_net(driver[0], "CLK")
            elif self.passes(driver[0]):
                net = self.pin_net(driver[0], self.masters[self.master(driver[0])].inputs()[0])
            else:
                root = self.master(driver[0])
            if net is None and root is None:
                root = "unconnected"
            if len(trail) > 1000:
                root = "a loop"
        for each in trail:
            self.roots[each] = root
        return root

    # Scan chains

    def forward(self, net):
        """Scan inputs and scan-out ports reached from a net through pass cells."""
        hits, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if cell == "port":
                    if pin.startswith("scan_out["):
                        hits.append(pin)
                elif SCAN_FLOP_RE.match(self.master(cell)) and pin == "SCD":
                    hits.append(cell)
                elif self.passes(cell):
                    stack.append(self.pin_net(cell, self.masters[self.master(cell)].outputs()[0]))
        return hits

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], and the fault if any."""
        if f"scan_in[{index}]" not in self.ports:
            return [], f"has no port scan_in[{index}]"
        flops, seen, net = [], set(), self.net(f"scan_in[{index}]")
        while True:
            hits = self.forward(net)
            if not hits:
                return flops, f"ends after {len(flops)} flops"
            if len(hits) > 1:
                return flops, f"forks after {len(flops)} flops ({listing(hits, 2)})"
            if hits[0].startswith("scan_out["):
                if hits[0] == f"scan_out[{index}]":
                    return flops, None
                return flops, f"reaches {hits[0]}"
            if hits[0] in seen:
                return flops, f"loops after {len(flops)} flops"
            seen.add(hits[0])
            flops.append(hits[0])
            net = self.pin_net(hits[0], "Q")

# -----------------------------------------------------------------------------
# Macro bands and channels
# -----------------------------------------------------------------------------


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def macro_bands(macros, blockages):
    """Boxes of the macros merged with the hard placement blockages that touch them."""
    clusters = [[box] for box in macros.values()] + [[box] for box in blockages]
    merged = True
    while merged:
        merged = False
        for first in range(len(clusters)):
            for second in range(first + 1, len(clusters)):
                if any(touching(a, b) for a in clusters[first] for b in clusters[second]):
                    clusters[first] += clusters.pop(second)
                    merged = True
                    break
            if merged:
                break
    bands = []
    for cluster in clusters:
        if not any(box in cluster for box in macros.values()):
            continue
        bands.append((min(box[0] for box in cluster), min(box[1] for box in cluster),
                      max(box[2] for box in cluster), max(box[3] for box in cluster)))
    return sorted(bands, key=lambda band: (band[1], band[0]))


def channels_between(bands):
    """Gaps between bands that face each other across y with no band in between."""
    channels = []
    for lower in bands:
        for upper in bands:
            x0, x1 = max(lower[0], upper[0]), min(lower[2], upper[2])
            if upper[1] < lower[3] or x1 <= x0:
                continue
            between = [band for band in bands if band not in (lower, upper) and band[0] < x1 and band[2] > x0
                       and band[1] < upper[1] and band[3] > lower[3]]
            if not between:
                channels.append((x0, lower[3], x1, upper[1]))
    return sorted(channels, key=lambda channel: (channel[1], channel[0]))


def blocked_distance(first, second, bands):
    # A band that spans both points in x and lies between them in y cuts every
    # straight route, so the distance is taken round the nearer end of the band
    # (a channel mouth), and likewise with x and y swapped.  Where several bands
    # cut, the longest such route counts, which is exact while the bands share
    # their ends as the two macro columns do.
    (ax, ay), (bx, by) = first, second
    distance = abs(ax - bx) + abs(ay - by)
    for x0, y0, x1, y1 in bands:
        if x0 < min(ax, bx) and max(ax, bx) < x1 and min(ay, by) <= y0 and y1 <= max(ay, by):
            distance = max(distance, abs(ay - by) + min(ax + bx - 2 * x0, 2 * x1 - ax - bx))
        elif y0 < min(ay, by) and max(ay, by) < y1 and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            distance = max(distance, abs(ax - bx) + min(ay + by - 2 * y0, 2 * y1 - ay - by))
    return distance

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------


class Design:
    def __init__(self, def_file, netlist_file, lefs, reach):
        self.masters = read_lefs(lefs)
        self.placed, self.macros, blockages = read_def(def_file, self.masters)
        self.bands = macro_bands(self.macros, blockages)
        self.channels = channels_between(self.bands)
        self.netlist = Netlist(netlist_file, self.masters)
        self.reach = reach
        self.groups = {}
        self.gates = {}
        self.root = {}
        self.stray = []
        for name in self.placed:
            match, gate = SPARE_RE.match(name), GATE_RE.match(name)
            if match and match.group(2) in GROUP_KINDS:
                kind = self.groups.setdefault(int(match.group(1)), {}).setdefault(match.group(2), {})
                kind[int(match.group(3))] = name
            elif gate:
                self.gates.setdefault(int(gate.group(1)), {})["buffer" if gate.group(2) else "gate"] = name
            elif name == ROOT_GATE:
                self.root["gate"] = name
            elif ROOT_BUFFER_RE.match(name):
                self.root.setdefault("buffers", []).append(name)
            elif name.startswith("spare_"):
                self.stray.append(name)
        self.chains = None

    def centre(self, group):
        points = [self.placed[name][1] for kind in self.groups[group].values() for name in kind.values()
                  if self.placed[name][1] is not None]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(self, first, second):
        return blocked_distance(first, second, self.bands)

    def channel(self, place):
        """Index of the channel that holds a point, or None."""
        for index, (x0, y0, x1, y1) in enumerate(self.channels):
            if x0 <= place[0] <= x1 and y0 <= place[1] <= y1:
                return index
        return None

    def members(self, group):
        return [name for kind in self.groups[group].values() for name in kind.values()]

    def served(self):
        """Placed standard cells that the groups serve: not fill, macros or the spares."""
        spares = {name for group in self.groups for name in self.members(group)}
        spares |= {name for gate in self.gates.values() for name in gate.values()}
        spares |= {self.root["gate"]} if "gate" in self.root else set()
        spares |= set(self.root.get("buffers", []))
        return [(name, place) for name, (master, place, _) in self.placed.items()
                if self.masters[master].standard() and name not in spares and place is not None]

    def trace(self):
        if self.chains is None:
            count = sum(1 for port in self.netlist.ports if re.match(r"^scan_in\[\d+\]$", port))
            self.chains = {index: self.netlist.chain(index) for index in range(count)}
        return self.chains

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


def check_database(design, lines):
    # Fill cells may or may not be written to the netlist
    logical = {name for name, (master, _, _) in design.placed.items()
               if design.masters[master].cell_class != "CORE SPACER"}
    cells = set(design.netlist.cells)
    problems = []
    if logical - cells:
        missing = sorted(logical - cells)
        problems.append(f"{len(missing)} DEF cells not in the netlist ({listing(missing)})")
    if cells - set(design.placed):
        stray = sorted(cells - set(design.placed))
        problems.append(f"{len(stray)} netlist cells not in the DEF ({listing(stray)})")
    other = [name for name in cells & set(design.placed) if design.netlist.master(name) != design.placed[name][0]]
    if other:
        problems.append(f"{len(other)} cells of another master ({listing(sorted(other))})")
    loose = [name for name in logical if design.placed[name][1] is None]
    if loose:
        problems.append(f"{len(loose)} cells not placed ({listing(sorted(loose))})")
    text = f"{len(design.placed):,} DEF components, {len(cells):,} netlist cells"
    if problems:
        text += "; " + "; ".join(problems)
    return not problems, text, []


def check_groups(design, lines):
    if not design.groups:
        return False, "no spare groups (no cell named spare_G_<kind>_K)", []
    problems = []
    if design.stray:
        problems.append(f"{len(design.stray)} spare cells of no known kind ({listing(sorted(design.stray))})")
    spread = (0.0, None)
    lines.append(f"{'group':>5} {'x_um':>9} {'y_um':>9} {'cells':>5} {'spread_um':>9}")
    for group in sorted(design.groups):
        kinds = design.groups[group]
        for kind, (master, count) in GROUP_KINDS.items():
            found = kinds.get(kind, {})
            if sorted(found) != list(range(count)):
                problems.append(f"group {group} holds {len(found)} {kind} where {count} are planned")
            wrong = [name for name in found.values() if design.placed[name][0] != master]
            if wrong:
                problems.append(f"group {group} {kind} not {master} ({listing(wrong)})")
        x, y = design.centre(group)
        far = max(abs(design.placed[name][1][0] - x) + abs(design.placed[name][1][1] - y)
                  for name in design.members(group))
        if far > spread[0]:
            spread = (far, group)
        lines.append(f"{group:>5} {x:>9.2f} {y:>9.2f} {len(design.members(group)):>5} {far:>9.1f}")
    numbers = sorted(design.groups)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if missing:
        problems.append(f"group numbers not 0..{len(numbers) - 1}, missing {listing(map(str, missing))}")
    cells = sum(len(design.members(group)) for group in numbers)
    text = (f"{len(numbers)} groups ({numbers[0]}..{numbers[-1]}), {cells:,} cells, "
            f"cells up to {spread[0]:.1f} um from their group's centre (group {spread[1]})")
    if problems:
        text += "; " + listing(problems, 2)
    return not problems, text, problems[:20]


def check_reach(design, lines):
    if not design.groups:
        return False, "no spare groups, so no cell is within reach", []
    if not design.bands:
        return False, "no macro in the DEF, so the macro bands and channels are unknown", []
    centres = [(group, design.centre(group)) for group in sorted(design.groups)]
    cells = design.served()
    if not cells:
        return False, "no standard cell in the DEF", []

    reach = design.reach
    counts = {"all": [0] * 5, "channel": [0] * 5}
    worst = {"all": (-1.0, None, None), "channel": (-1.0, None, None)}
    missed, detoured = [], 0
    for name, place in cells:
        near, nearest, straight, hits = None, None, None, 0
        for group, centre in centres:
            distance = design.distance(place, centre)
            if distance <= reach:
                hits += 1
            if near is None or distance < near:
                near, nearest = distance, group
                straight = abs(place[0] - centre[0]) + abs(place[1] - centre[1])
        if near > straight:
            detoured += 1
        kinds = ["all"] if design.channel(place) is None else ["all", "channel"]
        for kind in kinds:
            counts[kind][min(hits, 4)] += 1
            if near > worst[kind][0]:
                worst[kind] = (near, name, nearest)
        if hits == 0:
            missed.append((near, name, nearest))

    def where(kind):
        far, name, group = worst[kind]
        if name is None:
            return "no cell"
        x, y = design.placed[name][1]
        return f"{far:.1f} um ({name} at ({x:.1f}, {y:.1f}) from group {group})"

    def span(box):
        return f"x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}"

    in_channels = sum(counts["channel"])
    lines += [f"macro band {index}: {span(band)}" for index, band in enumerate(design.bands)]
    lines += [f"channel {index}: {span(channel)}" for index, channel in enumerate(design.channels)]
    lines += [f"cells within {reach:g} um of 0, 1, 2, 3 and 4 or more groups: "
              + ", ".join(f"{count:,}" for count in counts["all"]),
              f"channel cells within {reach:g} um of 0, 1, 2, 3 and 4 or more groups: "
              + ", ".join(f"{count:,}" for count in counts["channel"]),
              f"nearest group at most {where('all')}",
              f"nearest group of a channel cell at most {where('channel')}",
              f"cells whose nearest group lies round a macro band: {detoured:,}"]
    for distance, cell, nearest in sorted(missed, reverse=True):
        cx, cy = design.placed[cell][1]
        channel = design.channel((cx, cy))
        inside = "" if channel is None else f" in channel {channel}"
        lines.append(f"out of reach {distance:7.1f} um  {cell} at ({cx:.1f}, {cy:.1f}){inside}, "
                     f"nearest group {nearest}")
    printed = lines[-len(missed):][:10] if missed else []
    if len(missed) > 10:
        printed.append(f"{len(missed) - 10} more in the report")

    text = (f"{len(cells):,} cells ({in_channels:,} in {len(design.channels)} channels), distance round the "
            f"{len(design.bands)} macro bands, nearest group at most {where('all')}, for a channel cell at most "
            f"{where('channel')}; within {reach:g} um of 1, 2, 3, 4+ groups: "
            + ", ".join(f"{count:,}" for count in counts["all"][1:]))
    if missed:
        text = (f"{len(missed):,} of {len(cells):,} cells out of reach of every group "
                f"({counts['channel'][0]:,} in the channels), worst {where('all')}, "
                f"for a channel cell {where('channel')}")
    return not missed, text, printed


def tie_of(design, net):
    """Group of the spare tie that drives a net, or None."""
    driver = design.netlist.driver(net)
    if driver is None or driver[0] == "port" or driver[1] != TIE_PIN:
        return None
    match = SPARE_RE.match(driver[0])
    if match is None or match.group(2) != "tie" or design.netlist.master(driver[0]) != GROUP_KINDS["tie"][0]:
        return None
    return int(match.group(1))


def check_ties(design, lines):
    if not design.groups:
        return False, "no spare groups", []
    netlist = design.netlist
    problems = {}

    def problem(kind, name):
        problems.setdefault(kind, []).append(name)

    inputs, most = 0, 0
    for group in sorted(design.groups):
        kinds = design.groups[group]
        for kind in GATE_KINDS + ["flop", "diode", "tie"]:
            for name in kinds.get(kind, {}).values():
                if name not in netlist.cells:
                    problem("spare cells not in the netlist", name)
                    continue
                library = design.masters[netlist.master(name)]
                if kind == "tie":
                    loads = netlist.loads.get(netlist.pin_net(name, TIE_PIN), [])
                    most = max(most, len(loads))
                    if len(loads) > TIE_LOADS:
                        problem(f"ties over {TIE_LOADS} loads", f"{name} {len(loads)}")
                    continue
                if kind == "diode":
                    for pin in library.inputs():
                        net = netlist.pin_net(name, pin)
                        if net is not None and (netlist.drivers.get(net) or len(netlist.loads.get(net, [])) > 1):
                            problem("diodes not left open", f"{name}/{pin}")
                    continue
                pins = ["D"] if kind == "flop" else library.inputs()
                for pin in pins:
                    inputs += 1
                    net = netlist.pin_net(name, pin)
                    tie = tie_of(design, net)
                    if net is None:
                        problem("open inputs", f"{name}/{pin}")
                    elif tie is None:
                        problem("inputs not on a spare tie", f"{name}/{pin} on {net}")
                    elif tie != group:
                        problem("inputs tied from another group", f"{name}/{pin} from group {tie}")
                if kind == "flop":
                    continue
                for pin in library.outputs():
                    net = netlist.pin_net(name, pin)
                    if net is not None and netlist.loads.get(net):
                        problem("gate outputs with loads", f"{name}/{pin} on {net}")

    printed = [f"{kind}: {len(names)} ({listing(names, 5)})" for kind, names in problems.items()]
    text = (f"{inputs:,} gate and flop D inputs on spare ties of their own group, "
            f"at most {most} loads on a tie, gate outputs and diodes open")
    if problems:
        text = f"{inputs:,} inputs; " + "; ".join(f"{len(names)} {kind} ({listing(names, 2)})"
                                                  for kind, names in problems.items())
    return not problems, text, printed


def chain_table(design):
    spares = {name for group in design.groups for name in design.groups[group].get("flop", {}).values()}
    rows = [f"{'chain':>5} {'flops':>6} {'spare':>6} {'event_count':>11}  fault"]
    for index, (flops, fault) in design.trace().items():
        spare = sum(1 for flop in flops if flop in spares)
        counter = sum(1 for flop in flops if flop.startswith(COUNTER_PREFIX))
        rows.append(f"{index:>5} {len(flops):>6} {spare:>6} {counter:>11}  {fault or '-'}")
    return rows


def check_flops(design, lines):
    netlist = design.netlist
    flops = {name: group for group in design.groups for name in design.groups[group].get("flop", {}).values()}
    if not flops:
        return False, "no spare flops", []
    chains = design.trace()
    problems = {}

    def problem(kind, name):
        problems.setdefault(kind, []).append(name)

    placed = {}
    for index, (flops_on, _) in chains.items():
        for flop in flops_on:
            placed.setdefault(flop, []).append(index)

    gated = {}
    for flop, group in sorted(flops.items()):
        if flop not in netlist.cells:
            problem("spare flops not in the netlist", flop)
            continue
        if len(placed.get(flop, [])) != 1:
            problem("spare flops not on exactly one chain", flop)
        reset = netlist.pin_net(flop, "RESET_B")
        if reset is None or not reset.startswith(RESET_PREFIX):
            problem(f"RESET_B not on a {RESET_PREFIX} net", f"{flop} on {reset}")
        enable = netlist.pin_net(flop, "SCE")
        if enable is None or not enable.startswith(SCAN_PREFIX):
            problem(f"SCE not on a {SCAN_PREFIX} net", f"{flop} on {enable}")

        clock = netlist.pin_net(flop, "CLK")
        buffer = netlist.driver(clock)
        match = GATE_RE.match(buffer[0]) if buffer and buffer[0] != "port" else None
        if not match or not match.group(2) or netlist.master(buffer[0]) != GATE_BUFFER:
            problem(f"CLK not from a spare_gate_P_buf ({GATE_BUFFER})", f"{flop} on {clock}")
            continue
        gated.setdefault(int(match.group(1)), []).append(group)

    sinks = 0
    for pair in sorted(set(gated) | set(design.gates)):
        names = design.gates.get(pair, {})
        gate, buffer = names.get("gate"), names.get("buffer")
        if gate is None or buffer is None or gate not in netlist.cells or buffer not in netlist.cells:
            problem("clock gates without their buffer", f"spare_gate_{pair}")
            continue
        if netlist.master(gate) != CLOCK_GATE:
            problem(f"clock gates not {CLOCK_GATE}", gate)
            continue
        output = netlist.pin_net(gate, "GCLK")
        if netlist.pin_net(buffer, "A") != output or output is None:
            problem("buffers not driven by their gate", buffer)
        gated_net = netlist.pin_net(buffer, "X")
        for net in (output, gated_net):
            count = len(netlist.loads.get(net, [])) if net else 0
            sinks = max(sinks, count)
            if count > GATED_SINKS:
                problem(f"gated nets over {GATED_SINKS} sinks", f"{net} {count}")
        groups = sorted(set(gated.get(pair, [])))
        if len(groups) > GATE_GROUPS:
            problem(f"gates clocking over {GATE_GROUPS} groups", f"{gate} groups {groups}")
        # The gate stays shut in function mode because its enable is the
        # output of one of its own flops, which the reset clears.
        driver = netlist.driver(netlist.pin_net(gate, "GATE"))
        if not driver or driver[0] not in flops or driver[1] != "Q":
            problem("GATE not driven by a spare flop's Q", gate)
        elif flops[driver[0]] not in groups:
            problem("GATE driven from a group that the gate does not clock", f"{gate} from {driver[0]}")
        enable = netlist.pin_net(gate, "SCE")
        if enable is None or not enable.startswith(SCAN_PREFIX):
            problem(f"gate SCE not on a {SCAN_PREFIX} net", f"{gate} on {enable}")
        root = netlist.source(netlist.pin_net(gate, "CLK"))
        if root != CLOCK_PORT:
            problem(f"gate CLK not from {CLOCK_PORT}", f"{gate} from {root}")
        if netlist.gate_above(netlist.pin_net(gate, "CLK")) != ROOT_GATE:
            problem(f"gate CLK not behind {ROOT_GATE}", gate)

    # The root gate shuts the spare tree in function mode, as the gates do
    gate, buffers = design.root.get("gate"), design.root.get("buffers", [])
    if gate is None or not buffers or gate not in netlist.cells or any(name not in netlist.cells for name in buffers):
        problem("root gate without its buffers", ROOT_GATE)
    else:
        if netlist.master(gate) != CLOCK_GATE:
            problem(f"clock gates not {CLOCK_GATE}", gate)
        for buffer in buffers:
            if netlist.pin_net(buffer, "A") != netlist.pin_net(gate, "GCLK"):
                problem("buffers not driven by their gate", buffer)
        driver = netlist.driver(netlist.pin_net(gate, "GATE"))
        if not driver or driver[0] not in flops or driver[1] != "Q":
            problem("GATE not driven by a spare flop's Q", gate)
        enable = netlist.pin_net(gate, "SCE")
        if enable is None or not enable.startswith(SCAN_PREFIX):
            problem(f"gate SCE not on a {SCAN_PREFIX} net", f"{gate} on {enable}")
        if netlist.source(netlist.pin_net(gate, "CLK")) != CLOCK_PORT:
            problem(f"gate CLK not from {CLOCK_PORT}", gate)
        if netlist.gate_above(netlist.pin_net(gate, "CLK")) is not None:
            problem("root gate behind another clock gate", gate)

    printed = [f"{kind}: {len(names)} ({listing(names, 5)})" for kind, names in problems.items()]
    text = (f"{len(flops)} spare flops on the chains, reset and scan-enable trees, "
            f"clocked by {len(design.gates)} spare gates and buffers behind {ROOT_GATE}, at most {sinks} sinks on a gated net")
    if problems:
        text = f"{len(flops)} spare flops; " + "; ".join(f"{len(names)} {kind} ({listing(names, 2)})"
                                                         for kind, names in problems.items())
    return not problems, text, printed


def check_balance(design, lines):
    chains = design.trace()
    if len(chains) != BX_CHAIN + 1:
        return False, f"{len(chains)} scan_in ports where {BX_CHAIN + 1} chains are expected", []
    netlist = design.netlist
    problems = [f"chain {index} {fault}" for index, (_, fault) in chains.items() if fault]
    counts = [len(chains[index][0]) for index in range(BX_CHAIN)]
    if not all(counts):
        problems.append("a clk chain without flops")
    elif max(counts) - min(counts) > GROUP_KINDS["flop"][1] + 1:
        longest = max(range(BX_CHAIN), key=lambda index: counts[index])
        shortest = min(range(BX_CHAIN), key=lambda index: counts[index])
        problems.append(f"clk chains hold {min(counts)} (chain {shortest}) to {max(counts)} "
                        f"(chain {longest}) flops")
    other = [flop for index in range(BX_CHAIN) for flop in chains[index][0]
             if netlist.source(netlist.pin_net(flop, "CLK")) != CLOCK_PORT]
    if other:
        problems.append(f"{len(other)} flops of chains 0..{BX_CHAIN - 1} not clocked from {CLOCK_PORT} "
                        f"({listing(other)})")
    bx = chains[BX_CHAIN][0]
    roots = {netlist.source(netlist.pin_net(flop, "CLK")) for flop in bx}
    if len(bx) != BX_FLOPS or roots != {BX_CLOCK_PORT}:
        problems.append(f"chain {BX_CHAIN} holds {len(bx)} flops clocked from {listing(sorted(roots))} "
                        f"where {BX_FLOPS} from {BX_CLOCK_PORT} are expected")
    text = (f"chains 0..{BX_CHAIN - 1} hold {min(counts)} to {max(counts)} flops, "
            f"chain {BX_CHAIN} holds {len(bx)} {BX_CLOCK_PORT} flops, {sum(counts) + len(bx):,} in all")
    if problems:
        text = "; ".join(problems)
    return not problems, text, chain_table(design)

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

CHECKS = [
    ("database", check_database),
    ("groups",   check_groups),
    ("reach",    check_reach),
    ("ties",     check_ties),
    ("flops",    check_flops),
    ("chains",   check_balance),
]


def main():
    parser = argparse.ArgumentParser(prog="spare_reach.py")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same database")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS, help="cell and macro LEFs")
    parser.add_argument("--reach", type=float, default=200.0, help="largest x plus y distance, um")
    parser.add_argument("--out", required=True, help="report folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "spare_reach.rpt")
    report = [f"Spare reach of {args.def_file} and {args.netlist}, reach {args.reach:g} um", ""]

    def finish(verdict):
        report.append(verdict)
        with open(report_path, "w") as file:
            file.write("\n".join(report) + "\n")
        print(verdict, flush=True)
        return 0 if verdict.startswith("PASS") else 1

    if args.reach <= 0:
        return finish(f"FAIL spare_reach: a reach of {args.reach:g} um")
    try:
        design = Design(args.def_file, args.netlist, args.lef, args.reach)
    except Unreadable as error:
        return finish(f"FAIL spare_reach: {error}")
    except Exception as error:
        return finish(f"FAIL spare_reach: the inputs cannot be read: {type(error).__name__}: {error}")

    failures = []
    for item, function in CHECKS:
        lines = []
        try:
            ok, text, problems = function(design, lines)
        except Exception as error:
            ok, text, problems = False, f"cannot be evaluated: {type(error).__name__}: {error}", []
        line = f"{'PASS' if ok else 'FAIL'} {item:<9} {text}"
        print(line, flush=True)
        for problem in problems:
            print(f"  {problem}", flush=True)
        report += [line] + [f"  {detail}" for detail in (lines or problems)] + [""]
        if not ok:
            failures.append(f"{item}: {text}")

    if failures:
        return finish("FAIL spare_reach: " + " | ".join(failures))
    return finish(f"PASS spare_reach: {len(design.groups)} groups, every check passed")


if __name__ == "__main__":
    sys.exit(main())
