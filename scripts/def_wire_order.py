#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_wire_order.py : order each routed net's wires from a branch point
# -----------------------------------------------------------------------------
"""Rewrite the routed wiring of a DEF so that each NEW wire starts on wiring
written before it, where the writer listed a branch first.

Sign-off read such a DEF with one net in two pieces whose shapes touch, and
its extraction left some loads without a path to the driver. Only the order
and the direction of plain wire paths change. Every shape stays where it is,
and nets whose wiring is already in order are written back unchanged.
"""

import argparse
import os
import re
import sys
import tempfile

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def split_elements(text):
    """Routed section text, after ROUTED, into element strings"""
    parts = re.split(r"\s+NEW\s+", " " + text.strip())
    return [part.strip() for part in parts if part.strip()]


def plain_wire(element):
    """Points of an element that is a layer and two or more points alone"""
    tokens = element.split()
    layer = tokens[0]
    rest = element[len(layer):].strip()
    points = []
    x = y = None
    position = 0
    for match in POINT.finditer(rest):
        if rest[position:match.start()].strip():
            return None
        position = match.end()
        px, py, ext = match.groups()
        x = x if px == "*" else px
        y = y if py == "*" else py
        if x is None or y is None:
            return None
        points.append((int(x), int(y), ext))
    if rest[position:].strip() or len(points) < 2:
        return None
    return layer, points


def write_wire(layer, points):
    text = [layer]
    for x, y, ext in points:
        text.append(f"( {x} {y} {ext} )" if ext is not None else f"( {x} {y} )")
    return " ".join(text)


def order(elements):
    """Elements with the plain wires ordered, or None when already in order"""
    wires = {}
    for index, element in enumerate(elements):
        wire = plain_wire(element)
        if wire is not None:
            wires[index] = wire
    if len(wires) < 2:
        return None

    # Wire ends met by one wire alone are leaves, where a walk can begin
    ends = {}
    for layer, points in wires.values():
        for x, y, _ in (points[0], points[-1]):
            ends[(x, y)] = ends.get((x, y), 0) + 1

    # A wire is out of order when it starts on a point that only later
    # wires reach
    def is_in_order():
        indices = sorted(wires)
        seen = set()
        for number, index in enumerate(indices):
            start = wires[index][1][0][:2]
            later = any(start in {point[:2] for point in wires[other][1]} for other in indices[number + 1:])
            if later and start not in seen:
                return False
            seen.update(point[:2] for point in wires[index][1][1:])
        return True

    if is_in_order():
        return None

    remaining = sorted(wires)
    ordered = []
    seen = set()
    while remaining:
        chosen = None
        for index in remaining:
            layer, points = wires[index]
            if points[0][:2] in seen:
                chosen = (index, points)
                break
            if points[-1][:2] in seen:
                chosen = (index, points[::-1])
                break
        if chosen is None:
            # A new piece begins at a leaf where possible
            for index in remaining:
                layer, points = wires[index]
                if ends[points[0][:2]] == 1:
                    chosen = (index, points)
                    break
                if ends[points[-1][:2]] == 1:
                    chosen = (index, points[::-1])
                    break
            if chosen is None:
                chosen = (remaining[0], wires[remaining[0]][1])
        index, points = chosen
        remaining.remove(index)
        ordered.append((index, points))
        seen.update(point[:2] for point in points[1:])

    first_wire = min(wires)
    result = [elements[i] for i in range(len(elements)) if i < first_wire and i not in wires]
    for index, points in ordered:
        layer = wires[index][0]
        same = points == wires[index][1]
        result.append(elements[index] if same else write_wire(layer, points))
    result += [elements[i] for i in range(len(elements)) if i > first_wire and i not in wires]
    return result


def rewrite_net(block):
    """A net statement with its routed wiring ordered, and whether it changed"""
    match = re.search(r"\+ ROUTED\s", block)
    if match is None or block.count("+ ROUTED") != 1:
        return block, False
    if re.search(r"\+ (FIXED|COVER|NOSHIELD|SHIELD)\s", block):
        return block, False
    head = block[:match.start()]
    body = block[match.end():]
    end = re.search(r"\s*;\s*$", body)
    if end is None:
        return block, False
    routing = body[:end.start()]
    if re.search(r"\s\+\s", routing):
        return block, False
    elements = split_elements(routing)
    ordered = order(elements)
    if ordered is None:
        return block, False
    indent = re.search(r"[ \t]*$", head).group(0)
    lines = [head + "+ ROUTED " + ordered[0] + " "]
    lines += [indent + "NEW " + element + " " for element in ordered[1:]]
    return "\n".join(lines).rstrip() + " ;\n", True


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    finish = text.find("\nEND NETS", start)
    if start < 0 or finish < 0:
        sys.exit(f"def_wire_order: no NETS section in {args.def_file}")

    section = text[start:finish + 1]
    pieces = re.split(r"(?m)^(?=    - )", section)
    changed = 0
    nets = 0
    out = [pieces[0]]
    for piece in pieces[1:]:
        nets += 1
        net_end = piece.find(";\n")
        if net_end < 0:
            sys.exit("def_wire_order: a net statement without its end")
        block, rest = piece[:net_end + 2], piece[net_end + 2:]
        new_block, was_changed = rewrite_net(block)
        changed += was_changed
        out.append(new_block + rest)

    result = text[:start] + "".join(out) + text[finish + 1:]
    directory = os.path.dirname(os.path.abspath(args.def_file))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False) as handle:
        handle.write(result)
        temporary = handle.name
    os.replace(temporary, args.def_file)
    print(f"def_wire_order: {changed} of {nets} nets reordered in {args.def_file}")


if __name__ == "__main__":
    main()
