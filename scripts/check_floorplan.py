# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan, pin, macro, layer and scan targets
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT          = 1.5
ASPECT_TOL      = 0.01
UTIL_PCT        = 47.0

# The outline is frozen while the netlist still moves by a few hundred cells,
# so the starting utilization is held to two points either side.
UTIL_TOL_PCT    = 2.0

SCAN_FLOP       = "sg13g2_sdfrbpq_1"
SRAM            = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_ORIENTS    = ["R0", "MX", "R0", "MX"]
SIGNAL_LAYERS   = ["Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYER      = "TopMetal2"
CHAINS          = 16
BX_CHAIN        = 15

FLOP_RE         = re.compile(r"^sg13g2_s?df")
SCAN_FLOP_RE    = re.compile(r"^sg13g2_sdf")
CLOCK_GATE_RE   = re.compile(r"^sg13g2_s?lgcp")
TIE_HIGH_RE     = re.compile(r"^sg13g2_tiehi")

# On a placed DEF the buffers that placement and repair inserted are left out
# of the starting utilization. They are known by the names the tools give.
INSERTED_RE     = re.compile(r"^(input|output|wire|split|rebuffer|max_length|load_slew|"
                             r"max_cap|place|hold|clone|fanout|clkbuf|clkload|delay)[_0-9]")

# Pin sides by port name
SIDES = [
    ("west",  "Metal3", re.compile(r"^link_(valid|data)\[\d+\]$")),
    ("east",  "Metal3", re.compile(r"^out_(data\[\d+\]|valid|last|ready)$")),
    ("north", "Metal2", re.compile(r"^(clk|bx_clk|rst_n|fcmd\[\d+\])$")),
    ("south", "Metal2", re.compile(r"^scan_(en|mode|in\[\d+\]|out\[\d+\])$")),
]
PORT_COUNT = {"west": 264, "east": 67, "north": 7, "south": 34}

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms", "ihp-sg13g2", "lef")
DEFAULT_LEFS = [os.path.join(PLATFORM_LEF, name)
                for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

failures = []


def report(item, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {item:<16} {text}", flush=True)
    if not ok:
        failures.append(item)


def check(item, function, *args):
    try:
        ok, text = function(*args)
    except Exception as error:
        ok, text = False, f"cannot be evaluated: {type(error).__name__}: {error}"
    report(item, ok, text)


def um(value):
    return value / 1000.0


def overlaps(rect, box):
    x0, y0, x1, y1 = box
    return rect[2] > x0 and rect[0] < x1 and rect[3] > y0 and rect[1] < y1


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def listing(items, count=3):
    items = list(dict.fromkeys(items))
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def load(def_file, lefs):
    if not os.path.isfile(def_file):
        raise FileNotFoundError(def_file)
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"{def_file} could not be read")
    return chip.getBlock()


def keepout(block):
    die = block.getDieArea()
    return (die.xMax() - die.dx() / 4, die.yMin(), die.xMax(), die.yMin() + die.dy() / 3)


def via_layers(via):
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def signal_wires(net):
    """Segments and vias of a routed net as (kind, layers, rectangle)."""
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, last = None, None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return shapes
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None:
                shapes.append(("wire", {layer}, (min(x, last[0]), min(y, last[1]),
                                                 max(x, last[0]), max(y, last[1]))))
            last = (x, y)
        elif code in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers = via_layers(via)
            shapes.append(("via", layers, (last[0], last[1], last[0] + 1, last[1] + 1)))
            layer = (layers - {layer}).pop() if layer in layers else via.getTopLayer().getName()
        elif code == odb.dbWireDecoder.RECT:
            # A patch lies within a few tracks of the last point; its offsets
            # are not readable through this binding, so the point stands in.
            shapes.append(("wire", {layer}, (last[0], last[1], last[0] + 1, last[1] + 1)))


def special_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                yield via_layers(via), corners(sbox)
            else:
                yield {sbox.getTechLayer().getName()}, corners(sbox)

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    ok = abs(ratio / ASPECT - 1) <= ASPECT_TOL
    return ok, f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, width over height {ratio:.4f}"


def check_utilization(block, source, pool=None):
    scan_area = block.getDataBase().findMaster(SCAN_FLOP).getArea()
    cell_area, macro_area, flops, skipped = 0, 0, 0, 0
    pool_cells, pool_area = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master.getArea()
        elif master.getType() == "CORE":
            if pool and pool.match(inst.getName()):
                pool_cells += 1
                pool_area += master.getArea()
            elif source == "placed" and INSERTED_RE.match(inst.getName()):
                skipped += 1
            elif FLOP_RE.match(master.getName()):
                cell_area += scan_area
                flops += 1
            else:
                cell_area += master.getArea()

    core = block.getCoreArea()
    x0, y0, x1, y1 = keepout(block)
    cut = (max(0, min(x1, core.xMax()) - max(x0, core.xMin()))
           * max(0, min(y1, core.yMax()) - max(y0, core.yMin())))
    usable = core.dx() * core.dy() - cut
    util = 100.0 * (cell_area + macro_area) / usable

    ok = abs(util - UTIL_PCT) <= UTIL_TOL_PCT
    text = (f"{util:.1f} % (target {UTIL_PCT:.0f} +/- {UTIL_TOL_PCT:.0f}) from the {source} DEF: "
            f"cells {cell_area / 1e12:.4f} mm2 with {flops} flops at {SCAN_FLOP}, "
            f"macros {macro_area / 1e12:.4f} mm2, core less keep-out {usable / 1e12:.4f} mm2")
    if source == "placed":
        text += f", {skipped} inserted cells left out"

    # A pattern that matches no cell fails, since a renamed pool would then
    # count in the utilization unnoticed.
    if pool:
        ok = ok and pool_cells > 0
        text += (f"; pool {pool.pattern} of {pool_cells} cells left out, {pool_area / 1e12:.4f} mm2, "
                 f"{100.0 * pool_area / usable:.1f} % of the core less keep-out")
    return ok, text

def check_floorplan_utilization(block, floorplan, pool=None):
    flops = [sum(1 for inst in each.getInsts() if FLOP_RE.match(inst.getMaster().getName()))
             for each in (block, floorplan)]
    if corners(block.getDieArea()) != corners(floorplan.getDieArea()) or flops[0] != flops[1]:
        return False, (f"the floorplan DEF is from another run than the placed DEF "
                       f"({flops[1]} against {flops[0]} flops)")
    return check_utilization(floorplan, "floorplan", pool)

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------


def check_keepout(block):
    box = keepout(block)
    found = {}

    def add(kind, name):
        found.setdefault(kind, set()).add(name)

    for row in block.getRows():
        if overlaps(corners(row.getBBox()), box):
            add("rows", row.getName())
    for inst in block.getInsts():
        if overlaps(corners(inst.getBBox()), box):
            add("macros" if inst.getMaster().isBlock() else "cells", inst.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(overlaps(corners(shape), box) for shape in bpin.getBoxes()):
                add("pins", bterm.getName())
    for net in block.getNets():
        if net.isSpecial():
            if any(overlaps(rect, box) for _, rect in special_shapes(net)):
                add("special nets", net.getName())
        if net.getWire() is not None:
            if any(overlaps(rect, box) for _, _, rect in signal_wires(net)):
                add("signal nets", net.getName())

    area = f"{um(box[0]):.2f},{um(box[1]):.2f} to {um(box[2]):.2f},{um(box[3]):.2f} um"
    if not found:
        return True, f"{area} holds no row, cell, macro, pin or wire"
    return False, f"{area} holds " + "; ".join(
        f"{len(names)} {kind} ({listing(sorted(names))})" for kind, names in found.items())

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------


def pin_places(block):
    """Side, layer and centre of each signal port, by name."""
    die = block.getDieArea()
    tolerance = 500
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            places[bterm.getName()] = (None, None, None)
            continue
        box = boxes[0]
        edges = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(edges, key=edges.get)
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        places[bterm.getName()] = (side if edges[side] <= tolerance else None,
                                   box.getTechLayer().getName(), centre)
    return places


def link_of(name):
    match = re.match(r"link_(valid|data)\[(\d+)\]", name)
    return int(match.group(2)) if match.group(1) == "valid" else int(match.group(2)) // 32


def check_pins(block, side, layer, pattern):
    places = pin_places(block)
    ports = {name: place for name, place in places.items() if pattern.match(name)}
    problems = []
    if len(ports) != PORT_COUNT[side]:
        problems.append(f"{len(ports)} ports where {PORT_COUNT[side]} are expected")
    wrong_side = [name for name, place in ports.items() if place[0] != side]
    if wrong_side:
        problems.append(f"{len(wrong_side)} off the {side} edge ({listing(wrong_side)})")
    wrong_layer = [name for name, place in ports.items() if place[1] != layer]
    if wrong_layer:
        problems.append(f"{len(wrong_layer)} not on {layer} ({listing(wrong_layer)})")
    placed = {name: place for name, place in ports.items() if place[2] is not None}
    x0, y0, x1, y1 = keepout(block)

    if side == "west":
        order = sorted(placed, key=lambda name: -placed[name][2][1])
        links = [link_of(name) for name in order]
        if links != sorted(links):
            problems.append("links not in link order from the north")
        for link in range(8):
            run = [name for name in order if link_of(name) == link]
            if run and not (run[0].startswith("link_valid") or run[-1].startswith("link_valid")):
                problems.append(f"link_valid[{link}] not beside its data bits")
    elif side == "east":
        low = [name for name, place in placed.items() if place[2][1] <= y1]
        if low:
            problems.append(f"{len(low)} not above the keep-out ({listing(low)})")
    elif side == "north":
        sram_x = [inst.getBBox().xMin() for inst in block.getInsts() if inst.getMaster().isBlock()]
        if sram_x:
            east = [name for name, place in placed.items() if place[2][0] >= min(sram_x)]
            if east:
                problems.append(f"{len(east)} not west of the macro array ({listing(east)})")
    elif side == "south":
        east = [name for name, place in placed.items() if place[2][0] >= x0]
        if east:
            problems.append(f"{len(east)} not west of the keep-out ({listing(east)})")

    text = f"{len(ports)} ports on the {side} edge, {layer}"
    return not problems, text + ("; " + "; ".join(problems) if problems else "")


def check_all_pins(block):
    places = pin_places(block)
    stray = [name for name in places if not any(pattern.match(name) for _, _, pattern in SIDES)]
    loose = [name for name, place in places.items() if place[0] is None]
    problems = []
    if stray:
        problems.append(f"{len(stray)} ports of no known group ({listing(stray)})")
    if loose:
        problems.append(f"{len(loose)} ports off every edge ({listing(loose)})")
    return not problems, f"{len(places)} signal ports" + ("; " + "; ".join(problems) if problems else "")

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    others = [inst.getName() for inst in macros if inst.getMaster().getName() != SRAM]
    srams = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    problems = []
    if others:
        problems.append(f"other macros ({listing(others)})")
    if len(srams) != 8:
        return False, f"{len(srams)} instances of {SRAM} where 8 are expected"

    loose = [inst.getName() for inst in srams if not inst.isPlaced()]
    if loose:
        return False, f"{len(loose)} of {SRAM} not placed ({listing(loose)})"

    columns = {}
    for inst in srams:
        x = inst.getBBox().xMin()
        key = next((k for k in columns if abs(k - x) <= 1000), x)
        columns.setdefault(key, []).append(inst)
    if sorted(len(column) for column in columns.values()) != [4, 4]:
        problems.append(f"not two columns of four (columns at {[um(k) for k in sorted(columns)]} um)")
    orients = []
    for key in sorted(columns):
        column = sorted(columns[key], key=lambda inst: -inst.getBBox().yMin())
        orients.append(" ".join(inst.getOrient() for inst in column))
        if [inst.getOrient() for inst in column] != SRAM_ORIENTS:
            problems.append(f"column at x = {um(key):.2f} um is {orients[-1]} from the top")

    die = block.getDieArea()
    x0 = min(inst.getBBox().xMin() for inst in srams)
    x1 = max(inst.getBBox().xMax() for inst in srams)
    y0 = min(inst.getBBox().yMin() for inst in srams)
    y1 = max(inst.getBBox().yMax() for inst in srams)
    if (x0 + x1) / 2 <= die.xCenter() or (y0 + y1) / 2 <= die.yCenter() or y0 < keepout(block)[3]:
        problems.append("array not in the north-east above the keep-out")

    text = (f"array {um(x0):.1f},{um(y0):.1f} to {um(x1):.1f},{um(y1):.1f} um, "
            f"columns from the top: {' | '.join(orients)}")
    return not problems, text + ("; " + "; ".join(problems) if problems else "")

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

SETTING_RES = [
    re.compile(r"\b((?:MIN|MAX)(?:_CLK)?_ROUTING_LAYER)\b\)?\s*[?:+]?=?\s*\"?([A-Za-z][A-Za-z0-9]*)"),
    re.compile(r"-(signal|clock)\s+\{?([A-Za-z][A-Za-z0-9]*)-([A-Za-z][A-Za-z0-9]*)"),
    re.compile(r"-((?:bottom|top)_routing_layer)\s+([A-Za-z][A-Za-z0-9]*)"),
]


def check_setting_layers(block, settings):
    order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    lines = []
    for path in settings:
        with open(path) as file:
            lines += [(os.path.basename(path), number, line.split("#", 1)[0])
                      for number, line in enumerate(file, 1)]

    # Settings in Tcl name the layers through variables
    values = {}
    for _, _, line in lines:
        match = re.match(r"\s*set\s+(?:::)?(\w+)\s+\{?([^\s{}]+)\}?\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)

    used = {}
    for path, number, line in lines:
        line = re.sub(r"\$\{?(?:::)?(\w+)\}?", lambda m: values.get(m.group(1), m.group(0)), line)
        for pattern in SETTING_RES:
            for match in pattern.finditer(line):
                layers = match.groups()[1:]
                if len(layers) == 2:
                    low, high = order.index(layers[0]), order.index(layers[1])
                    layers = order[low:high + 1]
                for layer in layers:
                    used.setdefault(layer, []).append(f"{path}:{number}")
    if not used:
        return False, f"no routing-layer setting found in {len(settings)} files"
    outside = sorted(layer for layer in used if layer not in SIGNAL_LAYERS)
    text = "routing layers named: " + ", ".join(f"{layer} ({listing(used[layer], 2)})"
                                                 for layer in sorted(used, key=order.index))
    return not outside, text + (f"; outside Metal2 to Metal5: {', '.join(outside)}" if outside else "")


def check_def_layers(block):
    segments, vias, bad = 0, 0, {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for kind, layers, _ in signal_wires(net):
            if kind == "wire":
                segments += 1
                outside = layers - set(SIGNAL_LAYERS)
            else:
                vias += 1
                outside = layers - set(SIGNAL_LAYERS) - {"Metal1"}
            for layer in outside:
                bad.setdefault(layer, set()).add(net.getName())
    text = f"{segments} signal wire segments and {vias} vias"
    if bad:
        return False, text + "; outside Metal2 to Metal5: " + "; ".join(
            f"{layer} on {len(nets)} nets ({listing(sorted(nets))})" for layer, nets in bad.items())
    return True, text + ", all on Metal2 to Metal5"


def check_chip_layer(block):
    found = {}
    for net in block.getNets():
        shapes = special_shapes(net) if net.isSpecial() else []
        if net.getWire() is not None:
            shapes = list(shapes) + [(layers, rect) for _, layers, rect in signal_wires(net)]
        if any(CHIP_LAYER in layers for layers, _ in shapes):
            found.setdefault("nets", set()).add(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(box.getTechLayer() and box.getTechLayer().getName() == CHIP_LAYER
                   for box in bpin.getBoxes()):
                found.setdefault("pins", set()).add(bterm.getName())
    if not found:
        return True, f"no {CHIP_LAYER} wire, via or pin"
    return False, "; ".join(f"{CHIP_LAYER} on {len(v)} {k} ({listing(sorted(v))})" for k, v in found.items())

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------


class Netlist:
    """Connectivity of the DEF, traced through buffers, inverters and clock gates."""

    def __init__(self, block):
        self.block = block
        self.flops = [inst for inst in block.getInsts() if FLOP_RE.match(inst.getMaster().getName())]
        self.roots = {}
        self.chains = {}

    @staticmethod
    def pins(inst, direction):
        return [iterm for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]

    def passes(self, inst):
        name = inst.getMaster().getName()
        if FLOP_RE.match(name) or CLOCK_GATE_RE.match(name) or inst.getMaster().isBlock():
            return False
        return len(self.pins(inst, "INPUT")) == 1 and len(self.pins(inst, "OUTPUT")) == 1

    def pin(self, inst, name):
        iterm = inst.findITerm(name)
        return iterm.getNet() if iterm is not None else None

    def forward(self, net, seen=None):
        """Scan inputs and ports reached from a net."""
        seen = seen if seen is not None else set()
        if net is None or net.getId() in seen:
            return []
        seen.add(net.getId())
        hits = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getIoType() != "INPUT":
                continue
            if SCAN_FLOP_RE.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "SCD":
                hits.append(inst)
            elif self.passes(inst):
                hits += self.forward(self.pins(inst, "OUTPUT")[0].getNet(), seen)
        hits += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        return hits

    def source(self, net, depth=0):
        """Port or cell that drives a net, looking back through buffers and clock gates."""
        if net is None:
            return "unconnected"
        if net.getId() in self.roots:
            return self.roots[net.getId()]
        root = "undriven"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                root = bterm.getName()
        for iterm in net.getITerms():
            if iterm.getIoType() != "OUTPUT" or depth > 200:
                continue
            inst = iterm.getInst()
            if CLOCK_GATE_RE.match(inst.getMaster().getName()):
                root = self.source(self.pin(inst, "CLK"), depth + 1)
            elif self.passes(inst):
                root = self.source(self.pins(inst, "INPUT")[0].getNet(), depth + 1)
            else:
                root = inst.getMaster().getName()
        self.roots[net.getId()] = root
        return root

    def first_stages(self):
        """Reset synchronizer first stages: D tied high, reset straight from rst_n."""
        return {inst.getName() for inst in self.flops
                if TIE_HIGH_RE.match(self.source(self.pin(inst, "D")))
                and self.source(self.pin(inst, "RESET_B")) == "rst_n"}

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], and the fault if any."""
        if index in self.chains:
            return self.chains[index]
        bterm = self.block.findBTerm(f"scan_in[{index}]")
        flops, fault, nets = [], None, [bterm.getNet()] if bterm else []
        while fault is None:
            seen = set()
            hits = [hit for net in nets for hit in self.forward(net, seen)]
            if not hits:
                fault = f"ends after {len(flops)} flops"
            elif len(hits) > 1:
                fault = f"forks after {len(flops)} flops"
            elif isinstance(hits[0], odb.dbBTerm):
                if hits[0].getName() == f"scan_out[{index}]":
                    break
                fault = f"reaches {hits[0].getName()}"
            elif hits[0] in flops:
                fault = f"loops after {len(flops)} flops"
            else:
                flops.append(hits[0])
                nets = [iterm.getNet() for iterm in self.pins(hits[0], "OUTPUT")]
        self.chains[index] = (flops, fault)
        return self.chains[index]


def check_scan(netlist):
    chains, faults = {}, []
    for index in range(CHAINS):
        flops, fault = netlist.chain(index)
        chains[index] = flops
        if fault:
            faults.append(f"chain {index} {fault}")
    lengths = [len(flops) for flops in chains.values()]
    text = (f"{CHAINS} chains traced, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    if faults:
        return False, text + "; " + listing(faults, 4)
    return True, text


def check_scan_coverage(netlist):
    block = netlist.block
    count = {}
    for index in range(CHAINS):
        for inst in netlist.chain(index)[0]:
            count[inst.getName()] = count.get(inst.getName(), 0) + 1
    first = netlist.first_stages()
    problems = []
    on_chain = [name for name in first if name in count]
    if on_chain:
        problems.append(f"{len(on_chain)} synchronizer first stages on a chain ({listing(on_chain)})")
    missing = [inst.getName() for inst in netlist.flops
               if inst.getName() not in count and inst.getName() not in first]
    if missing:
        problems.append(f"{len(missing)} flops on no chain ({listing(missing)})")
    twice = [name for name, number in count.items() if number > 1]
    if twice:
        problems.append(f"{len(twice)} flops on two chains ({listing(twice)})")
    enable = [name for name in count
              if netlist.source(netlist.pin(block.findInst(name), "SCE")) != "scan_en"]
    if enable:
        problems.append(f"{len(enable)} scan enables not from scan_en ({listing(enable)})")
    text = (f"{len(count)} of {len(netlist.flops)} flops on one chain each, "
            f"{len(first)} synchronizer first stages off the chains")
    return not problems, text + ("; " + "; ".join(problems) if problems else "")


def check_scan_clocks(netlist):
    problems, summary = [], []
    for index in range(CHAINS):
        flops = netlist.chain(index)[0]
        roots = sorted({netlist.source(netlist.pin(inst, "CLK")) for inst in flops})
        summary.append(f"{index}:{'+'.join(roots) or '-'}")
        if len(roots) > 1:
            problems.append(f"chain {index} mixes {', '.join(roots)}")
        if index == BX_CHAIN and roots != ["bx_clk"]:
            problems.append(f"chain {index} is clocked by {', '.join(roots) or 'nothing'}")
        if index != BX_CHAIN and "bx_clk" in roots:
            problems.append(f"chain {index} holds bx_clk flops")
    first = netlist.first_stages()
    stray = [inst.getName() for inst in netlist.flops
             if netlist.source(netlist.pin(inst, "CLK")) == "bx_clk" and inst.getName() not in first
             and inst not in netlist.chain(BX_CHAIN)[0]]
    if stray:
        problems.append(f"{len(stray)} bx_clk flops off chain {BX_CHAIN} ({listing(stray)})")
    return not problems, "clocks by chain " + " ".join(summary) + (
        "; " + "; ".join(problems) if problems else "")

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="floorplan DEF, used for utilization if present")
    parser.add_argument("--settings", nargs="*", default=[], help="flow settings files")
    parser.add_argument("--lef", nargs="*", default=DEFAULT_LEFS)
    parser.add_argument("--pool", type=re.compile,
                        help="instance names of cells added on purpose after the outline was frozen "
                             "(regular expression), left out of the starting utilization")
    args = parser.parse_args(sys.argv[1:])

    print(f"Checking {args.def_file}")
    try:
        block = load(args.def_file, args.lef)
    except Exception as error:
        report("def", False, f"cannot be read: {error}")
        return 1

    check("outline", check_outline, block)
    if args.floorplan_def and os.path.isfile(args.floorplan_def):
        check("utilization", check_floorplan_utilization, block, load(args.floorplan_def, args.lef), args.pool)
    else:
        check("utilization", check_utilization, block, "placed", args.pool)
    check("keepout", check_keepout, block)
    for side, layer, pattern in SIDES:
        check(f"pins_{side}", check_pins, block, side, layer, pattern)
    check("pins_all", check_all_pins, block)
    check("macros", check_macros, block)
    check("layers_settings", check_setting_layers, block, args.settings)
    check("layers_def", check_def_layers, block)
    check("topmetal2", check_chip_layer, block)
    netlist = Netlist(block)
    check("scan_chains", check_scan, netlist)
    check("scan_coverage", check_scan_coverage, netlist)
    check("scan_clocks", check_scan_clocks, netlist)

    print(f"{'FAIL' if failures else 'PASS'} check_floorplan: {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
