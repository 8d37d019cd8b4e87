"""Copy of a fix's layout (DEF) with a spare flop in use taken off its scan chain, which
scripts/check_layout.py must fail with the fix's spare map.

    python3 tests/cases/unchain_used_flop.py LAYOUT.def SPARE_MAP.json OUTPUT.def

The flop is the map's first. The chain closes round it: the scan inputs that
its QN drove move onto the net of its SI, and its SI and SE go back onto its
cluster's tie low net, as before the fix. Its D and clock stay as they are.
"""

import json
import re
import sys


def pins_of(nets, net):
    statement = re.search(r"^\s*- %s ([^;+]*)" % re.escape(net), nets, re.M)
    return re.findall(r"\( (\S+) (\S+) \)", statement.group(1)) if statement else []


def net_of(nets, component, pin):
    found = re.findall(r"^\s*- (\S+) [^;+]*?\( %s %s \)" % (re.escape(component), pin), nets, re.M)
    if len(found) != 1:
        raise SystemExit("%s/%s is on %d nets" % (component, pin, len(found)))
    return found[0]


def move(nets, component, pin, net):
    nets, count = re.subn(r" \( %s %s \)" % (re.escape(component), pin), "", nets)
    nets, added = re.subn(r"^(\s*- %s) " % re.escape(net), lambda m: "%s ( %s %s ) " % (m.group(1), component, pin),
                          nets, count=1, flags=re.M)
    if count != 1 or added != 1:
        raise SystemExit("cannot move %s/%s onto %s" % (component, pin, net))
    return nets


def unchain_used_flop(text, flop):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    scan_in = net_of(nets, flop, "SI")
    loads = [(component, pin) for component, pin in pins_of(nets, net_of(nets, flop, "QN")) if pin == "SI"]
    if not loads:
        raise SystemExit("%s drives no scan input" % flop)
    for component, pin in loads:
        nets = move(nets, component, pin, scan_in)
    low = re.match(r"(spare_\d+_)", flop).group(1) + "low"
    for pin in ("SI", "SE"):
        nets = move(nets, flop, pin, low)
    print("unchain_used_flop: %s off its chain, %s back onto %s, SI and SE onto %s"
          % (flop, " ".join("%s/%s" % load for load in loads), scan_in, low))
    return text[:start] + nets + text[end:]


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, spare_map, target = sys.argv[1:]
    with open(spare_map) as handle:
        flops = [cell["spare"] for cell in json.load(handle)["cells"] if cell["kind"] == "flop"]
    if not flops:
        raise SystemExit("the spare map names no flop")
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(unchain_used_flop(text, flops[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
