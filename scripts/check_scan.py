#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan.py : scan shift simulation of every chain
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE      = os.path.dirname(os.path.abspath(__file__))
PLATFORM  = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM      = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CELL_LIB  = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIB  = os.path.join(PLATFORM, "lib", SRAM + "_slow_1p08V_125C.lib")
LEFS      = [os.path.join(PLATFORM, "lef", name)
             for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")]
THREADS   = "8"


def chain_flops(text):
    """Scan flops less the reset synchronizer first stages, whose D is tied high."""
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    pins = [(cell, dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))) for cell, body in cells]
    high = {pin["L_HI"] for cell, pin in pins if cell.startswith("sg13g2_tiehi") and "L_HI" in pin}
    return sum(1 for cell, pin in pins if cell.startswith("sg13g2_sdf") and pin.get("D") not in high)


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as file:
            errors = [line for line in file if "rror" in line][:5]
        sys.exit("".join(errors) + f"FAIL scan: {command[0]} stopped, see {log}")


def main():
    parser = argparse.ArgumentParser(prog="check_scan.py")
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a DEF to write one from")
    parser.add_argument("--out", required=True, help="scratch folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.netlist):
        sys.exit(f"FAIL scan: {args.netlist} is missing")
    netlist = os.path.abspath(args.netlist)

    # Netlist from a DEF
    if netlist.endswith(".def"):
        script = os.path.join(args.out, "write_netlist.tcl")
        with open(script, "w") as file:
            file.writelines(f"read_lef {lef}\n" for lef in LEFS)
            file.write(f"read_def {netlist}\nwrite_verilog {args.out}/netlist.v\n")
        run(["openroad", "-no_splash", "-exit", script], os.path.join(args.out, "write_netlist.log"))
        netlist = os.path.join(args.out, "netlist.v")

    # Cell models from Liberty. The SRAM is an empty shell, as no chain runs through it.
    cells = os.path.join(args.out, "cells.v")
    shell = os.path.join(args.out, "sram.v")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}; "
         f"design -reset; read_liberty -lib {SRAM_LIB}; write_verilog -noattr -blackboxes {shell}"],
        os.path.join(args.out, "cells.log"))

    with open(netlist) as file:
        flops = chain_flops(file.read())

    build = os.path.join(args.out, "obj")
    run(["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", "check_scan_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique",
         "--x-initial", "unique", "-Mdir", build, "-o", "check_scan",
         os.path.join(HERE, "check_scan.sv"), cells, shell, netlist],
        os.path.join(args.out, "verilator.log"))

    print(f"Shifting {flops} scan flops of {args.netlist}", flush=True)
    result = subprocess.run([os.path.join(build, "check_scan"), f"+flops={flops}",
                             "+verilator+rand+reset+2", "+verilator+seed+1"])
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
