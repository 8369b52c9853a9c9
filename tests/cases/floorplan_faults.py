# -----------------------------------------------------------------------------
# floorplan_faults.py : layout faults that the floorplan check must catch
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import subprocess
import sys

import odb

HERE    = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)

import check_floorplan as checker

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------


def standard_cell(block):
    return next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")


def supply_wire(block):
    net = next((net for net in block.getNets() if net.getSigType() == "POWER"), None)
    if net is None:
        net = odb.dbNet_create(block, "VDD")
        net.setSigType("POWER")
    net.setSpecial()
    return net, (net.getSWires() or [odb.dbSWire_create(net, "ROUTED")])[0]


def move_pin(bterm, x, y):
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, int(x), int(y), int(x) + width, int(y) + height)
    bpin.setPlacementStatus("PLACED")


def cell_in_keepout(block):
    x0, y0, x1, y1 = checker.keepout(block)
    inst = standard_cell(block)
    inst.setLocation(int((x0 + x1) / 2), int((y0 + y1) / 2))
    inst.setPlacementStatus("PLACED")
    return f"{inst.getName()} moved into the keep-out"


def strap_in_keepout(block):
    x0, y0, x1, y1 = checker.keepout(block)
    net, swire = supply_wire(block)
    layer = block.getTech().findLayer("TopMetal1")
    x = int((x0 + x1) / 2)
    odb.dbSBox_create(swire, layer, x, int(y0), x + 5000, int(y1) + 20000, "STRIPE")
    return f"{net.getName()} strap on TopMetal1 through the keep-out"


def pin_wrong_edge(block):
    die = block.getDieArea()
    bterm = block.findBTerm("out_valid")
    box = bterm.getBPins()[0].getBoxes()[0]
    move_pin(bterm, die.xCenter(), die.yMax() - box.getDY())
    return "out_valid moved to the north edge"


def links_swapped(block):
    first, last = block.findBTerm("link_valid[0]"), block.findBTerm("link_valid[7]")
    a, b = first.getBPins()[0].getBoxes()[0], last.getBPins()[0].getBoxes()[0]
    (ax, ay), (bx, by) = (a.xMin(), a.yMin()), (b.xMin(), b.yMin())
    move_pin(first, bx, by)
    move_pin(last, ax, ay)
    return "link_valid[0] and link_valid[7] swapped"


def macro_flipped(block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == checker.SRAM]
    top = max(srams, key=lambda inst: inst.getBBox().yMax())
    status = top.getPlacementStatus()
    top.setPlacementStatus("PLACED")
    top.setOrient("MX" if top.getOrient() == "R0" else "R0")
    top.setPlacementStatus(status)
    return f"{top.getName()} flipped to {top.getOrient()}"


