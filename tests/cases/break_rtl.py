"""Deliberately broken copies of RTL files, to see the four-state check fail.

    python3 tests/cases/break_rtl.py FAULT OUTPUT_DIR
    tools/sim_xprop.sh OUTPUT_DIR/FILE.sv

Faults:
  ring-counter  the DROPPED_WRITES counter of the ring node loses its reset,
                so it reads X until a command is dropped
                (tools/sim_xprop.sh must fail)

An unknown value that only reaches an if condition is taken as false by the
simulator, so a lost reset is seen only where the value itself travels on.
"""

import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")

FAULTS = {
    "ring-counter": ("rtl/ring_node.sv", "      dropped_writes <= '0;\n", ""),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print(__doc__, file=sys.stderr)
        return 2
    fault, out_dir = sys.argv[1:]
    source, old, new = FAULTS[fault]
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print("break_rtl: %s no longer holds the line to change" % source, file=sys.stderr)
        return 1
    os.makedirs(out_dir, exist_ok=True)
    target = os.path.join(out_dir, os.path.basename(source))
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    print(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
