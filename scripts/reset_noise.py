#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_noise.py : peak coupled noise on the clear nets
# -----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

# =============================================================================
# Corners and cells
# =============================================================================

CORNERS = {
    "slow": {"models": "mos_ss", "temperature": 125, "supply": 1.08},
    "typ":  {"models": "mos_tt", "temperature": 25,  "supply": 1.20},
    "fast": {"models": "mos_ff", "temperature": -40, "supply": 1.32},
}

BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]

# Inputs that hold each driver's output high
HOLDING_INPUTS = {buffer: {"A": 1} for buffer in BUFFERS}
HOLDING_INPUTS["sg13g2_mux2_1"] = {"A0": 1, "A1": 1, "S": 0}
HOLDING_INPUTS["sg13g2_mux2_2"] = {"A0": 1, "A1": 1, "S": 0}
HOLDING_INPUTS["sg13g2_tiehi"] = {}

# Input ports are driven as the constraints say
PORT_DRIVER = "sg13g2_buf_4"

# Liberty slews run from 20 to 80 % of the swing
SLEW_SHARE = 0.6

FLOP = "sg13g2_sdfrbpq_1"


def kit():
    root = os.environ.get("PDK_ROOT", "")
    pdk = os.path.join(root, "ihp-sg13g2")
    paths = {
        "models": os.path.join(pdk, "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "cells": os.path.join(pdk, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
        "init": os.path.join(pdk, "libs.tech/ngspice/.spiceinit"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            sys.exit(f"reset_noise: FAIL missing kit file {path}")
    return paths


def cell_ports(cells_file, cell):
    with open(cells_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 2 and fields[0].lower() == ".subckt" and fields[1] == cell:
                return fields[2:]
    sys.exit(f"reset_noise: FAIL no netlist of {cell} in the kit")


# =============================================================================
# Circuit simulation
# =============================================================================

def simulate(paths, corner, body, control, columns):
    setting = CORNERS[corner]
    with tempfile.TemporaryDirectory() as folder:
        with open(paths["init"]) as source, open(os.path.join(folder, ".spiceinit"), "w") as target:
            target.write(source.read())
        data = os.path.join(folder, "out.txt")
        deck = "\n".join([
            "* clear pin noise characterization",
            f".lib {paths['models']} {setting['models']}",
            f".include {paths['cells']}",
            f".temp {setting['temperature']}",
            f"VDD vdd 0 {setting['supply']}",
            body,
            ".control",
            control,
            f"wrdata {data} {' '.join(columns)}",
            ".endc",
            ".end",
            "",
        ])
        with open(os.path.join(folder, "deck.sp"), "w") as handle:
            handle.write(deck)
        environment = dict(os.environ, PDK="ihp-sg13g2")
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(data):
            sys.exit(f"reset_noise: FAIL circuit simulation at {corner}:\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
        table = np.loadtxt(data)
    # wrdata writes the scale before every vector
    return table[:, 0], [table[:, 2 * index + 1] for index in range(len(columns))]


def unity_gain_dip(input_dip, output_dip):
    with np.errstate(divide="ignore", invalid="ignore"):
        gain = np.gradient(output_dip, input_dip)
    over = np.nonzero(gain >= 1.0)[0]
    if not len(over):
        return None
    return float(input_dip[over[0]])


def characterize(corner, drivers):
    paths = kit()
    supply = CORNERS[corner]["supply"]
    result = {"corner": corner, "supply": supply}

    # Clear pin: a flop holding 1, with RESET_B let down slowly. The margin is
    # the dip at which the slave NAND (net2 of the kit's netlist) starts to
    # gain (slope of -1); the flip itself comes some 0.07 of the supply later.
    flop_ports = cell_ports(paths["cells"], FLOP)
    pins = {"Q": "q", "CLK": "ck", "D": "vdd", "RESET_B": "rb", "SCD": "0", "SCE": "0", "VDD": "vdd", "VSS": "0"}
    body = "\n".join([
        f"XF {' '.join(pins[port] for port in flop_ports)} {FLOP}",
        f"VCK ck 0 PWL(0 0 1n 0 1.05n {supply} 2n {supply} 2.05n 0)",
        "CQ q 0 2f",
        f"VRB rb 0 PWL(0 {supply} 5n {supply} 105n 0)",
    ])
    time, (clear, slave, output) = simulate(paths, corner, body, "tran 10p 106n", ["v(rb)", "v(xf.net2)", "v(q)"])
    held = time > 6e-9
    if output[np.argmax(time > 4e-9)] < 0.9 * supply:
        sys.exit(f"reset_noise: FAIL the flop did not hold 1 at {corner}")
    dip = supply - clear[held]
    flip = dip[np.argmax(output[held] < supply / 2)]
    gain_dip = unity_gain_dip(dip, slave[held])
    if gain_dip is None or flip <= 0:
        sys.exit(f"reset_noise: FAIL no threshold of the clear pin found at {corner}")
    result["clear_margin"] = gain_dip / supply
    result["clear_flip"] = float(flip) / supply

    # Buffers: output dip against input dip, for glitches that pass down the
    # tree, and the input's own unity-gain margin
    result["buffers"] = {}
    for buffer in BUFFERS:
        body = "\n".join([
            f"XB x a vdd 0 {buffer}",
            f"VA a 0 DC {supply}",
        ])
        _, (input_level, output_level) = simulate(paths, corner, body, f"dc VA {supply} 0 -0.005", ["v(a)", "v(x)"])
        order = np.argsort(-input_level)
        input_dip = supply - input_level[order]
        output_dip = supply - output_level[order]
        margin = unity_gain_dip(input_dip, output_dip)
        if margin is None:
            sys.exit(f"reset_noise: FAIL no threshold of {buffer} found at {corner}")
        result["buffers"][buffer] = {
            "margin": margin / supply,
            "dip": [float(value / supply) for value in input_dip],
            "passed": [float(value / supply) for value in output_dip],
        }

    # Holding strength: the output held high is pulled down to each dip, and
    # the secant resistance dip/current is kept.
    result["holding"] = {}
    for driver in sorted(set(drivers) | {PORT_DRIVER}):
        if driver not in HOLDING_INPUTS:
            sys.exit(f"reset_noise: FAIL no holding state known for {driver}")
        ports = cell_ports(paths["cells"], driver)
        nodes = []
        for port in ports:
            if port == "VDD":
                nodes.append("vdd")
            elif port == "VSS":
                nodes.append("0")
            elif port in HOLDING_INPUTS[driver]:
                nodes.append("vdd" if HOLDING_INPUTS[driver][port] else "0")
            else:
                nodes.append("out")
        body = "\n".join([
            f"XD {' '.join(nodes)} {driver}",
            f"VOUT out 0 DC {supply}",
        ])
        _, (level, current) = simulate(paths, corner, body, f"dc VOUT {supply} 0 -0.005", ["v(out)", "i(VOUT)"])
        order = np.argsort(-level)
        dips = supply - level[order]
        currents = np.abs(current[order])
        resistance = [float(dips[index] / currents[index]) if dips[index] > 0 and currents[index] > 0 else None
                      for index in range(len(dips))]
        result["holding"][driver] = {"dip": [float(value / supply) for value in dips], "ohms": resistance}
    return result


def holding_ohms(margins, driver, dip):
    table = margins["holding"][driver]
    dips = np.array(table["dip"][1:])
    ohms = np.array(table["ohms"][1:], dtype=float)
    return float(np.interp(dip, dips, ohms))


def passed_dip(margins, buffer, dip):
    table = margins["buffers"][buffer]
    return float(np.interp(dip, table["dip"], table["passed"]))


# =============================================================================
# Inputs
# =============================================================================

def read_dump(path, failures):
    victims, couplings, totals, slews = {}, {}, {}, {}
    header = None
    ended = False
    if not os.path.isfile(path):
        failures.append(f"missing coupling data {path}")
        return None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = tcl_list(line.strip())
            if fields is None or not fields:
                failures.append(f"unparsed line {number} of {path}: {line.strip()}")
                continue
            kind = fields[0]
            if kind == "R" and len(fields) == 4:
                header = fields[1:]
            elif kind == "V" and len(fields) == 6:
                victims[fields[1]] = {"driver": fields[2], "pin": fields[3], "upper": fields[4],
                                      "loads": tcl_list(fields[5]) or []}
            elif kind == "H" and len(fields) == 6:
                totals[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), float(fields[5]))
            elif kind == "C" and len(fields) == 5:
                couplings.setdefault((fields[1], fields[2]), {})[fields[3]] = float(fields[4])
            elif kind == "S" and len(fields) == 3:
                slews[fields[1]] = None if fields[2] == "none" else float(fields[2])
            elif kind == "E" and len(fields) == 3:
                ended = True
            else:
                failures.append(f"unparsed line {number} of {path}: {line.strip()}")
    if header is None or not ended:
        failures.append(f"incomplete coupling data {path}")
    return {"header": header, "victims": victims, "couplings": couplings, "totals": totals, "slews": slews}


def tcl_list(text):
    # Tcl list words: bare, braced or with backslash escapes
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            if depth:
                return None
            words.append(text[start:index - 1])
        else:
            word = []
            while index < len(text) and not text[index].isspace():
                if text[index] == "\\" and index + 1 < len(text):
                    word.append(text[index + 1])
                    index += 2
                    continue
                word.append(text[index])
                index += 1
            words.append("".join(word))
    return words


def read_spef(path, wanted, failures):
    # Total capacitance and the largest driver-to-load resistance of the
    # wanted nets; names keep the file's escapes, as the layout tool prints.
    if not os.path.isfile(path):
        failures.append(f"missing parasitics {path}")
        return {}
    names, scale, nets = {}, None, {}
    section, current = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                section = None
                current = None
                if name in wanted:
                    current = {"total": float(fields[2]) * scale, "drivers": [], "loads": [], "edges": []}
                    nets[name] = current
            elif current is not None and line.startswith("*CONN"):
                section = "conn"
            elif current is not None and line.startswith("*CAP"):
                section = "cap"
            elif current is not None and line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section, current = None, None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 3 and fields[0] in ("*I", "*P"):
                    node, direction = fields[1], fields[2]
                    port = fields[0] == "*P"
                    # An input port drives the net; an output pin of a cell too
                    if (port and direction == "I") or (not port and direction == "O"):
                        current["drivers"].append(node)
                    else:
                        current["loads"].append(node)
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    current["edges"].append((fields[1], fields[2], float(fields[3])))
    if scale is None:
        failures.append(f"no capacitance unit in {path}")
    for name, net in nets.items():
        net["path_ohms"] = largest_path(net)
    return nets


def largest_path(net):
    if len(net["drivers"]) != 1:
        return None
    links = {}
    for first, second, ohms in net["edges"]:
        links.setdefault(first, []).append((second, ohms))
        links.setdefault(second, []).append((first, ohms))
    if not net["edges"]:
        return 0.0
    distance = {net["drivers"][0]: 0.0}
    front = [net["drivers"][0]]
    while front:
        node = front.pop()
        for other, ohms in links.get(node, []):
            if other not in distance:
                distance[other] = distance[node] + ohms
                front.append(other)
    if any(load not in distance for load in net["loads"]):
        return None
    return max([distance[load] for load in net["loads"]] or [0.0])


# =============================================================================
# Peak noise
# =============================================================================

# A held-high victim of total capacitance C, held through R, and an aggressor
# that falls by the supply in a ramp of T through coupling Cc give a dip that
# peaks at the ramp's end:
#     V = VDD * (R Cc / T) * (1 - exp(-T / (R C)))
# which tends to the charge share Cc/C for a step and to R Cc VDD / T for a
# slow ramp. Aggressors are added as if they fell together.
def coupled_dip(holding, total, coupling, ramp):
    tau = holding * total
    if ramp <= 0:
        return coupling / total
    return holding * coupling / ramp * (1.0 - math.exp(-ramp / tau))


def check(arguments):
    failures = []
    margins = json.load(open(arguments.margins))
    corner = margins["corner"]
    supply = margins["supply"]
    data = read_dump(arguments.dump, failures)
    if data is None or not data["victims"]:
        failures.append("no nets ahead of clear pins")
        return report(arguments, corner, supply, [], failures)
    victims = data["victims"]
    spef = read_spef(arguments.spef, set(victims), failures)

    rows = {}
    for name, victim in victims.items():
        row = {"net": name, "driver": victim["driver"], "upper": victim["upper"]}
        rows[name] = row
        wires = spef.get(name)
        tool_total = data["totals"].get((name, "tool"))
        signoff_total = data["totals"].get((name, "signoff"))
        if wires is None or tool_total is None or signoff_total is None:
            row["fault"] = "no parasitics"
            continue
        if wires["path_ohms"] is None:
            row["fault"] = "wires of the parasitics do not join driver and loads"
            continue
        driver = PORT_DRIVER if victim["driver"] == "port" else victim["driver"]
        if driver not in margins["holding"]:
            row["fault"] = f"no holding strength of {victim['driver']}"
            continue

        # Couplings: the tool's shares on the sign-off total, or sign-off's own
        # where it is larger
        total = wires["total"]
        tool_couplings = data["couplings"].get((name, "tool"), {})
        signoff_couplings = data["couplings"].get((name, "signoff"), {})
        scale = total / tool_total[0] if tool_total[0] > 0 else 0.0
        aggressors = {}
        for other in set(tool_couplings) | set(signoff_couplings):
            if other in victims:
                continue
            aggressors[other] = max(tool_couplings.get(other, 0.0) * scale, signoff_couplings.get(other, 0.0))
        row["total"] = total
        row["tool_share"] = tool_total[1] / tool_total[0] if tool_total[0] > 0 else 0.0
        row["signoff_share"] = signoff_total[1] / signoff_total[0] if signoff_total[0] > 0 else 0.0

        # Peak with the secant resistance at the margin, so that a net just at
        # the margin is judged with the strength it has there
        loads = victim["loads"]
        margin = min([margins["clear_margin"] if load.endswith("/RESET_B") else
                      margins["buffers"][load.split("/")[0]]["margin"] if load.split("/")[0] in BUFFERS else
                      margins["clear_margin"] for load in loads] or [margins["clear_margin"]])
        holding = holding_ohms(margins, driver, margin) + wires["path_ohms"]
        parts, quiet = [], 0.0
        for other, coupling in aggressors.items():
            slew = data["slews"].get(other)
            if slew is None:
                row["fault"] = f"no slew for aggressor {other}"
                break
            if slew == 0.0:
                quiet += coupling
                continue
            ramp = slew / SLEW_SHARE * 1e-9
            parts.append((coupled_dip(holding, total * 1e-15, coupling * 1e-15, ramp), other, coupling, slew))
        if "fault" in row:
            continue
        parts.sort(reverse=True)
        row["own"] = min(sum(part[0] for part in parts), 1.0)
        row["quiet"] = quiet
        row["margin"] = margin
        row["holding"] = holding
        row["wire_ohms"] = wires["path_ohms"]
        row["aggressors"] = [(other, coupling, slew, dip) for dip, other, coupling, slew in parts[:3]]

    # Glitches of the net above a buffer pass down through it
    def peak(name, seen=()):
        row = rows[name]
        if "peak" in row or "own" not in row:
            return row.get("peak")
        passed = 0.0
        upper = row["upper"]
        if upper in rows and upper not in seen:
            above = peak(upper, seen + (name,))
            if above is None:
                row["fault"] = f"no figure for the net above, {upper}"
                return None
            passed = passed_dip(margins, victims[name]["driver"], above)
        row["passed"] = passed
        row["peak"] = min(row["own"] + passed, 1.0)
        return row["peak"]

    for name in rows:
        peak(name)
    return report(arguments, corner, supply, list(rows.values()), failures)


def report(arguments, corner, supply, rows, failures):
    lines = [f"Peak coupled noise on the nets ahead of clear pins, {corner} corner, {supply:.2f} V",
             f"Layout {arguments.layout}, parasitics {arguments.spef}",
             "Noise and margin as fractions of the supply, for dips of a held-high net. Aggressors",
             "that are clear nets themselves or constant in the functional mode count as quiet.",
             ""]
    header = f"{'net':<32} {'driver':<14} {'C fF':>7} {'tool':>5} {'s-off':>5} {'R ohm':>6} {'own':>5} {'above':>5} {'peak':>5} {'margin':>6}  aggressors (fF, slew ns)"
    lines.append(header)
    figured = [row for row in rows if "peak" in row]
    for row in sorted(rows, key=lambda row: -(row.get("peak") or 2.0)):
        if "peak" not in row:
            failures.append(f"net {row['net']} has no figure: {row.get('fault', 'unknown')}")
            continue
        status = "FAIL" if row["peak"] >= row["margin"] else ""
        if status:
            failures.append(f"net {row['net']} peaks at {row['peak']:.3f} of the supply, over its margin of {row['margin']:.3f}")
        aggressors = ", ".join(f"{name} {coupling:.1f} {slew:.3f}" for name, coupling, slew, dip in row["aggressors"])
        lines.append(f"{row['net']:<32} {row['driver']:<14} {row['total']:7.1f} {row['tool_share']:5.2f} {row['signoff_share']:5.2f} "
                     f"{row['holding']:6.0f} {row['own']:5.3f} {row['passed']:5.3f} {row['peak']:5.3f} {row['margin']:6.3f} {status:4} {aggressors}")
    lines.append("")
    lines.append(f"{len(figured)} of {len(rows)} nets have a figure; {sum(1 for row in failures if ' peaks at ' in row)} are over their margin.")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    summary = {"corner": corner, "nets": len(rows), "figured": len(figured), "failures": failures,
               "worst": sorted([{key: row[key] for key in ("net", "driver", "peak", "margin", "own", "passed", "total",
                                                            "tool_share", "signoff_share", "holding", "aggressors")}
                                for row in figured], key=lambda row: -row["peak"])[:20]}
    with open(arguments.report + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)
    for failure in failures[:20]:
        print(f"reset_noise: FAIL {failure}")
    if len(failures) > 20:
        print(f"reset_noise: FAIL and {len(failures) - 20} more, see {arguments.report}")
    if failures:
        return 1
    print(f"reset_noise: PASS {corner}, {len(figured)} nets under their margin")
    return 0


# =============================================================================
# Planted fault
# =============================================================================

# A copy of the parasitics with one coupling capacitor added between a leaf
# of the reset tree and a clock net
def plant(arguments):
    with open(arguments.spef) as handle:
        text = handle.read()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M))
    codes = {name: code for code, name in names.items()}
    victim = codes.get(arguments.victim)
    aggressor = next((code for code, name in names.items() if name.startswith(arguments.aggressor)), None)
    if victim is None or aggressor is None:
        sys.exit("reset_noise: no such nets to plant the fault on")
    pattern = re.compile(r"^\*D_NET " + re.escape(victim) + r" ([0-9.eE+-]+)\n(.*?)^\*CAP\n", re.M | re.S)
    match = pattern.search(text)
    node = re.search(r"^\*RES\n\d+ (\S+) ", text[match.end():], re.M).group(1)
    other = re.search(r"^\*D_NET " + re.escape(aggressor) + r" .*?^\*RES\n\d+ (\S+) ", text, re.M | re.S).group(1)
    scale = float(re.search(r"^\*C_UNIT ([0-9.]+)", text, re.M).group(1))
    added = arguments.femtofarads / 1000.0 / scale
    total = float(match.group(1)) + added
    start = text[:match.start()] + f"*D_NET {victim} {total:g}\n{match.group(2)}*CAP\n0 {node} {other} {added:g}\n"
    with open(arguments.out, "w") as handle:
        handle.write(start + text[match.end():])
    print(f"reset_noise: {arguments.femtofarads} fF planted between {arguments.victim} and {names[aggressor]}")
    return 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    margin_command = commands.add_parser("margins")
    margin_command.add_argument("--corner", required=True, choices=sorted(CORNERS))
    margin_command.add_argument("--dump", required=True)
    margin_command.add_argument("--out", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("--dump", required=True)
    check_command.add_argument("--spef", required=True)
    check_command.add_argument("--margins", required=True)
    check_command.add_argument("--layout", required=True)
    check_command.add_argument("--report", required=True)
    plant_command = commands.add_parser("plant")
    plant_command.add_argument("--spef", required=True)
    plant_command.add_argument("--victim", required=True)
    plant_command.add_argument("--aggressor", required=True)
    plant_command.add_argument("--femtofarads", type=float, required=True)
    plant_command.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "margins":
        failures = []
        data = read_dump(arguments.dump, failures)
        if failures:
            sys.exit("reset_noise: FAIL " + "; ".join(failures[:5]))
        drivers = {victim["driver"] for victim in data["victims"].values() if victim["driver"] != "port"}
        with open(arguments.out, "w") as handle:
            json.dump(characterize(arguments.corner, drivers), handle)
        return 0
    if arguments.command == "check":
        return check(arguments)
    return plant(arguments)


if __name__ == "__main__":
    sys.exit(main())
