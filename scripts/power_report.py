#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_report.py : sign-off power by unit and cell kind
# -----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# The power check's table holds single-precision figures, so the three parts
# of a row miss its total by up to a few parts in ten million.
ROW_TOLERANCE = 1e-5

# The activity file gives six digits of each transition rate.
RATE_TOLERANCE = 1e-5

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------

KIND_TITLES = {
    "flop":       "Flip-flops",
    "gate":       "Clock gates",
    "clock":      "Clock tree buffers",
    "sram_clock": "SRAM clock buffers",
    "buffer":     "Other buffers and inverters",
    "delay":      "Delay cells",
    "logic":      "Other logic",
    "macro":      "SRAM macros",
    "tie":        "Tie cells",
    "fill":       "Fill cells and antenna diodes",
}

MASTER_KINDS = [
    (r"^sg13g2_s?dfrbpq?_\d+$",                                      "flop"),
    (r"^sg13g2_(buf|inv)_\d+$",                                      "buffer"),
    (r"^sg13g2_dlygate4sd[1-3]_1$",                                  "delay"),
    (r"^sg13g2_(and[2-4]|or[2-4]|nand[2-4]b?|nor[2-4]b?|xor2|xnor2"
     r"|a21oi?|a221oi|a22oi|o21ai|mux[24])_\d+$",                    "logic"),
    (r"^sg13g2_tie(hi|lo)$",                                         "tie"),
    (r"^sg13g2_((fill|decap)_\d+|antennanp)$",                       "fill"),
]

# Buffers of the clock network are known by the names that the clock tree
# step and the ECOs give them.
CLOCK_NAMES = [
    (r"^clkbuf_",                  "clock"),
    (r"^bunch_delay_\d+$",         "clock"),
    (r"^sram_clock_buffer_\d+$",   "sram_clock"),
    (r"^eco\d+_clock_\w+$",        "clock"),
    (r"^spare_gate_(\d+|root)_buf", "clock"),
]

# Groups of the power check, and the kinds that make up each
SIGNOFF_GROUPS = [
    ("clock_power_mw",         ["gate", "clock", "sram_clock"]),
    ("sequential_power_mw",    ["flop"]),
    ("macro_power_mw",         ["macro"]),
    ("combinational_power_mw", ["buffer", "delay", "logic", "tie", "fill"]),
]

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

DESIGN_KINDS = {"flop", "gate", "buffer", "delay", "logic", "macro", "tie"}
REPAIR_KINDS = {"buffer", "delay"}
SPARE_KINDS  = {"logic", "buffer", "flop", "tie", "fill"}

# Synthesis keeps the hierarchical names of registers, clock gates and
# macros, and layout names tie cells after their loads. The first rule that
# fits both the name and the kind decides.
DESIGN_UNITS = [
    ("decoder",    r"^u_decoder[.\[]",              "Link decoders",                  DESIGN_KINDS),
    ("fifo",       r"^u_fifo[.\[]",                 "De-randomizing FIFOs",           DESIGN_KINDS),
    ("config",     r"^u_config[.\[]",               "Configuration",                  DESIGN_KINDS),
    ("fast_cmd",   r"^u_fast_cmd[.\[]",             "Fast command",                   DESIGN_KINDS),
    ("allocator",  r"^u_write\.u_allocator[.\[]",   "Allocator",                      DESIGN_KINDS),
    ("lane",       r"^u_write\.g_lane\[",           "Scatter lanes",                  DESIGN_KINDS),
    ("crossbar",   r"^u_write\.u_crossbar[.\[]",    "Crossbar",                       DESIGN_KINDS),
    ("write",      r"^u_write[.\[]",                "Write path around the units",    DESIGN_KINDS),
    ("bank",       r"^u_bank[.\[]",                 "Bank slices",                    DESIGN_KINDS),
    ("readout",    r"^u_readout[.\[]",              "Readout",                        DESIGN_KINDS),
    ("event_count", r"^u_event_count[.\[]",         "Event counter",            DESIGN_KINDS),
    ("reset_sync", r"^u_reset_(core|bx)[.\[]",      "Reset synchronizers",            DESIGN_KINDS),
]

