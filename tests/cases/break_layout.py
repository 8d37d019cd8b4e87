"""Deliberately broken copy of a layout (DEF), to see the timing targets fail.

    python3 tests/cases/break_layout.py FAULT LAYOUT.def OUTPUT.def

Faults:
  all-slvt        every RVT and LVT cell becomes its SLVT twin, so the SLVT
                  share is 100% (scripts/targets_timing.tcl must fail on it)
  early-register  one clk_dsm register of channel A takes its clock straight
                  from the controller output, ahead of the tree, so the
                  clk_dsm skew is about a tree's latency (the layout must be
                  one with clock trees and no routing)
"""

import re
import sys


def all_slvt(text):
    return re.sub(r"(\s[A-Za-z]\w*?_ASAP7_75t_)(R|L)(\s)", r"\1SL\3", text)


def early_register(text):
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+", text.split("\nNETS")[0], re.M))
    gates = [name for name, master in masters.items()
             if re.match(r"u_occ_dsm[./]", name) and master.startswith("AO22")]
    registers = [name for name, master in masters.items()
                 if re.match(r"u_chan_a[./]u_dsm", name) and master.startswith("SDFH")]
    if len(gates) != 1 or not registers:
        raise SystemExit("no controller output gate or no clk_dsm register")
    register_pin = "( %s CLK )" % registers[0]
    gate_pin = "( %s Y )" % gates[0]
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if register_pin in line:
            lines[index] = line.replace(" " + register_pin, "")
    for index, line in enumerate(lines):
        if gate_pin in line:
            lines[index] = line.replace(gate_pin, gate_pin + " " + register_pin)
    return "\n".join(lines)


FAULTS = {"all-slvt": all_slvt, "early-register": early_register}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(__doc__, file=sys.stderr)
        return 2
    fault, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(FAULTS[fault](text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
