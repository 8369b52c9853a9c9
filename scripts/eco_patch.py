#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py : functional ECO patch from two gate-level netlists
# -----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time

CONST0 = "1'b0"
CONST1 = "1'b1"
PATCH_PREFIX = "eco1"

# =============================================================================
# Liberty
# =============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\[ \t]*\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty_groups(path):
    """Nested groups of a Liberty file as (kind, args, attributes, children)."""
    with open(path) as handle:
        text = handle.read()
    # A simple attribute ends at its semicolon or at the end of the line.
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if not t.startswith("/*") and not t.startswith("\\")]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position])
                position += 1
            stack[-1][2][name] = " ".join(value).strip('"')
            continue
        if following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < count and tokens[position] == "\n":
                position += 1
            if position < count and tokens[position] == "{":
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.bus_width = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state_output = {}
        self.is_clock_gate = False

    @property
    def is_flop(self):
        return self.next_state is not None

    @property
    def is_macro(self):
        return not self.is_flop and not self.is_clock_gate and any(p not in self.functions for p in self.outputs)


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        for library in root[3]:
            widths = {group[1][0]: int(group[2].get("bit_width", 0))
                      for group in library[3] if group[0] == "type"}
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = Cell(group[1][0])
                if "clock_gating_integrated_cell" in group[2]:
                    cell.is_clock_gate = True
                for child in group[3]:
                    kind, args, attributes = child[0], child[1], child[2]
                    if kind in ("pin", "bus"):
                        name = args[0]
                        direction = attributes.get("direction", "").strip('"')
                        if kind == "bus":
                            bus_type = attributes.get("bus_type", "").strip('"')
                            if bus_type not in widths:
                                raise SystemExit(f"eco_patch: FAIL {path}: bus {name} of unknown type {bus_type}")
                            cell.bus_width[name] = widths[bus_type]
                        if direction == "input":
                            cell.inputs.append(name)
                        elif direction == "output":
                            cell.outputs.append(name)
                            if "function" in attributes:
                                cell.functions[name] = attributes["function"].strip('"')
                    elif kind == "ff":
                        cell.next_state = attributes.get("next_state", "").strip('"')
                        cell.clear = attributes.get("clear", "").strip('"') or None
                        cell.preset = attributes.get("preset", "").strip('"') or None
                        cell.state_output = {args[0]: False, args[1]: True}
                cells[cell.name] = cell
    for cell in cells.values():
        if cell.is_flop:
            for pin, function in list(cell.functions.items()):
                if function not in cell.state_output:
                    raise SystemExit(f"eco_patch: FAIL flop {cell.name} pin {pin} has function {function}")
    return cells


# Boolean function strings of the Liberty, compiled to Python on big integers
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text, pins):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise SystemExit(f"eco_patch: FAIL unparsed Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            operand = f"(M ^ {parse_unary()})"
        elif token == "(":
            operand = parse_or()
            if take() != ")":
                raise SystemExit(f"eco_patch: FAIL unbalanced Liberty function '{text}'")
        elif token == "0":
            operand = "0"
        elif token == "1":
            operand = "M"
        elif token in pins:
            operand = f"v[{pins.index(token)}]"
        else:
            raise SystemExit(f"eco_patch: FAIL unknown pin {token} in '{text}'")
        while peek() == "'":
            take()
            operand = f"(M ^ {operand})"
        return operand

    body = parse_or()
    if position != len(tokens):
        raise SystemExit(f"eco_patch: FAIL trailing text in Liberty function '{text}'")
    return eval(f"lambda v, M: {body}"), body


# =============================================================================
# Verilog netlists
# =============================================================================

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)|(.)", re.S)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, number, identifier, other = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif number:
            tokens.append(("num", number))
        elif identifier:
            tokens.append(("id", identifier))
        elif other:
            tokens.append(("p", other))
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise SystemExit(f"eco_patch: FAIL {path}: expected '{value}' near token {position}: {tokens[position][1]}")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position][1])
        position += 1
        expect(":")
        lsb = int(tokens[position][1])
        position += 1
        expect("]")
        return msb, lsb

    def bits_of(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def constant_bits(literal):
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", literal)
        width = int(match.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise SystemExit(f"eco_patch: FAIL {path}: unknown constant {literal}")
        value = int(digits, base)
        return [CONST1 if (value >> i) & 1 else CONST0 for i in range(width - 1, -1, -1)]

    def parse_expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits.extend(parse_expression())
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "num":
            position += 1
            if "'" not in value:
                raise SystemExit(f"eco_patch: FAIL {path}: bare number {value} in a connection")
            return constant_bits(value)
        if kind == "id":
            position += 1
            if position < count and tokens[position][1] == "[":
                position += 1
                msb = int(tokens[position][1])
                position += 1
                if tokens[position][1] == ":":
                    position += 1
                    lsb = int(tokens[position][1])
                    position += 1
                    expect("]")
                    return bits_of(value, msb, lsb)
                expect("]")
                return [f"{value}[{msb}]"]
            if value in netlist.vectors:
                return bits_of(value, *netlist.vectors[value])
            return [value]
        raise SystemExit(f"eco_patch: FAIL {path}: unexpected '{value}' in a connection")

    while position < count:
        kind, value = tokens[position]
        if value == "module":
            netlist.name = tokens[position + 1][1]
            position += 2
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position][1] == "[":
                width = parse_range()
            while True:
                name = tokens[position][1]
                position += 1
                if width is not None:
                    netlist.vectors[name] = width
                if value != "wire":
                    netlist.ports.append(name)
                    netlist.directions[name] = value
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            position += 1
            left = parse_expression()
            expect("=")
            right = parse_expression()
            expect(";")
            if len(left) != len(right):
                raise SystemExit(f"eco_patch: FAIL {path}: assign of unequal widths")
            netlist.assigns.extend(zip(left, right))
        elif value == "endmodule":
            position += 1
        elif kind == "id":
            master = value
            position += 1
            if tokens[position][1] == "#":
                raise SystemExit(f"eco_patch: FAIL {path}: parameterized instance of {master}")
            name = tokens[position][1]
            position += 1
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position][1] != ")":
                    pins[pin] = parse_expression()
                expect(")")
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in netlist.instances:
                raise SystemExit(f"eco_patch: FAIL {path}: instance {name} twice")
            netlist.instances[name] = (master, pins)
        else:
            raise SystemExit(f"eco_patch: FAIL {path}: unexpected '{value}'")
    return netlist