LAYOUT_UNITS = [
    ("flat",       r"^_\d+_$",                      "Logic without hierarchy",        {"logic", "buffer", "delay", "tie"}),
    ("clock",      r"^(clkbuf_|bunch_delay_|eco\d+_clock_)", "Clock tree (clkbuf, bunch_delay, eco)", {"clock"}),
    ("sram_clock", r"^sram_clock_buffer_\d+$",      "SRAM clock buffers",             {"sram_clock"}),
    ("reset_tree", r"^reset_tree_",                 "Reset tree (reset_tree)",        {"buffer"}),
    ("scan_tree",  r"^scan_tree_",                  "Scan enable tree (scan_tree)",   {"buffer"}),
    ("port",       r"^(input|output)\d+$",          "Port buffers (input, output)",   REPAIR_KINDS),
    ("fanout",     r"^fanout\d+$",                  "Fanout repair (fanout)",         REPAIR_KINDS),
    ("load_slew",  r"^load_slew\d+$",               "Slew repair (load_slew)",        REPAIR_KINDS),
    ("max_cap",    r"^max_cap\d+$",                 "Capacitance repair (max_cap)",   REPAIR_KINDS),
    ("wire",       r"^wire\d+$",                    "Long-wire repair (wire)",        REPAIR_KINDS),
    ("rebuffer",   r"^(rebuffer|split)\d+$",        "Setup repair (rebuffer, split)", REPAIR_KINDS),
    ("remap",      r"^remap\d+$",                   "Rebuilt logic (remap)",          {"logic", "buffer"}),
    ("eco",        r"^eco\d+_g\d+$",                "ECO logic (eco1_g)",             {"logic", "buffer", "delay", "tie"}),
    ("hold",       r"^hold\d+$",                    "Hold buffers (hold)",            REPAIR_KINDS),
    ("spare_gate", r"^spare_gate_(\d+|root)(_buf(_\d+)?)?$", "Spare clock gates (spare_gate)", {"gate", "clock"}),
    ("spare",      r"^spare_\d+_(inv|nand|nor|aoi|oai|mux|xor|buf|diode|flop|tie)_\d+$",
                                                    "Spare cells (spare)",            SPARE_KINDS),
    ("tie",        r"",                             "Tie cells",                      {"tie"}),
    ("fill",       r"",                             "Fill cells and antenna diodes",  {"fill"}),
]