def chain_cut(block):
    flops = checker.Netlist(block).chain(3)[0]
    middle = flops[len(flops) // 2]
    middle.findITerm("SCD").disconnect()
    return f"chain 3 cut at {middle.getName()}, flop {len(flops) // 2} of {len(flops)}"


def chain_mixed(block):
    flops = checker.Netlist(block).chain(4)[0]
    middle = flops[len(flops) // 2]
    clock = middle.findITerm("CLK")
    clock.disconnect()
    clock.connect(block.findBTerm("bx_clk").getNet())
    return f"{middle.getName()} on chain 4 moved to bx_clk"


def topmetal2_strap(block):
    die = block.getDieArea()
    net, swire = supply_wire(block)
    layer = block.getTech().findLayer("TopMetal2")
    odb.dbSBox_create(swire, layer, die.xMin() + 50000, die.yMax() - 100000,
                      die.xMin() + 400000, die.yMax() - 90000, "STRIPE")
    return f"{net.getName()} strap on TopMetal2 in the north-west"


def wire_on_topmetal1(block):
    net = next((net for net in block.getNets()
                if not net.isSpecial() and net.getWire() is None and net.getSigType() == "SIGNAL"), None)

    # A routed layout has no net left without wires, so the fault gets a net
    # of its own there.
    if net is None:
        net = odb.dbNet_create(block, "topmetal1_fault")
    die = block.getDieArea()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(block.getTech().findLayer("TopMetal1"), "ROUTED")
    encoder.addPoint(die.xMin() + 100000, die.yCenter())
    encoder.addPoint(die.xMin() + 100000, die.yCenter() + 50000)
    encoder.end()
    return f"{net.getName()} routed on TopMetal1"


def outline_square(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dx() * 10 // 14))
    return "die height set to width / 1.4"


def cells_removed(block):
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and not checker.FLOP_RE.match(inst.getMaster().getName())]
    for inst in cells[::2]:
        odb.dbInst.destroy(inst)
    return f"{len(cells[::2])} of {len(cells)} cells other than flops removed"


# Each case names the item that must fail. The cases without a fault change
# the settings or the pool pattern only.
CASES = [
    ("cell_in_keepout",   "keepout",         cell_in_keepout),
    ("strap_in_keepout",  "keepout",         strap_in_keepout),
    ("pin_wrong_edge",    "pins_east",       pin_wrong_edge),
    ("links_swapped",     "pins_west",       links_swapped),
    ("macro_flipped",     "macros",          macro_flipped),
    ("chain_cut",         "scan_chains",     chain_cut),
    ("chain_mixed",       "scan_clocks",     chain_mixed),
    ("topmetal2_strap",   "topmetal2",       topmetal2_strap),
    ("wire_on_topmetal1", "layers_def",      wire_on_topmetal1),
    ("outline_square",    "outline",         outline_square),
    ("cells_removed",     "utilization",     cells_removed),
    ("max_layer_setting", "layers_settings", None),
    ("pool_unmatched",    "utilization",     None),
]

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------


def run_check(def_file, floorplan_def, settings, pool):
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.join(SCRIPTS, "check_floorplan.py"),
               "--def", def_file, "--settings", *settings]
    if floorplan_def:
        command += ["--floorplan-def", floorplan_def]
    if pool:
        command += ["--pool", pool]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = {}
    for line in result.stdout.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            lines[line.split()[1]] = line
    return result.returncode, lines


def make_case(args, name, fault):
    """Write the faulty inputs of one case and return them with a description."""
    settings = list(args.settings)
    if name == "pool_unmatched":
        return args.def_file, args.floorplan_def, settings, "^unmatched_pool_", "pool pattern that matches no cell"
    if fault is None:
        settings.append(os.path.join(HERE, "max_layer_topmetal1.mk"))
        return args.def_file, args.floorplan_def, settings, args.pool, "routing settings reach TopMetal1"
    placed, floorplan = args.def_file, args.floorplan_def
    target = floorplan if fault is cells_removed and floorplan else placed
    block = checker.load(target, args.lef)
    text = fault(block)
    bad = os.path.join(args.out, f"{name}.def")
    odb.write_def(block, bad)
    if target == floorplan:
        return placed, bad, settings, args.pool, text
    return bad, floorplan, settings, args.pool, text


def main():
    parser = argparse.ArgumentParser(prog="floorplan_faults.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=checker.DEFAULT_LEFS)
    parser.add_argument("--pool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)
    if args.floorplan_def and not os.path.isfile(args.floorplan_def):
        args.floorplan_def = None

    cases = [case for case in CASES if not args.only or case[0] in args.only]
    runs = {}
    for name, _, fault in cases:
        try:
            runs[name] = make_case(args, name, fault)
        except Exception as error:
            runs[name] = (None, None, None, None, f"cannot be made: {type(error).__name__}: {error}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        base = pool.submit(run_check, args.def_file, args.floorplan_def, args.settings, args.pool)
        jobs = {name: pool.submit(run_check, *run[:4]) for name, run in runs.items() if run[0]}
    _, base_lines = base.result()

    missed = 0
    for name, item, _ in cases:
        code, lines = jobs[name].result() if name in jobs else (0, {})
        before = base_lines.get(item, "")
        after = lines.get(item, f"FAIL {item} not reported")
        if not before.startswith("PASS") or name not in jobs:
            verdict, shown = "NOT SHOWN", "base: " + (before or "no line")
        elif code != 0 and after.startswith("FAIL"):
            verdict, shown = "CAUGHT", after
        else:
            verdict, shown = "MISSED", after
        missed += verdict != "CAUGHT"
        print(f"{verdict:<9} {name:<18} {runs[name][4]}")
        print(f"          {shown}")

    print(f"{'FAIL' if missed else 'PASS'} floorplan faults: {len(cases) - missed} of {len(cases)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
