#!/usr/bin/env python3
"""Copy of a routed DEF whose settings gate of channel A takes its enable from the ring side.

    python3 tests/cases/cross_gate_enable.py DEF OUTPUT

The gate's ENA pin leaves its net and joins the net of
u_chan_a.u_plan.command_kind[0], a clk_ring register, so the enable becomes a
crossing, which scripts/gate_paths.tcl must report. Only the net lists
change, so the wires stay as they are and the timer reads the pin's new net
without parasitics.
"""

import re
import sys

GATE_PIN = "( u_chan_a.u_bb_ctrl.u_gate_settings.u_icg ENA )"
SOURCE = r"\( u_chan_a\.u_plan\.command_kind\\\[0\\\]\$_DFFE_PP_ QN? \)"


def main():
    source, output = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    removed = added = 0
    for number, line in enumerate(lines):
        if GATE_PIN in line and line.lstrip().startswith("- "):
            lines[number] = line.replace(" " + GATE_PIN, "", 1)
            removed += 1
    for number, line in enumerate(lines):
        if line.lstrip().startswith("- ") and re.search(SOURCE, line):
            lines[number] = re.sub(SOURCE, lambda match: match.group(0) + " " + GATE_PIN, line, count=1)
            added += 1
            break
    if removed != 1 or added != 1:
        sys.exit(f"cross_gate_enable: {removed} enable pins taken off and {added} added, expected one each")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cross_gate_enable: wrote {output}")


if __name__ == "__main__":
    main()
