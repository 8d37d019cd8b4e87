"""Copy of a layout (DEF) without its clk_ring spare flops, which scripts/check_spares.py must fail.

    python3 tests/cases/strip_ring_spares.py LAYOUT.def OUTPUT.def

The flops named spare_N_flop_clk_ring go, and so do their pins on every net,
so that the ring registers are left with no spare flop of their domain.
"""

import re
import sys


def strip_ring_spares(text):
    components, nets = text.split("\nEND COMPONENTS", 1)
    flops = re.findall(r"^\s*- (spare_\d+_flop_clk_ring) SDFH\S+ ", components, re.M)
    if not flops:
        raise SystemExit("no clk_ring spare flop")
    names = "|".join(flops)
    components, removed = re.subn(r"^\s*- (?:%s) [^\n]*\n" % names, "", components, flags=re.M)
    components = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - removed),
                        components, count=1, flags=re.M)
    nets, pins = re.subn(r" \( (?:%s) \w+ \)" % names, "", nets)
    print("strip_ring_spares: %d flops and %d of their pins removed" % (removed, pins))
    return components + "\nEND COMPONENTS" + nets


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip_ring_spares(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
