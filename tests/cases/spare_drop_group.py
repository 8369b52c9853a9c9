#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_drop_group.py : layout copy without one spare group
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))

import spare_reach as checker


def sole_group(design, channel_only=False):
    """Group that is the only one within reach of the most cells, and those cells
    as (distance to the next group, straight distance to the next group, name)."""
    centres = [(group, design.centre(group)) for group in sorted(design.groups)]
    candidates = {group for group, centre in centres if not channel_only or design.channel(centre) is not None}
    alone = {}
    for name, place in design.served():
        if channel_only and design.channel(place) is None:
            continue
        distances = sorted((design.distance(place, centre), group) for group, centre in centres)
        if distances[0][0] <= design.reach < distances[1][0] and distances[0][1] in candidates:
            straight = min(abs(place[0] - x) + abs(place[1] - y) for group, (x, y) in centres
                           if group != distances[0][1])
            alone.setdefault(distances[0][1], []).append((distances[1][0], straight, name))
    if not alone:
        return None, []

    # A channel group is chosen, where one exists, for the cells that a straight
    # measure would still give to a group across a macro band.
    def hidden(group):
        return sum(1 for _, straight, _ in alone[group] if straight <= design.reach)

    if channel_only and any(hidden(group) for group in alone):
        group = max(alone, key=lambda each: (hidden(each), -each))
        return group, sorted(alone[group], key=lambda cell: (cell[1], cell[2]))
    group = max(alone, key=lambda each: (len(alone[each]), -each))
    return group, sorted(alone[group], reverse=True)


def drop_def(source, target, names):
    """DEF copy without the named components and their net connections."""
    dropped, section, statement = 0, None, []
    pin_re = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    with open(source) as lines, open(target, "w") as file:
        for line in lines:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(words[1]) - len(names)} ;\n"
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and words and words[0] != "COMPONENTS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                name = checker.unescape(statement[0].split()[1])
                if name in names:
                    dropped += 1
                else:
                    file.writelines(statement)
                statement = []
                continue
            if section == "NETS":
                line = pin_re.sub(lambda match: "" if checker.unescape(match.group(1)) in names
                                  else match.group(0), line)
            file.write(line)
    return dropped


def drop_netlist(source, target, names):
    with open(source) as file:
        text = file.read()
    dropped = []

    def keep(match):
        name = match.group(2).strip().lstrip("\\")
        if name in names:
            dropped.append(name)
            return ""
        return match.group(0)

    text = re.sub(r"^ *(\w+) +(\\\S+ |\S+) *\(.*?\);\n", keep, text, flags=re.MULTILINE | re.DOTALL)
    with open(target, "w") as file:
        file.write(text)
    return len(dropped)


def main():
    parser = argparse.ArgumentParser(prog="spare_drop_group.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", default=checker.DEFAULT_LEFS)
    parser.add_argument("--reach", type=float, default=200.0)
    parser.add_argument("--channel", action="store_true", help="drop a group of a macro channel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = checker.Design(args.def_file, args.netlist, args.lef, args.reach)
    except checker.Unreadable as error:
        sys.exit(f"FAIL spare_drop_group: {error}")
    if len(design.groups) < 2:
        sys.exit(f"FAIL spare_drop_group: {len(design.groups)} spare groups in {args.def_file}")
    group, cells = sole_group(design, args.channel)
    if group is None:
        where = "channel cell" if args.channel else "cell"
        sys.exit(f"FAIL spare_drop_group: no {where} is within reach of exactly one group, so no group can be dropped")

    names = set(design.members(group))
    os.makedirs(args.out, exist_ok=True)
    def_copy = os.path.join(args.out, os.path.basename(args.def_file))
    netlist_copy = os.path.join(args.out, os.path.basename(args.netlist))
    in_def = drop_def(args.def_file, def_copy, names)
    in_netlist = drop_netlist(args.netlist, netlist_copy, names)
    if in_def != len(names) or in_netlist != len(names):
        sys.exit(f"FAIL spare_drop_group: group {group} has {len(names)} cells, "
                 f"{in_def} left the DEF and {in_netlist} the netlist")
    # Cell that the check's report must list
    distance, straight, cell = cells[0]
    cx, cy = design.placed[cell][1]
    channel = design.channel((cx, cy))
    inside = "" if channel is None else f" in channel {channel}"
    with open(os.path.join(args.out, "expected.txt"), "w") as file:
        file.write(f"um  {cell} at ({cx:.1f}, {cy:.1f}){inside}, \n")
    x, y = design.centre(group)
    where = design.channel((x, y))
    where = "" if where is None else f" in channel {where}"
    print(f"Dropped group {group} at ({x:.1f}, {y:.1f}) um{where}, {len(names)} cells, the only group within "
          f"{args.reach:g} um of {len(cells)} cells, {cell}{inside} is {distance:.1f} um from the next "
          f"({straight:.1f} um straight)")


if __name__ == "__main__":
    main()
