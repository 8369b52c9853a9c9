#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_cut_chain.py : netlist copy with one scan input cut
# -----------------------------------------------------------------------------

import os
import re
import sys


def cut_verilog(text):
    pins = list(re.finditer(r"\.SCD\s*\(([^()]*)\)", text))
    pin = pins[len(pins) // 2]
    owner = re.findall(r"^\s*sg13g2_\w+\s+(\S+)\s*\(", text[:pin.start()], re.MULTILINE)[-1]
    return text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():], f"{owner} SCD tied low"


def cut_def(text):
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    pins = list(re.finditer(r"\( (\S+) SCD \)", text[start:end]))
    pin = pins[len(pins) // 2]
    at = start + pin.start()
    return text[:at] + text[at + len(pin.group(0)):], f"{pin.group(1)} SCD disconnected"


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()
    text, where = (cut_def if source.endswith(".def") else cut_verilog)(text)
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as file:
        file.write(text)
    print(f"Cut one chain of {source}: {where}")


if __name__ == "__main__":
    main()