def port_bits(netlist, port):
    if port in netlist.vectors:
        msb, lsb = netlist.vectors[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
    return [port]


# =============================================================================
# Flat model: scalar pins and nets
# =============================================================================

class Design:
    """Instances with one net per scalar pin, as the simulator and the patch see them."""

    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.masters = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        for port in netlist.ports:
            bits = port_bits(netlist, port)
            if netlist.directions[port] == "input":
                self.inputs.extend(bits)
            elif netlist.directions[port] == "output":
                self.outputs.extend(bits)
            else:
                raise SystemExit(f"eco_patch: FAIL {label}: inout port {port}")
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: FAIL {label}: no Liberty cell {master} for {name}")
            scalar = {}
            for pin, bits in pins.items():
                if pin in cell.bus_width:
                    width = cell.bus_width[pin]
                    if len(bits) != width:
                        raise SystemExit(f"eco_patch: FAIL {label}: {name}/{pin} has {len(bits)} of {width} bits")
                    for index, net in enumerate(bits):
                        scalar[f"{pin}[{width - 1 - index}]"] = net
                else:
                    if len(bits) != 1:
                        raise SystemExit(f"eco_patch: FAIL {label}: {name}/{pin} has {len(bits)} bits")
                    scalar[pin] = bits[0]
            self.masters[name] = master
            self.pins[name] = scalar
        self.index()

    def variant(self, label, masters, pins):
        """The same ports with other instances, such as the patched netlist."""
        design = Design.__new__(Design)
        design.label = label
        design.netlist = self.netlist
        design.cells = self.cells
        design.masters = masters
        design.pins = pins
        design.inputs = self.inputs
        design.outputs = self.outputs
        design.index()
        return design

    def output_pins(self, name):
        cell = self.cells[self.masters[name]]
        result = []
        for pin in cell.outputs:
            if pin in cell.bus_width:
                result.extend(f"{pin}[{i}]" for i in range(cell.bus_width[pin]))
            else:
                result.append(pin)
        return result

    def input_pins(self, name):
        cell = self.cells[self.masters[name]]
        result = []
        for pin in cell.inputs:
            if pin in cell.bus_width:
                result.extend(f"{pin}[{i}]" for i in range(cell.bus_width[pin]))
            else:
                result.append(pin)
        return result

    def index(self):
        self.driver = {}
        self.loads = {}
        for net in self.inputs:
            self.driver[net] = ("port", net)
        for name, pins in self.pins.items():
            outputs = set(self.output_pins(name))
            for pin, net in pins.items():
                if pin in outputs:
                    if net in (CONST0, CONST1):
                        raise SystemExit(f"eco_patch: FAIL {self.label}: output {name}/{pin} tied to a constant")
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: FAIL {self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if self.netlist.assigns:
            raise SystemExit(f"eco_patch: FAIL {self.label}: assign statements are not handled")
        for net in self.outputs:
            self.loads.setdefault(net, []).append(("port", net))

    def kind(self, name):
        cell = self.cells[self.masters[name]]
        if cell.is_flop:
            return "flop"
        if cell.is_clock_gate:
            return "gate"
        if cell.is_macro:
            return "macro"
        if not cell.outputs:
            return "passive"
        return "logic"


def register_key(name):
    """Register name without the synthesis suffix that tells its flop type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# =============================================================================
# Random bit-parallel simulation
# =============================================================================

# Blocks of patterns by the probability of a one at each cut point. Biased
# blocks reach wide AND and OR terms (comparators, counters at zero) that
# fair patterns almost never set.
BIASES = [(1, 2), (1, 2), (1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16), (1, 32), (31, 32), (1, 2)]


class Stimulus:
    def __init__(self, block_bits, seed):
        self.block_bits = block_bits
        self.width = block_bits * len(BIASES)
        self.mask = (1 << self.width) - 1
        self.random = random.Random(seed)
        self.values = {}

    def fair(self):
        return self.random.getrandbits(self.block_bits)

    def biased(self, ones, total):
        depth = total.bit_length() - 1
        value = self.fair()
        for _ in range(depth - 1):
            value = value | self.fair() if ones * 2 > total else value & self.fair()
        return value

    def value(self, key):
        if key not in self.values:
            word = 0
            for block, (ones, total) in enumerate(BIASES):
                word |= self.biased(ones, total) << (block * self.block_bits)
            self.values[key] = word
        return self.values[key]


class Simulation:
    """Signatures of every net of a design from the values at its cut points."""

    def __init__(self, design, stimulus, held):
        self.design = design
        self.mask = stimulus.mask
        self.values = {CONST0: 0, CONST1: self.mask}
        self.cut_key = {}
        self.compiled = {}
        cells = design.cells
        for net in design.inputs:
            if net in held:
                self.values[net] = self.mask if held[net] else 0
            else:
                self.cut_key[net] = ("port", net)
        for name, master in design.masters.items():
            kind = design.kind(name)
            pins = design.pins[name]
            cell = cells[master]
            if kind == "flop":
                key = ("reg", register_key(name))
                for pin, function in cell.functions.items():
                    if pin in pins:
                        self.cut_key[pins[pin]] = key + (cell.state_output[function],)
            elif kind == "gate":
                for pin in cell.outputs:
                    if pin in pins:
                        self.cut_key[pins[pin]] = ("gate", name, pin)
            elif kind == "macro":
                for pin in design.output_pins(name):
                    if pin in pins:
                        self.cut_key[pins[pin]] = ("macro", name, pin)
        self.order = self.sort()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.design.cells[master]
            self.compiled[key] = compile_function(cell.functions[pin], cell.inputs)[0]
        return self.compiled[key]

    def sort(self):
        design = self.design
        pending = {}
        waiters = {}
        ready = []
        for name in design.masters:
            if design.kind(name) != "logic":
                continue
            waiting = set()
            for pin in design.input_pins(name):
                net = design.pins[name].get(pin)
                driver = design.driver.get(net)
                if driver is not None and driver[0] != "port" and net not in self.cut_key:
                    waiting.add(net)
            pending[name] = len(waiting)
            for net in waiting:
                waiters.setdefault(net, []).append(name)
            if not waiting:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin in design.output_pins(name):
                for waiter in waiters.get(design.pins[name].get(pin), []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
        if len(order) != len(pending):
            done = set(order)
            stuck = sorted(name for name in pending if name not in done)[:5]
            raise SystemExit(f"eco_patch: FAIL {design.label}: combinational loop near {stuck}")
        return order

    def run(self, stimulus, overrides=None):
        design = self.design
        values = self.values
        overrides = overrides or {}
        for net, key in self.cut_key.items():
            if key[0] == "reg":
                word = stimulus.value(key[:2])
                values[net] = word ^ self.mask if key[2] else word
            else:
                values[net] = stimulus.value(key)
        mask = self.mask
        for name in self.order:
            master = design.masters[name]
            pins = design.pins[name]
            cell = design.cells[master]
            inputs = [values.get(pins.get(pin), 0) for pin in cell.inputs]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if net in overrides:
                    values[net] = overrides[net]
                else:
                    values[net] = self.function(master, pin)(inputs, mask)

    def value(self, net):
        if net not in self.values:
            # An undriven net reads 0, as it does in the equivalence check.
            return 0
        return self.values[net]

    def expression(self, text, name):
        """Value of a Liberty expression over the pins of one instance."""
        cell = self.design.cells[self.design.masters[name]]
        pins = self.design.pins[name]
        function, _ = compile_function(text, cell.inputs)
        return function([self.value(pins.get(pin)) for pin in cell.inputs], self.mask)


# =============================================================================
# Sinks
# =============================================================================

def sinks(design, simulation):
    """Every point whose function the patch must keep: key -> (value, pin, net)."""
    result = {}
    for name, master in design.masters.items():
        kind = design.kind(name)
        cell = design.cells[master]
        pins = design.pins[name]
        if kind == "flop":
            key = register_key(name)
            result[("data", key)] = (simulation.expression(cell.next_state, name), name, "D", pins.get("D"))
            if cell.clear:
                clear_pin = re.sub(r"[!'() ]", "", cell.clear)
                result[("clear", key)] = (simulation.expression(cell.clear, name), name, clear_pin, pins.get(clear_pin))
        elif kind == "gate":
            result[("gate", name)] = (simulation.value(pins.get("GATE")), name, "GATE", pins.get("GATE"))
        elif kind == "macro":
            for pin in design.input_pins(name):
                if pin in pins:
                    result[("macro", name, pin)] = (simulation.value(pins[pin]), name, pin, pins[pin])
    for net in design.outputs:
        result[("port", net)] = (simulation.value(net), "port", net, net)
    return result


# =============================================================================
# Patch
# =============================================================================

class Patch:
    def __init__(self, old, new, old_sim, new_sim, stimulus, options):
        self.old = old
        self.new = new
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.mask = stimulus.mask
        self.options = options
        self.cells = []
        self.flops = []
        self.nets = []
        self.connect = []
        self.remove = []
        self.resolved = {}
        self.counter = 0
        self.notes = []
        self.matched = []
        self.rejected = []
        self.tainted_old = set()
        self.released = set()
        self.spare = {}
        self.pending = []
        self.substitutions = 0
        self.prover = None
        self.stimulus = stimulus
        self.old_nets = set(old.driver) | set(old.loads)
        self.depth = self.levels(old, old_sim)
        self.signatures = {}
        for net in old.driver:
            if net in (CONST0, CONST1):
                continue
            self.signatures.setdefault(old_sim.value(net), []).append(net)
        self.old_registers = {}
        for name in old.masters:
            if old.kind(name) == "flop":
                self.old_registers[register_key(name)] = name
        self.new_registers = {}
        for name in new.masters:
            if new.kind(name) == "flop":
                self.new_registers[register_key(name)] = name

    @staticmethod
    def levels(design, simulation):
        depth = {net: 0 for net in simulation.cut_key}
        for net in design.inputs:
            depth[net] = 0
        for name in simulation.order:
            pins = design.pins[name]
            level = 1 + max([depth.get(pins.get(pin), 0) for pin in design.input_pins(name)] or [0])
            for pin in design.output_pins(name):
                if pin in pins:
                    depth[pins[pin]] = level
        return depth

    def fresh_name(self, kind):
        self.counter += 1
        return f"{PATCH_PREFIX}_{kind}{self.counter}"

    def constant(self, value):
        return value == 0 or value == self.mask

    # Match of a new net among the old nets, proved before it is used
    def match(self, net):
        value = self.new_sim.value(net)
        if self.constant(value):
            return None
        for polarity, key in ((False, value), (True, value ^ self.mask)):
            candidates = self.signatures.get(key)
            if not candidates:
                continue
            ranked = sorted(candidates, key=lambda item: (item != net, self.depth.get(item, 0), self.tree_net(item), item))
            for candidate in ranked[:3]:
                if candidate in self.tainted_old:
                    continue
                if self.prover is None:
                    return self.spare.get(candidate, candidate), polarity
                answer = self.prover.prove_one(net, candidate, polarity)
                if answer == "unsat":
                    self.matched.append((net, candidate, polarity))
                    return self.spare.get(candidate, candidate), polarity
                self.rejected.append((net, candidate, answer))
        return None

    def tree_net(self, net):
        return net in self.protected_nets

    # Old net for a new net, building new cells where none matches
    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        new = self.new
        if net in (CONST0, CONST1):
            result = self.tie(net == CONST1)
            self.resolved[net] = result
            return result
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: FAIL new net {net} has no driver")
        key = self.new_sim.cut_key.get(net)
        if driver[0] == "port":
            if net not in self.old.inputs:
                raise SystemExit(f"eco_patch: FAIL input port {net} is not in the old netlist")
            result = net
        elif key is not None and key[0] == "reg":
            register = self.old_registers.get(key[1])
            if register is None:
                result = self.new_flop(self.new_registers[key[1]], driver[1])
            else:
                cell = self.old.cells[self.old.masters[register]]
                wanted = cell.state_output[self.new.cells[self.new.masters[driver[0]]].functions[driver[1]]]
                result = None
                for pin, function in cell.functions.items():
                    if cell.state_output[function] == wanted and pin in self.old.pins[register]:
                        result = self.old.pins[register][pin]
                if result is None:
                    raise SystemExit(f"eco_patch: FAIL register {register} has no output of the wanted polarity")
        elif key is not None and key[0] in ("gate", "macro"):
            name, pin = key[1], key[2]
            if name not in self.old.pins or pin not in self.old.pins[name]:
                raise SystemExit(f"eco_patch: FAIL {key[0]} {name}/{pin} is not in the old netlist")
            result = self.old.pins[name][pin]
        else:
            value = self.new_sim.value(net)
            if self.constant(value) and self.structural_constant(net) is not None:
                result = self.tie(self.structural_constant(net))
            else:
                found = self.match(net)
                if found is not None and not found[1]:
                    result = found[0]
                elif found is not None:
                    result = self.gate_of("sg13g2_inv_1", {"A": found[0]})
                else:
                    result = self.copy_gate(driver[0], driver[1])
        self.resolved[net] = result
        return result

    def structural_constant(self, net):
        """True or False if a tie cell drives the new net, else None."""
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        cell = self.new.cells[self.new.masters[driver[0]]]
        function = cell.functions.get(driver[1])
        if function in ("0", "1") and not cell.inputs:
            return function == "1"
        return None

    def tie(self, high):
        master = "sg13g2_tiehi" if high else "sg13g2_tielo"
        pin = "L_HI" if high else "L_LO"
        output = self.fresh_name("n")
        self.nets.append(output)
        self.cells.append({"name": self.fresh_name("g"), "master": master, "pins": {pin: output}})
        return output

    def gate_of(self, master, inputs):
        cell = self.new.cells[master]
        output = self.fresh_name("n")
        self.nets.append(output)
        pins = dict(inputs)
        pins[cell.outputs[0]] = output
        self.cells.append({"name": self.fresh_name("g"), "master": master, "pins": pins})
        return output

    def copy_gate(self, name, out_pin, output=None):
        master = self.new.masters[name]
        cell = self.new.cells[master]
        if len([pin for pin in cell.outputs if pin in self.new.pins[name]]) != 1:
            raise SystemExit(f"eco_patch: FAIL new cell {name} ({master}) has several outputs in use")
        inputs = {}
        for pin in cell.inputs:
            net = self.new.pins[name].get(pin)
            if net is None:
                raise SystemExit(f"eco_patch: FAIL new cell {name} has input {pin} open")
            inputs[pin] = self.resolve(net)
        if output is None:
            output = self.fresh_name("n")
            self.nets.append(output)
        pins = dict(inputs)
        pins[out_pin] = output
        self.cells.append({"name": self.fresh_name("g"), "master": master, "pins": pins, "source": name})
        return output

    def new_flop(self, name, out_pin):
        pins = self.new.pins[name]
        q_net = pins[out_pin]
        flop = {"name": name, "master": self.new.masters[name], "pins": {out_pin: q_net}}
        if q_net in self.old_nets:
            raise SystemExit(f"eco_patch: FAIL the new register output {q_net} is a net of the old netlist")
        self.flops.append(flop)
        self.nets.append(q_net)
        self.resolved[q_net] = q_net
        self.pending.append((flop, name))
        return q_net

    def finish_flops(self):
        # Inputs are built once every register is known, since a counter's
        # next state reads its own outputs.
        while self.pending:
            flop, name = self.pending.pop(0)
            pins = self.new.pins[name]
            flop["pins"]["D"] = self.resolve(pins["D"])
            flop["clock"] = self.clock_net(pins["CLK"])
            flop["reset"] = self.resolve(pins["RESET_B"]) if "RESET_B" in pins else None

    def clock_net(self, net):
        if net in self.old.inputs:
            return net
        key = self.new_sim.cut_key.get(net)
        if key is not None and key[0] == "gate":
            return self.old.pins[key[1]][key[2]]
        raise SystemExit(f"eco_patch: FAIL clock {net} of a new register is neither a port nor a clock gate")

    # Sinks whose driver changed, or that only the new netlist has
    def build(self):
        self.protect_trees()
        old_sinks = sinks(self.old, self.old_sim)
        new_sinks = sinks(self.new, self.new_sim)
        self.changed = []
        self.unchanged = 0
        tainted = self.tainted_nets()
        suspects = []
        verdict = {}
        for key, (value, name, pin, net) in new_sinks.items():
            if key[0] == "port" and self.ignored(key[1]):
                continue
            if key[0] in ("data", "clear") and key[1] not in self.old_registers:
                continue
            if key not in old_sinks:
                raise SystemExit(f"eco_patch: FAIL sink {key} of the new netlist is not in the old one")
            verdict[key] = old_sinks[key][0] != value
            if not verdict[key] and net in tainted:
                suspects.append(key)

        # Equal signatures behind changed logic are proved, since a rare
        # difference (one bit of a read-back word, say) can escape the patterns.
        self.suspects = len(suspects)
        self.disproved = 0
        if suspects and self.prover is not None:
            pairs = [(new_sinks[key][3], old_sinks[key][3], False) for key in suspects]
            for (new_net, old_net, _), answer in self.prover.prove(pairs):
                for key in suspects:
                    if new_sinks[key][3] == new_net and old_sinks[key][3] == old_net:
                        verdict[key] = True
                self.disproved += 1

        changed = [key for key, differs in verdict.items() if differs]
        covered = set()
        if not self.options.no_substitution:
            covered = self.substitute(changed, old_sinks, new_sinks)

        for key, (value, name, pin, net) in new_sinks.items():
            if key[0] in ("data", "clear") and key[1] not in self.old_registers:
                if key[0] == "data":
                    q_pins = [p for p in self.new.output_pins(name) if p in self.new.pins[name]]
                    self.resolve(self.new.pins[name][q_pins[0]])
                continue
            if key not in verdict:
                continue
            old_value, old_name, old_pin, old_net = old_sinks[key]
            if not verdict[key]:
                self.unchanged += 1
                continue
            if key[0] == "clear":
                self.notes.append(f"reset of {key[1]} changed")
            self.changed.append(key)
            if key in covered:
                continue
            target = self.resolve(net)
            if old_name == "port":
                self.drive_port(old_net, target)
            else:
                self.connect.append({"inst": old_name, "pin": old_pin, "net": target})
        for key in old_sinks:
            if key not in new_sinks and key[0] not in ("data", "clear"):
                if key[0] == "port" and self.ignored(key[1]):
                    continue
                raise SystemExit(f"eco_patch: FAIL sink {key} of the old netlist is not in the new one")
        self.finish_flops()
        self.gone_registers = sorted(set(self.old_registers) - set(self.new_registers))

    # Rectification points: old nets that take a new function in place
    def fanout_sinks(self, nets, sink_nets):
        """Sinks of the old netlist that the given nets reach through logic."""
        old = self.old
        reached = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            reached.update(sink_nets.get(net, ()))
            for name, pin in old.loads.get(net, []):
                if name == "port" or old.kind(name) != "logic":
                    continue
                for out_pin in old.output_pins(name):
                    if out_pin in old.pins[name]:
                        stack.append(old.pins[name][out_pin])
        return reached, seen

    def build_cost(self, net, counted):
        """Gates that building a new net would add, given what is built."""
        cost = 0
        stack = [net]
        while stack:
            item = stack.pop()
            if item in counted or item in self.resolved or item in (CONST0, CONST1):
                continue
            counted.add(item)
            driver = self.new.driver.get(item)
            if driver is None or driver[0] == "port" or item in self.new_sim.cut_key:
                continue
            value = self.new_sim.value(item)
            if value in self.signatures or value ^ self.mask in self.signatures:
                continue
            cost += 1
            for pin in self.new.input_pins(driver[0]):
                if pin in self.new.pins[driver[0]]:
                    stack.append(self.new.pins[driver[0]][pin])
        return cost

    def old_cone(self, net, levels):
        old = self.old
        result = []
        frontier = [net]
        seen = set()
        for _ in range(levels):
            following = []
            for item in frontier:
                if item in seen:
                    continue
                seen.add(item)
                driver = old.driver.get(item)
                if driver is None or driver[0] == "port" or item in self.old_sim.cut_key:
                    continue
                name = driver[0]
                if old.kind(name) != "logic" or name in self.protected:
                    continue
                cell = old.cells[old.masters[name]]
                if not cell.inputs:
                    continue
                result.append(item)
                following.extend(old.pins[name][pin] for pin in cell.inputs if pin in old.pins[name])
            frontier = following
        return result

    def try_overrides(self, overrides, sink_nets, new_sinks):
        """Sinks reached from the forced nets, and whether all come out right."""
        old = self.old
        gates = set()
        stack = list(overrides)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in old.loads.get(net, []):
                if name == "port" or old.kind(name) != "logic" or name in gates:
                    continue
                gates.add(name)
                for out_pin in old.output_pins(name):
                    if out_pin in old.pins[name]:
                        stack.append(old.pins[name][out_pin])
        values = dict(overrides)
        for name in sorted(gates, key=self.old_position.__getitem__):
            master = old.masters[name]
            pins = old.pins[name]
            cell = old.cells[master]
            inputs = [values[pins[pin]] if pins.get(pin) in values else self.old_sim.value(pins.get(pin))
                      for pin in cell.inputs]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None and net not in overrides:
                    values[net] = self.old_sim.function(master, pin)(inputs, self.mask)
        reached = set()
        for net in seen:
            for key in sink_nets.get(net, ()):
                reached.add(key)
                if key in new_sinks and values.get(net, self.old_sim.value(net)) != new_sinks[key][0]:
                    if not (key[0] == "port" and self.ignored(key[1])):
                        return reached, False
        return reached, True

    def substitute(self, changed, old_sinks, new_sinks):
        self.old_position = {name: index for index, name in enumerate(self.old_sim.order)}
        sink_nets = {}
        for key, (_, _, _, net) in old_sinks.items():
            if key[0] != "data" or self.old.masters.get(old_sinks[key][1]):
                sink_nets.setdefault(net, set()).add(key)
        chosen = {}
        covered = set()
        counted = set()
        for key in changed:
            if key in covered:
                continue
            new_net, old_net = new_sinks[key][3], old_sinks[key][3]

            # New nets behind the sink, cheapest to build first
            candidates = []
            stack = [new_net]
            seen = set()
            while stack and len(seen) < 400:
                item = stack.pop()
                if item in seen:
                    continue
                seen.add(item)
                driver = self.new.driver.get(item)
                if driver is None or driver[0] == "port" or item in self.new_sim.cut_key:
                    continue
                value = self.new_sim.value(item)
                if value in self.signatures or value ^ self.mask in self.signatures:
                    continue
                candidates.append((self.build_cost(item, set(counted)), len(candidates), item))
                for pin in self.new.input_pins(driver[0]):
                    if pin in self.new.pins[driver[0]]:
                        stack.append(self.new.pins[driver[0]][pin])
            region = [net for net in self.old_cone(old_net, 12) if net not in chosen]
            accepted = None
            for cost, _, net in sorted(candidates):
                value = self.new_sim.value(net)
                nearest = sorted(region, key=lambda item: ((self.old_sim.value(item) ^ value).bit_count(), item))
                for target in nearest[:3]:
                    trial = {item: self.new_sim.value(source) for item, source in chosen.items()}
                    trial[target] = value
                    reached, right = self.try_overrides(trial, sink_nets, new_sinks)
                    if right and key in reached:
                        accepted = (target, net, reached)
                        break
                if accepted:
                    break
            if accepted is None:
                continue
            target, net, reached = accepted
            chosen[target] = net
            covered.update(item for item in reached if item in set(changed))
            self.build_cost(net, counted)

        # Every point together, checked on the whole netlist
        while chosen:
            overrides = {old_net: self.new_sim.value(net) for old_net, net in chosen.items()}
            self.old_sim.run(self.stimulus, overrides)
            patched = sinks(self.old, self.old_sim)
            wrong = {key for key, item in patched.items() if key in new_sinks and item[0] != new_sinks[key][0]
                     and not (key[0] == "port" and self.ignored(key[1]))}
            bad = [old_net for old_net in chosen if self.fanout_sinks([old_net], sink_nets)[0] & wrong]
            if not bad:
                break
            for old_net in bad:
                del chosen[old_net]
        self.old_sim.run(self.stimulus)
        reached, tainted = self.fanout_sinks(list(chosen), sink_nets)
        self.tainted_old = tainted - set(chosen)
        covered = {key for key in changed if key in reached}

        # The old driver moves to a spare net, which keeps the old function for
        # any new logic that needs it, and the new cone drives the old net.
        for old_net, net in sorted(chosen.items()):
            old_name, old_pin = self.old.driver[old_net]
            spare = self.fresh_name("n")
            self.nets.append(spare)
            self.connect.append({"inst": old_name, "pin": old_pin, "net": spare})
            self.spare[old_net] = spare
            self.released.add(old_net)
        for old_net, net in sorted(chosen.items()):
            new_name, new_pin = self.new.driver[net]
            self.resolved[net] = old_net
        for old_net, net in sorted(chosen.items()):
            new_name, new_pin = self.new.driver[net]
            self.copy_gate(new_name, new_pin, output=old_net)
        self.substitutions = len(chosen)
        return covered

    def ignored(self, port):
        return any(re.fullmatch(fnmatch_to_regex(pattern), port) for pattern in self.options.ignore_port)

    def tainted_nets(self):
        """New nets with no old counterpart, and every net that they reach."""
        new = self.new
        tainted = set()
        for net, key in self.new_sim.cut_key.items():
            if key[0] == "reg" and key[1] not in self.old_registers:
                tainted.add(net)
            elif key[0] in ("gate", "macro") and key[1] not in self.old.pins:
                tainted.add(net)
        for name in self.new_sim.order:
            pins = new.pins[name]
            inputs = [pins.get(pin) for pin in new.input_pins(name)]
            reached = any(net in tainted for net in inputs)
            for pin in new.output_pins(name):
                net = pins.get(pin)
                if net is None:
                    continue
                value = self.new_sim.value(net)
                if reached or (value not in self.signatures and value ^ self.mask not in self.signatures):
                    tainted.add(net)
        return tainted

    def drive_port(self, port_net, target):
        driver = self.old.driver.get(port_net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"eco_patch: FAIL output {port_net} has no cell driver to move")
        spare = self.fresh_name("n")
        self.nets.append(spare)
        self.connect.append({"inst": driver[0], "pin": driver[1], "net": spare})
        self.cells.append({"name": self.fresh_name("g"), "master": "sg13g2_buf_1",
                           "pins": {"A": target, "X": port_net}})

    # Old cells that drive nothing alive once the patch is in
    def dead_cells(self):
        old = self.old
        pin_net = {name: dict(pins) for name, pins in old.pins.items()}
        for item in self.connect:
            pin_net[item["inst"]][item["pin"]] = item["net"]
        driver = {}
        for name, pins in pin_net.items():
            for pin in old.output_pins(name):
                if pin in pins:
                    driver[pins[pin]] = name
        live = set()
        stack = []
        keep = set()
        for name in old.masters:
            kind = old.kind(name)
            if kind in ("gate", "macro") or name in self.protected:
                keep.add(name)
            elif kind == "flop" and register_key(name) in self.new_registers:
                keep.add(name)
        for name in keep:
            stack.append(name)
        for net in old.outputs:
            if net in driver:
                stack.append(driver[net])
        for group in (self.cells, self.flops):
            for item in group:
                for pin, net in item["pins"].items():
                    if net in driver:
                        stack.append(driver[net])
                for field in ("clock", "reset"):
                    if item.get(field) in driver:
                        stack.append(driver[item[field]])
        while stack:
            name = stack.pop()
            if name in live:
                continue
            live.add(name)
            outputs = set(old.output_pins(name))
            for pin, net in pin_net[name].items():
                if pin not in outputs and net in driver and driver[net] not in live:
                    stack.append(driver[net])
        dead = []
        for name in old.masters:
            if name in live:
                continue
            if old.kind(name) == "passive":
                net = next(iter(pin_net[name].values()), None)
                if net not in driver or driver[net] in live:
                    continue
            dead.append(name)
        return dead

    def protect_trees(self):
        """Clock, reset and scan-enable tree cells stay, whatever they drive."""
        old = self.old
        self.protected = set()
        self.protected_nets = set()
        stack = []
        for name in old.masters:
            kind = old.kind(name)
            cell = old.cells[old.masters[name]]
            pins = old.pins[name]
            if kind == "flop":
                tree_pins = ["CLK", "SCE"] + [re.sub(r"[!'() ]", "", text) for text in (cell.clear, cell.preset) if text]
            elif kind == "gate":
                tree_pins = ["CLK", "SCE"]
            elif kind == "macro":
                tree_pins = [pin for pin in pins if "CLK" in pin]
            else:
                continue
            stack.extend(pins[pin] for pin in tree_pins if pin in pins)
        while stack:
            net = stack.pop()
            if net in self.protected_nets:
                continue
            self.protected_nets.add(net)
            driver = old.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            name = driver[0]
            if old.kind(name) != "logic":
                continue
            cell = old.cells[old.masters[name]]
            if len(cell.inputs) == 1 and cell.functions.get(driver[1]) in ("A", "!A", "!(A)"):
                self.protected.add(name)
                stack.append(old.pins[name].get("A"))

    # Dead old gates put back to work by rewiring one pin
    def reuse_dead(self, dead):
        old = self.old
        index = {}
        for name in dead:
            if old.kind(name) != "logic":
                continue
            if any(old.pins[name].get(pin) in self.released for pin in old.output_pins(name)):
                continue
            master = old.masters[name]
            cell = old.cells[master]
            outputs = [pin for pin in cell.outputs if pin in old.pins[name]]
            if len(outputs) != 1:
                continue
            pins = old.pins[name]
            for pin in cell.inputs:
                others = tuple(sorted((other, pins.get(other)) for other in cell.inputs if other != pin))
                index.setdefault((master, pin, others), []).append(name)
        reused = {}
        kept_cells = []
        renamed = {}
        for item in self.cells:
            master = item["master"]
            cell = old.cells.get(master)
            choice = None
            out_net = [net for pin, net in item["pins"].items() if cell is not None and pin in cell.outputs]
            if out_net and out_net[0] in self.old_nets:
                kept_cells.append(item)
                continue
            if cell is not None and cell.inputs:
                for pin in cell.inputs:
                    others = tuple(sorted((other, item["pins"].get(other)) for other in cell.inputs if other != pin))
                    for candidate in index.get((master, pin, others), []):
                        if candidate not in reused.values():
                            choice = (candidate, pin)
                            break
                    if choice:
                        break
            if choice is None:
                kept_cells.append(item)
                continue
            candidate, pin = choice
            reused[item["name"]] = candidate
            out_pin = [p for p in cell.outputs if p in item["pins"]][0]
            renamed[item["pins"][out_pin]] = old.pins[candidate][out_pin]
            self.connect.append({"inst": candidate, "pin": pin, "net": item["pins"][pin]})
        if not reused:
            return 0
        self.cells = kept_cells
        self.nets = [net for net in self.nets if net not in renamed]

        def rename(net):
            while net in renamed:
                net = renamed[net]
            return net

        for group in (self.cells, self.flops):
            for item in group:
                item["pins"] = {pin: rename(net) for pin, net in item["pins"].items()}
                for field in ("clock", "reset"):
                    if item.get(field):
                        item[field] = rename(item[field])
        for item in self.connect:
            item["net"] = rename(item["net"])
        return len(reused)

    # Dead logic, reuse and clean-up
    def finish(self):
        dead = self.dead_cells()
        self.reused = 0
        if not self.options.no_reuse:
            for _ in range(4):
                count = self.reuse_dead(dead)
                self.reused += count
                dead = self.dead_cells()
                if not count:
                    break
        # A reused gate pin rewired to its own net is no change, and a removed
        # cell needs no rewiring.
        self.remove = sorted(dead)
        removed = set(self.remove)
        kept = []
        for item in self.connect:
            if item["inst"] in removed or self.old.pins[item["inst"]].get(item["pin"]) == item["net"]:
                continue
            kept.append(item)
        self.connect = kept
        used = set()
        for group in (self.cells, self.flops):
            for item in group:
                used.update(item["pins"].values())
        used.update(item["net"] for item in self.connect)
        self.nets = [net for net in self.nets if net in used]

    def as_json(self):
        cells = [{"name": item["name"], "master": item["master"], "pins": item["pins"]} for item in self.cells]
        return {
            "cells": cells,
            "flops": self.flops,
            "nets": self.nets,
            "connect": self.connect,
            "remove": self.remove,
            "estimate": {"cells": len(cells) + len(self.flops), "nets": len(self.nets), "flops": len(self.flops)},
        }


def fnmatch_to_regex(pattern):
    return re.escape(pattern).replace(r"\*", ".*")


# =============================================================================
# Proof of the matches that the patch rests on
# =============================================================================

class Prover:
    """SMT queries on the two cones of a matched pair of nets, cut at registers."""

    def __init__(self, designs, simulations, held, solver, timeout):
        self.designs = designs
        self.simulations = simulations
        self.held = held
        self.solver = solver
        self.timeout = timeout
        self.cache = {}
        self.queries = 0

    def cone(self, side, net, lines, names, declared):
        design = self.designs[side]
        simulation = self.simulations[side]
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            item, expanded = stack.pop()
            if expanded:
                order.append(item)
                continue
            if item in seen:
                continue
            seen.add(item)
            stack.append((item, True))
            driver = design.driver.get(item)
            if item in (CONST0, CONST1) or item in simulation.cut_key or driver is None or driver[0] == "port":
                continue
            for pin in design.input_pins(driver[0]):
                if pin in design.pins[driver[0]] and design.pins[driver[0]][pin] not in seen:
                    stack.append((design.pins[driver[0]][pin], False))
        for item in order:
            symbol = f"{side}_{names.setdefault((side, item), len(names))}"
            if symbol in declared:
                continue
            declared.add(symbol)
            driver = design.driver.get(item)
            if item == CONST0:
                lines.append(f"(define-fun {symbol} () Bool false)")
            elif item == CONST1:
                lines.append(f"(define-fun {symbol} () Bool true)")
            elif item in simulation.cut_key or (driver and driver[0] == "port") or driver is None:
                key = simulation.cut_key.get(item, ("port", item))
                if key[0] == "port" and item in self.held:
                    lines.append(f"(define-fun {symbol} () Bool {'true' if self.held[item] else 'false'})")
                    continue
                if driver is None:
                    lines.append(f"(define-fun {symbol} () Bool false)")
                    continue
                base = key[:2] if key[0] == "reg" else key
                cut = f"cut_{names.setdefault(('cut',) + base, len(names))}"
                if cut not in declared:
                    declared.add(cut)
                    lines.append(f"(declare-const {cut} Bool)")
                term = f"(not {cut})" if key[0] == "reg" and key[2] else cut
                lines.append(f"(define-fun {symbol} () Bool {term})")
            else:
                name, pin = driver
                cell = design.cells[design.masters[name]]
                _, body = compile_function(cell.functions[pin], cell.inputs)
                arguments = [f"{side}_{names[(side, design.pins[name][p])]}" if p in design.pins[name] else "false"
                             for p in cell.inputs]
                lines.append(f"(define-fun {symbol} () Bool {python_to_smt(body, arguments)})")
        return f"{side}_{names[(side, net)]}"

    def prove_one(self, new_net, old_net, complement):
        key = (new_net, old_net, complement)
        if key not in self.cache:
            failures = self.prove([key])
            self.cache[key] = failures[0][1] if failures else "unsat"
        return self.cache[key]

    def prove(self, pairs):
        """Pairs of (new net, old net, complement); returns the failures."""
        failures = []
        for start in range(0, len(pairs), 50):
            batch = pairs[start:start + 50]
            lines = ["(set-logic QF_UF)"]
            names = {}
            declared = set()
            goals = []
            for new_net, old_net, complement in batch:
                left = self.cone("new", new_net, lines, names, declared)
                right = self.cone("old", old_net, lines, names, declared)
                goals.append((left, f"(not {right})" if complement else right))
            for index, (left, right) in enumerate(goals):
                lines.append("(push 1)")
                lines.append(f"(assert (not (= {left} {right})))")
                lines.append("(check-sat)")
                lines.append("(pop 1)")
            self.queries += len(batch)
            with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
                handle.write("\n".join(lines) + "\n")
                path = handle.name
            try:
                result = subprocess.run([self.solver, "-smt2", f"-T:{self.timeout}", path],
                                        capture_output=True, text=True, timeout=self.timeout + 30)
                answers = result.stdout.split()
            except (OSError, subprocess.TimeoutExpired) as error:
                answers = [f"error:{error}"]
            finally:
                os.unlink(path)
            if len(answers) != len(batch):
                failures.extend((pair, "no answer") for pair in batch)
                continue
            for pair, answer in zip(batch, answers):
                if answer != "unsat":
                    failures.append((pair, answer))
        return failures


def python_to_smt(body, arguments):
    """Turn the compiled Python form of a Liberty function into an SMT term."""
    tokens = re.findall(r"v\[\d+\]|M|0|[()&|^]", body)
    position = 0

    def parse():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "(":
            left = parse()
            operator = tokens[position]
            position += 1
            right = parse()
            position += 1
            if operator == "^" and left == "true":
                return f"(not {right})"
            return {"&": f"(and {left} {right})", "|": f"(or {left} {right})", "^": f"(xor {left} {right})"}[operator]
        if token == "M":
            return "true"
        if token == "0":
            return "false"
        return arguments[int(token[2:-1])]

    return parse()


# =============================================================================
# Applying a patch
# =============================================================================

def apply_patch(old, patch, fault=None):
    """Patched copy of the old netlist's instances: name -> (master, scalar pins)."""
    masters = dict(old.masters)
    pins = {name: dict(value) for name, value in old.pins.items()}
    connect = list(patch["connect"])
    cells = list(patch["cells"])
    dropped = None
    if fault == "rewire":
        data_pins = [item for item in connect if item["pin"] == "D"]
        dropped = (data_pins or connect)[0]
        connect.remove(dropped)
    elif fault == "cell":
        dropped = cells.pop(0)
    for name in patch["remove"]:
        if name not in masters:
            raise SystemExit(f"eco_patch: FAIL removal of {name}, which the old netlist lacks")
        del masters[name]
        del pins[name]
    for item in cells:
        masters[item["name"]] = item["master"]
        pins[item["name"]] = dict(item["pins"])
    for item in patch["flops"]:
        masters[item["name"]] = item["master"]
        flop_pins = dict(item["pins"])
        flop_pins["CLK"] = item["clock"]
        if item.get("reset"):
            flop_pins["RESET_B"] = item["reset"]
        pins[item["name"]] = flop_pins
    for item in connect:
        if item["inst"] not in pins:
            raise SystemExit(f"eco_patch: FAIL rewire of {item['inst']}, which is not in the patched netlist")
        pins[item["inst"]][item["pin"]] = item["net"]
    faulty = dict(patch, connect=connect, cells=cells)
    return masters, pins, dropped, faulty


def patched_region(design, patch, applied):
    """Nets of the patched design that new cells or rewired pins can reach."""
    stack = []
    for item in applied["cells"] + applied["flops"]:
        stack.extend(item["pins"].values())
    touched_cells = {item["inst"] for item in applied["connect"]}
    for name in touched_cells:
        if name in design.pins:
            stack.extend(design.pins[name].values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "port" or design.kind(name) != "logic":
                continue
            for out_pin in design.output_pins(name):
                if out_pin in design.pins[name]:
                    stack.append(design.pins[name][out_pin])
    return seen


def verilog_name(net, netlist):
    if net in (CONST0, CONST1):
        return net
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in netlist.vectors and match.group(1) in netlist.directions:
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net + " "


def write_verilog(path, old, cells, masters, pins):
    netlist = old.netlist
    port_nets = set()
    for port in netlist.ports:
        port_nets.update(port_bits(netlist, port))
    nets = set()
    for value in pins.values():
        nets.update(value.values())
    with open(path, "w") as handle:
        handle.write(f"module {netlist.name} ({', '.join(netlist.ports)});\n")
        for port in netlist.ports:
            width = ""
            if port in netlist.vectors:
                width = "[{}:{}] ".format(*netlist.vectors[port])
            handle.write(f"  {netlist.directions[port]} {width}{port};\n")
        for net in sorted(nets - port_nets - {CONST0, CONST1}):
            handle.write(f"  wire {verilog_name(net, netlist)};\n")
        for name in masters:
            master = masters[name]
            cell = cells[master]
            groups = {}
            for pin, net in pins[name].items():
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match and match.group(1) in cell.bus_width:
                    groups.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    groups[pin] = net
            connections = []
            for pin, net in groups.items():
                if isinstance(net, dict):
                    width = cell.bus_width[pin]
                    bits = [verilog_name(net.get(i, CONST0), netlist) for i in range(width - 1, -1, -1)]
                    connections.append(f".{pin}({{{', '.join(bits)}}})")
                else:
                    connections.append(f".{pin}({verilog_name(net, netlist)})")
            handle.write(f"  {master} {verilog_name(name, netlist)} ({', '.join(connections)});\n")
        handle.write("endmodule\n")


# =============================================================================
# Main
# =============================================================================

def parse_held(items):
    held = {}
    for item in items:
        name, _, value = item.partition("=")
        held[name] = value.strip() == "1"
    return held


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch between two netlists")
    parser.add_argument("--old", required=True, help="netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="patch file (JSON) to write, with --fault the faulty patch")
    parser.add_argument("--apply", help="patch file to apply to the old netlist")
    parser.add_argument("--verilog", help="patched netlist to write with --apply")
    parser.add_argument("--fault", choices=["rewire", "cell"], help="drop one rewire or one cell when applying")
    # scan_mode stays free, so that a new register's reset is matched to a net
    # that keeps the test-mode bypass of the reset synchronizer.
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held at a value")
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"], help="outputs that the patch does not keep")
    parser.add_argument("--patterns", type=int, default=1024, help="patterns in each block of the stimulus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-reuse", action="store_true", help="add every gate instead of reusing dead ones")
    parser.add_argument("--no-substitution", action="store_true", help="rewire every changed sink instead")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves the matches the patch uses")
    parser.add_argument("--no-proof", action="store_true", help="trust the signatures without the solver")
    parser.add_argument("--report", help="summary of the patch as text")
    options = parser.parse_args()

    start = time.time()
    cells = read_liberty(options.liberty)
    old = Design(read_verilog(options.old), cells, "old")
    new = Design(read_verilog(options.new), cells, "new")
    held = parse_held(options.hold)
    print(f"eco_patch: read {len(old.masters)} old and {len(new.masters)} new instances "
          f"in {time.time() - start:.1f} s")

    stimulus = Stimulus(options.patterns, options.seed)
    old_sim = Simulation(old, stimulus, held)
    new_sim = Simulation(new, stimulus, held)

    if options.apply:
        with open(options.apply) as handle:
            patch = json.load(handle)
        masters, pins, dropped, faulty = apply_patch(old, patch, options.fault)
        if dropped is not None:
            print(f"eco_patch: fault: dropped {json.dumps(dropped)}")
            if options.out:
                with open(options.out, "w") as handle:
                    json.dump(faulty, handle, indent=1)
        if options.verilog:
            write_verilog(options.verilog, old, cells, masters, pins)
        patched = old.variant("patched", masters, pins)
        patched_sim = Simulation(patched, stimulus, held)
        patched_sim.run(stimulus)
        new_sim.run(stimulus)
        patched_sinks = sinks(patched, patched_sim)
        new_sinks = sinks(new, new_sim)
        ignored = [re.compile(fnmatch_to_regex(p)) for p in options.ignore_port]
        differ = []
        for key, (value, *_) in new_sinks.items():
            if key[0] == "port" and any(p.fullmatch(key[1]) for p in ignored):
                continue
            if key not in patched_sinks:
                differ.append((key, "missing"))
            elif patched_sinks[key][0] != value:
                differ.append((key, "differs"))
        for key, reason in differ[:10]:
            print(f"eco_patch: sink {key} {reason}")
        verdict = "FAIL" if differ else "PASS"
        print(f"eco_patch: simulation of the patched netlist against the new one: {verdict}, "
              f"{len(new_sinks)} sinks, {len(differ)} differ")

        # Proof of every sink that the patch can reach
        unproved = []
        if not options.no_proof:
            touched = patched_region(patched, patch, faulty)
            pairs = [(new_sinks[key][3], patched_sinks[key][3], False) for key in new_sinks
                     if key in patched_sinks and patched_sinks[key][3] in touched
                     and not (key[0] == "port" and any(p.fullmatch(key[1]) for p in ignored))]
            prover = Prover({"old": patched, "new": new}, {"old": patched_sim, "new": new_sim},
                            held, options.solver, 600)
            unproved = prover.prove(pairs)
            for (new_net, patched_net, _), answer in unproved[:10]:
                print(f"eco_patch: {patched_net} against {new_net}: {answer}")
            verdict = "FAIL" if unproved else "PASS"
            print(f"eco_patch: proof of the patched sinks against the new netlist: {verdict}, "
                  f"{len(pairs) - len(unproved)} of {len(pairs)} proved")
        return 1 if differ or unproved else 0

    old_sim.run(stimulus)
    new_sim.run(stimulus)
    print(f"eco_patch: simulated {stimulus.width} patterns in {time.time() - start:.1f} s")

    patch = Patch(old, new, old_sim, new_sim, stimulus, options)
    patch.prover = None
    if not options.no_proof:
        patch.prover = Prover({"old": old, "new": new}, {"old": old_sim, "new": new_sim}, held, options.solver, 600)
    patch.build()
    patch.finish()
    result = patch.as_json()

    proof_note = "not proved"
    if patch.prover is not None:
        proof_note = (f"{len(patch.matched)} proved, {len(patch.rejected)} rejected, "
                      f"{patch.prover.queries} solver queries")
    for new_net, old_net, answer in patch.rejected[:10]:
        print(f"eco_patch: match {new_net} -> {old_net} rejected: {answer}")

    summary = [
        f"sinks unchanged        {patch.unchanged}",
        f"sinks changed          {len(patch.changed)}",
        f"equal sinks proved     {patch.suspects - patch.disproved} of {patch.suspects} behind changed logic",
        f"registers added        {len(result['flops'])}",
        f"cells added            {len(result['cells'])}",
        f"nets given new logic   {patch.substitutions}",
        f"dead gates reused      {patch.reused}",
        f"pins rewired           {len(result['connect'])}",
        f"cells removed          {len(result['remove'])}",
        f"nets added             {len(result['nets'])}",
        f"registers gone         {len(patch.gone_registers)}",
        f"matches                {proof_note}",
    ]
    for line in summary:
        print(f"eco_patch: {line}")
    for note in patch.notes[:10]:
        print(f"eco_patch: note: {note}")
    if options.out:
        with open(options.out, "w") as handle:
            json.dump(result, handle, indent=1)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(summary) + "\n")
            for key in patch.changed:
                handle.write(f"changed {' '.join(key)}\n")
    print(f"eco_patch: done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
