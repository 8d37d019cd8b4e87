"""Copy of a layout (DEF) with one spare gate taken out of its cluster, which scripts/check_spares.py must fail.

    python3 tests/cases/strip_spare_gate.py LAYOUT.def OUTPUT.def [SPARE]

SPARE is spare_0_xor unless named. The gate goes, and so do its pins on the
tie net, which leaves its cluster one gate short of the plan and every
distance within reach.
"""

import re
import sys


def strip_spare_gate(text, spare):
    components, nets = text.split("\nEND COMPONENTS", 1)
    components, removed = re.subn(r"^\s*- %s [^\n]*\n" % re.escape(spare), "", components, flags=re.M)
    if removed != 1:
        raise SystemExit("no spare gate %s" % spare)
    components = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - 1),
                        components, count=1, flags=re.M)
    nets, pins = re.subn(r" \( %s \w+ \)" % re.escape(spare), "", nets)
    print("strip_spare_gate: %s and %d of its pins removed" % (spare, pins))
    return components + "\nEND COMPONENTS" + nets


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    source, target = sys.argv[1:3]
    spare = sys.argv[3] if len(sys.argv) == 4 else "spare_0_xor"
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip_spare_gate(text, spare))
    return 0


if __name__ == "__main__":
    sys.exit(main())
