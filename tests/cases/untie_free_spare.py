"""Copy of a fix's layout (DEF) with one input of a free spare gate off its tie, which
scripts/check_spares.py must fail with the fix's spare map.

    python3 tests/cases/untie_free_spare.py LAYOUT.def SPARE_MAP.json OUTPUT.def

The gate is the first free one, in the order of the DEF, of the cluster that
holds the map's first spare, so that a spare in use sits beside it. Its first
input on a tie net is taken off that net and left open.
"""

import json
import re
import sys


def untie_free_spare(text, used):
    components, nets = text.split("\nEND COMPONENTS", 1)
    cluster = re.match(r"(spare_\d+_)", used[0]).group(1)
    gates = re.findall(r"^\s*- (%s\w+) (?!SDF|TIE)\S+ " % cluster, components, re.M)
    for gate in (gate for gate in gates if gate not in used):
        tied = re.search(r"^\s*- (%s(?:low|high)) [^;]*? \( %s (\w+) \)" % (cluster, gate), nets, re.M)
        if tied:
            net, pin = tied.groups()
            nets, count = re.subn(r" \( %s %s \)" % (gate, pin), "", nets)
            print("untie_free_spare: %s/%s taken off %s (%d pin)" % (gate, pin, net, count))
            return components + "\nEND COMPONENTS" + nets
    raise SystemExit("no free spare gate with a tied input in cluster %s" % cluster)


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, spare_map, target = sys.argv[1:]
    with open(spare_map) as handle:
        used = [cell["spare"] for cell in json.load(handle)["cells"]]
    if not used:
        raise SystemExit("the spare map names no spare")
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(untie_free_spare(text, used))
    return 0


if __name__ == "__main__":
    sys.exit(main())