COLUMNS = [
    ("flop",   ["flop"],                "Flops"),
    ("gate",   ["gate"],                "Gates"),
    ("clock",  ["clock", "sram_clock"], "Clock"),
    ("buffer", ["buffer"],              "Buffers"),
    ("delay",  ["delay"],               "Delay"),
    ("logic",  ["logic"],               "Logic"),
    ("macro",  ["macro"],               "SRAMs"),
    ("tie",    ["tie"],                 "Ties"),
    ("fill",   ["fill"],                "Fill"),
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed figure '{text}' in {where}")
    if not math.isfinite(value):
        fail(f"unparsed figure '{text}' in {where}")
    return value


# -----------------------------------------------------------------------------
# Power check of report.json
# -----------------------------------------------------------------------------

def read_check(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as file:
            report = json.load(file)
    except ValueError as error:
        fail(f"{path} is no JSON ({error})")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} holds no power check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the power check of {path} did not run (status {check.get('status')})")

    figures = {}
    for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] \
                + [group for group, kinds in SIGNOFF_GROUPS]:
        entry = check.get("figures", {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"the power check of {path} has no figure {name}")
        figures[name] = float(entry["value"])

    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    match = re.match(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not match:
        fail(f"unparsed item 'total' of the power check in {path}: '{items.get('total', '')}'")
    stated = float(match.group(1))
    if abs(stated - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"item 'total' gives {stated} mW, figure power_mw {figures['power_mw']:.3f} mW")
    workload = {"run": match.group(2), "mode": match.group(3), "corner": match.group(4),
                "status": check["status"]}
    clocks = sorted(name.split("/", 1)[1] for name in items if name and name.startswith("period/"))
    if not clocks:
        fail(f"the power check of {path} names no clock (items period/NAME)")
    duration = report.get("figures", {}).get("workload_ns")
    workload["duration_ns"] = duration if isinstance(duration, (int, float)) else None
    return figures, workload, clocks


# -----------------------------------------------------------------------------
# Table of instances
# -----------------------------------------------------------------------------

def master_kind(name, master, options):
    if master == options.macro:
        return "macro"
    if master == options.clock_gate:
        return "gate"
    for pattern, kind in MASTER_KINDS:
        if re.match(pattern, master):
            if kind in ("buffer", "delay"):
                for name_pattern, clock_kind in CLOCK_NAMES:
                    if re.match(name_pattern, name):
                        return clock_kind
            return kind
    return None


def unit_of(name, kind):
    for key, pattern, title, kinds in DESIGN_UNITS + LAYOUT_UNITS:
        if kind in kinds and re.match(pattern, name):
            return key
    return None


def read_table(path, options):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    if not text.endswith("\n"):
        fail(f"{path} ends inside a row, the table is cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail(f"{path} does not start with the header {' '.join(TABLE_HEADER)}")
    if len(lines) < 2:
        fail(f"{path} holds no instance")

    rows = []
    seen = set()
    unclassed = []
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {number_of_line}"
        if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
            fail(f"unparsed row in {where}: '{line[:100]}'")
        name, master = fields[0], fields[1]
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-18:
            fail(f"parts of {name} do not add up to its total in {where}")
        if name in seen:
            fail(f"instance {name} stands twice in {path}")
        seen.add(name)
        kind = master_kind(name, master, options)
        unit = unit_of(name, kind) if kind else None
        if unit is None:
            unclassed.append(f"{name} ({master})")
            continue
        rows.append((name, master, kind, unit, internal, switching, leakage, total))
    if unclassed:
        fail(f"cells in no class or unit ({len(unclassed)}), such as {', '.join(unclassed[:5])}")
    return rows


# -----------------------------------------------------------------------------
# Pin activity
# -----------------------------------------------------------------------------

def read_activity(path, wanted):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number_of_line, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line {number_of_line} of {path}: '{line.strip()[:100]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                rates[name] = number(match.group(2), f"{path} line {number_of_line}")
    return rates


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="power_report.py")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--out", required=True, help="folder for power.rpt and power.csv")
    parser.add_argument("--macro", required=True, help="SRAM macro master")
    parser.add_argument("--clock-gate", required=True, help="clock gate master")
    options = parser.parse_args()

    report_path = os.path.join(options.out, "power.rpt")
    csv_path = os.path.join(options.out, "power.csv")
    for path in (report_path, csv_path):
        if os.path.exists(path):
            os.remove(path)
    if not os.path.isdir(options.signoff):
        fail(f"sign-off output {options.signoff} is missing")

    table_path = os.path.join(options.signoff, "power", "instances.tsv")
    activity_path = os.path.join(options.signoff, "activity", "activity.tcl")
    figures, workload, clocks = read_check(os.path.join(options.signoff, "report.json"))
    rows = read_table(table_path, options)

    # Flops at the full rate of their clock, and gated ones. The clocks are
    # those of the power check's period items, read at the port of each name.
    flops = [row[0] for row in rows if row[2] == "flop"]
    rates = read_activity(activity_path, set(clocks) | {name + pin for name in flops for pin in (".CLK", ".D")})
    for clock in clocks:
        if rates.get(clock, 0.0) <= 0.0:
            fail(f"{activity_path} gives no transitions on clock port {clock}")
    missing = [name for name in flops if name + ".CLK" not in rates or name + ".D" not in rates]
    if missing:
        fail(f"{activity_path} lacks the clock or data pin activity of flip-flops ({len(missing)}),"
             f" such as {', '.join(missing[:5])}")
    full_rate = set()
    for name in flops:
        rate = rates[name + ".CLK"]
        if any(abs(rate - rates[clock]) <= RATE_TOLERANCE * rates[clock] for clock in clocks):
            full_rate.add(name)

    # Sums by unit, kind and clock rate
    sums = {}
    for name, master, kind, unit, internal, switching, leakage, total in rows:
        rate = ("full" if name in full_rate else "gated") if kind == "flop" else ""
        entry = sums.setdefault((unit, kind, rate), [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
        if kind == "flop":
            entry[5] += rates[name + ".CLK"] if rate == "gated" else 0.0
            entry[6] += rates[name + ".D"]

    def total_of(field, units=None, kinds=None, rate=None):
        return sum(entry[field] for (unit, kind, flop_rate), entry in sums.items()
                   if (units is None or unit in units) and (kinds is None or kind in kinds)
                   and (rate is None or flop_rate == rate))

    # Sums against the power check's own figures
    checks = [("power_mw", total_of(4)), ("internal_power_mw", total_of(1)),
              ("switching_power_mw", total_of(2)), ("leakage_power_mw", total_of(3))]
    checks += [(group, total_of(4, kinds=kinds)) for group, kinds in SIGNOFF_GROUPS]
    misses = [f"{name}: the table gives {value:.3f} mW, sign-off {figures[name]:.3f} mW"
              for name, value in checks if abs(value - figures[name]) > TOLERANCE_MW]
    if misses:
        fail("the table does not add up to the power check's figures, " + "; ".join(misses))

    # -------------------------------------------------------------------------
    # Text
    # -------------------------------------------------------------------------

    out = []
    duration = workload["duration_ns"]
    out.append("Power of the final layout by unit and by cell kind")
    out.append(f"Sign-off output: {options.signoff}")
    out.append(f"Workload: {workload['run']}, mode {workload['mode']}, corner {workload['corner']}"
               + (f", {duration / 1e3:.1f} us" if duration else "")
               + f", power check {workload['status']}")
    out.append("")
    out.append("Figures are those of the power check's own table of instances, in mW.")
    out.append("Flip-flops, clock gates and macros keep the hierarchical names of their")
    out.append("unit, and layout names tie cells after their loads. Other cells that layout")
    out.append("added are grouped by the name prefix of the step that added them, and")
    out.append("synthesized cells that lost their hierarchy stand on a row of their own.")
    out.append("Clock tree and SRAM clock buffers are known by name, other cells by master.")
    out.append("")

    # By kind
    grand_total = total_of(4)
    out.append("Power by cell kind")
    out.append("")
    header = f"{'Kind':<34} {'Cells':>8} {'Internal':>10} {'Switching':>10} {'Leakage':>10} {'Total':>10} {'Share':>7}"
    out.append(header)
    out.append("-" * len(header))
    for kind, title in KIND_TITLES.items():
        out.append(f"{title:<34} {total_of(0, kinds=[kind]):>8d} {total_of(1, kinds=[kind]):>10.3f}"
                   f" {total_of(2, kinds=[kind]):>10.3f} {total_of(3, kinds=[kind]):>10.4f}"
                   f" {total_of(4, kinds=[kind]):>10.3f} {100 * total_of(4, kinds=[kind]) / grand_total:>6.1f}%")
    out.append("-" * len(header))
    out.append(f"{'All cells':<34} {total_of(0):>8d} {total_of(1):>10.3f} {total_of(2):>10.3f}"
               f" {total_of(3):>10.4f} {grand_total:>10.3f} {100.0:>6.1f}%")
    out.append("")

    out.append("Sums of the table against the power check's figures (at most"
               f" {TOLERANCE_MW} mW apart)")
    out.append("")
    header = f"{'Figure':<24} {'Kinds':<34} {'Table':>10} {'Sign-off':>10} {'Difference':>11}"
    out.append(header)
    out.append("-" * len(header))
    group_kinds = dict(SIGNOFF_GROUPS)
    for name, value in checks:
        kinds = ", ".join(group_kinds[name]) if name in group_kinds else "all"
        out.append(f"{name:<24} {kinds:<34} {value:>10.3f} {figures[name]:>10.3f}"
                   f" {round(value - figures[name], 4) + 0.0:>+11.4f}")
    out.append("")

    # Unit by kind
    def present(units):
        return [entry for entry in units if total_of(0, units=[entry[0]])]

    design_units = present(DESIGN_UNITS)
    layout_units = present(LAYOUT_UNITS)
    unit_rows = [(title, [key]) for key, pattern, title, kinds in design_units]
    unit_rows.append(("Units of the design", [entry[0] for entry in design_units]))
    unit_rows += [(title, [key]) for key, pattern, title, kinds in layout_units]
    unit_rows.append(("Layout steps and flat logic", [entry[0] for entry in layout_units]))
    unit_rows.append(("All cells", None))
    subtotals = ("Units of the design", "Layout steps and flat logic", "All cells")

    def unit_table(title, field, width):
        out.append(title)
        out.append("")
        header = f"{'Unit':<34}" + "".join(f" {column[2]:>8}" for column in COLUMNS) + f" {'Total':>9}"
        out.append(header)
        out.append("-" * len(header))
        for row_title, units in unit_rows:
            if row_title in subtotals:
                out.append("-" * len(header))
            line = f"{row_title:<34}"
            for key, kinds, column_title in COLUMNS:
                value = total_of(field, units=units, kinds=kinds)
                empty = not total_of(0, units=units, kinds=kinds)
                line += f" {'':>8}" if empty else f" {value:>8{width}}"
            line += f" {total_of(field, units=units):>9{width}}"
            out.append(line.rstrip())
            if row_title in subtotals[:2]:
                out.append("")
        out.append("")

    unit_table("Power by unit and cell kind (mW)", 4, ".3f")
    unit_table("Cells by unit and cell kind", 0, "d")

    # Flops by clock rate
    out.append("Flip-flops at the full rate of their clock, and gated")
    out.append("")
    clock_text = ", ".join(f"{clock} {rates[clock] / 2e6:.2f} MHz" for clock in clocks)
    out.append("A flip-flop runs at full rate when its clock pin toggles at the rate of a")
    out.append(f"clock port in the workload ({clock_text}). MHz is the")
    out.append("mean clock of the gated flip-flops, D the mean toggle rate of the data pins")
    out.append("of all flip-flops of the row. A flip-flop whose D pin toggles draws internal")
    out.append("power while its clock is stopped.")
    out.append("")
    header = (f"{'Unit':<34} {'Full rate':>9} {'mW':>8} {'Gated':>8} {'mW':>8} {'MHz':>7}"
              f" {'D (M/s)':>8} {'Full-rate share':>16}")
    out.append(header)
    out.append("-" * len(header))
    flop_rows = [(title, [key]) for key, pattern, title, kinds in design_units]
    flop_rows.append(("All flip-flops", None))
    for row_title, units in flop_rows:
        full_count = total_of(0, units=units, kinds=["flop"], rate="full")
        gated_count = total_of(0, units=units, kinds=["flop"], rate="gated")
        if not full_count + gated_count:
            continue
        if units is None:
            out.append("-" * len(header))
        full_power = total_of(4, units=units, kinds=["flop"], rate="full")
        gated_power = total_of(4, units=units, kinds=["flop"], rate="gated")
        mean = f"{total_of(5, units=units, kinds=['flop']) / gated_count / 2e6:.2f}" if gated_count else ""
        data = total_of(6, units=units, kinds=["flop"]) / (full_count + gated_count) / 1e6
        share = f"{100 * full_power / (full_power + gated_power):.1f}%"
        out.append(f"{row_title:<34} {full_count:>9d} {full_power:>8.3f} {gated_count:>8d} {gated_power:>8.3f}"
                   f" {mean:>7} {data:>8.2f} {share:>16}")
    out.append("")

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    os.makedirs(options.out, exist_ok=True)
    with open(csv_path, "w") as file:
        file.write("unit,kind,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw\n")
        for (unit, kind, rate), entry in sorted(sums.items()):
            file.write(f"{unit},{kind},{rate},{entry[0]},{entry[1]:.6f},{entry[2]:.6f},"
                       f"{entry[3]:.6f},{entry[4]:.6f}\n")
    with open(report_path, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"power-report: PASS {len(rows)} cells, {grand_total:.3f} mW against {figures['power_mw']:.3f} mW,"
          f" {report_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power-report: FAIL {failure}", flush=True)
        sys.exit(1)
