"""Deliberately broken copies of the layout's SDF, to see the controller check fail.

    python3 tests/cases/break_sdf.py FAULT SDF OUTPUT

SDF is one written by scripts/write_sdf.tcl (OCC_WORK/ss/layout.sdf after a
run of tools/sim_occ.sh). Give OUTPUT to the check as OCC_SS_SDF or OCC_FF_SDF.

Faults:
  slow-output-gate  the rising delay from the functional clock (A1) to the
                    output of the clk_dsm controller's AO22 grows by 400 ps,
                    so every high phase of clk_dsm behind it shrinks to about
                    44 ps (tools/sim_occ.sh must report runts on the clk_dsm
                    probes and no full pulse in capture)
  unannotated-latch the clk_dsm controller's scan_en latch loses its SDF
                    entry, so it runs with the model's zero delays
                    (tools/sim_occ.sh must report the SDF as not fully
                    annotated)
"""

import re
import sys

EXTRA_DELAY = 400.0

OUTPUT_GATE = r"u_occ_dsm\.u_clock_out\.u_and_or"
SCAN_LATCH = r"u_occ_dsm\.u_scan_en_latch\.u_latch"


def cells(lines):
    """Start and end line of every CELL entry, with its instance."""
    found = []
    start = None
    instance = None
    depth = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped == "(CELL" and depth == 1:
            start = number
            instance = None
        if stripped.startswith("(INSTANCE") and start is not None and instance is None:
            instance = stripped[len("(INSTANCE"):].rstrip(")").strip()
        depth += line.count("(") - line.count(")")
        if start is not None and depth == 1:
            found.append((start, number, instance))
            start = None
    return found


def find_cell(lines, instance):
    matches = [cell for cell in cells(lines) if cell[2] == instance]
    if len(matches) != 1:
        raise ValueError("%d CELL entries for %s" % (len(matches), instance))
    return matches[0]


def slower(triple):
    fields = triple.split(":")
    return ":".join("%.3f" % (float(f) + EXTRA_DELAY) if f else f for f in fields)


def slow_output_gate(lines):
    start, end, _ = find_cell(lines, OUTPUT_GATE)
    changed = 0
    for number in range(start, end + 1):
        match = re.match(r"(\s*\(IOPATH A1 Y \()([^()]*)(\).*)", lines[number])
        if match:
            lines[number] = match.group(1) + slower(match.group(2)) + match.group(3) + "\n"
            changed += 1
    if changed == 0:
        raise ValueError("no IOPATH A1 Y in the output gate's entry")
    return lines


def unannotated_latch(lines):
    start, end, _ = find_cell(lines, SCAN_LATCH)
    return lines[:start] + lines[end + 1:]


FAULTS = {
    "slow-output-gate": slow_output_gate,
    "unannotated-latch": unannotated_latch,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(__doc__, file=sys.stderr)
        return 2
    fault, source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    try:
        lines = FAULTS[fault](lines)
    except ValueError as error:
        print("break_sdf: " + str(error), file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
