#!/usr/bin/env python3
"""Hold a layout's spare cells to their reach, share, ties and clocks."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_layout import SEQUENTIAL, read_def, read_lef, read_settings  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
LOGIC_CLASSES = {"CORE", "CORE TIELOW", "CORE TIEHIGH"}
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
SPARE_SETTINGS = ["spare_prefix", "spare_reach", "spare_share", "spare_spread"]


def read_spare_settings(path):
    """The plain 'set NAME VALUE' lines of the spare cell script."""
    found = dict(re.findall(r"^set (spare_\w+) (\S+)\s*$", open(path).read(), re.M))
    missing = [name for name in SPARE_SETTINGS if name not in found]
    if missing:
        raise ValueError(f"{path} sets no {', '.join(missing)}")
    return found


def nearest(point, places):
    """Manhattan distance from a point to the closest of the places."""
    x, y = point
    return min(abs(x - px) + abs(y - py) for px, py in places)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--spares", required=True, help="flow/spares.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    try:
        spare_settings = read_spare_settings(arguments.spares)
        prefix = spare_settings["spare_prefix"]
        reach = float(spare_settings["spare_reach"])
        share = float(spare_settings["spare_share"])
        spread = float(spare_settings["spare_spread"])
        settings = read_settings(arguments.settings)
        lefs = [settings["tech_lef"]]
        lefs += [os.path.join(settings["platform_dir"], "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                 for flavour in settings["flavours"].split()]
        lefs += [os.path.join(settings["platform_dir"], "lef", f"{macro}.lef")
                 for macro in settings["macro_masters"].split()]
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)
    except (Exception, SystemExit) as error:
        print(f"FAIL: check_spares: cannot read the inputs ({error})")
        return 1
    unit = design["units"]
    components = design["components"]
    clocks = settings["functional_clocks"].split()
    misses = []

    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if not components or unknown:
        print(f"FAIL: check_spares: {len(components)} components read, masters without a LEF {unknown[:5]}")
        return 1

    # Cells by kind
    centres = {}
    logic = []
    spares = collections.defaultdict(list)
    ties = 0
    unplaced = []
    for name, (master, x, y, _) in components.items():
        kind = masters[master]["class"]
        is_spare = name.startswith(prefix)
        if x is None:
            if is_spare or kind in LOGIC_CLASSES:
                unplaced.append(name)
            continue
        width, height = masters[master]["size"]
        centres[name] = (x / unit + width / 2, y / unit + height / 2)
        if not is_spare:
            if kind in LOGIC_CLASSES:
                logic.append(name)
            continue
        cluster = re.match(re.escape(prefix) + r"(\d+)_", name)
        if not cluster:
            misses.append(f"{name} names no cluster ({prefix}NUMBER_KIND)")
        elif kind in TIE_CLASSES:
            ties += 1
        else:
            spares[int(cluster.group(1))].append(name)
    if unplaced:
        misses.append(f"{len(unplaced)} cells not placed, {unplaced[:4]}")
    spare_cells = [name for members in spares.values() for name in members]
    if not spare_cells:
        print(f"FAIL: check_spares: no spare cell named {prefix}* in {arguments.def_file}")
        return 1

    # Connections
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    def driver(net):
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif masters[components[component][0]]["pins"].get(pin) == "OUTPUT":
                return (component, pin)
        return None

    sources = {}

    def clock_sources(net, depth=0):
        if net in sources:
            return sources[net]
        sources[net] = set()
        found = set()
        source = driver(net)
        if source and source[0] == "PIN":
            found.add(source[1])
        elif source and depth < 200:
            component = source[0]
            master = components[component][0]
            if not masters[master]["class"].startswith("BLOCK"):
                inputs = ["CLK"] if SEQUENTIAL.match(master) else [
                    pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
                for pin in inputs:
                    if (component, pin) in net_of:
                        found |= clock_sources(net_of[(component, pin)], depth + 1)
        sources[net] = found
        return found

    def domain(flop):
        net = net_of.get((flop, "CLK"))
        return sorted(clock_sources(net) & set(clocks)) if net else []

    def clock_root(flop):
        """First driver behind the clock pin that is not a buffer or an inverter, and its master."""
        net = net_of.get((flop, "CLK"))
        for _ in range(200):
            source = driver(net) if net else None
            if source is None:
                return None, None
            if source[0] == "PIN":
                return source[1], "port"
            master = components[source[0]][0]
            if not PASS_THROUGH.match(master):
                return source[0], master
            net = net_of.get((source[0], "A"))
        return None, None

    # Ties
    # Every input of a spare gate or flop, the clock aside, hangs on a spare
    # tie cell or on another cell of its own cluster (the mux's select
    # inverter).
    loose = []
    for name in spare_cells:
        master = components[name][0]
        for pin, direction in masters[master]["pins"].items():
            if direction != "INPUT" or (pin == "CLK" and SEQUENTIAL.match(master)):
                continue
            net = net_of.get((name, pin))
            source = driver(net) if net else None
            cluster = name[:name.index("_", len(prefix)) + 1]
            if source is None or source[0] == "PIN" or not source[0].startswith(cluster):
                loose.append(f"{name}/{pin}")
    if loose:
        misses.append(f"{len(loose)} spare inputs not tied within their cluster, {loose[:4]}")

    # Share of the placed cells
    placed = len(logic) + len(spare_cells)
    flops = [name for name in spare_cells if SEQUENTIAL.match(components[name][0])]
    ratio = len(spare_cells) / placed
    print(f"spares: {len(spares)} clusters, {len(spare_cells)} spare cells ({len(spare_cells) - len(flops)} gates, "
          f"{len(flops)} flops) and {ties} tie cells, {100 * ratio:.2f}% of {placed} placed cells "
          f"(at least {100 * share:.2f}%)")
    if ratio < share:
        misses.append(f"spare cells are {100 * ratio:.2f}% of the placed cells, under {100 * share:.2f}%")

    def report(title, distances, limit):
        ranked = sorted(distances, reverse=True)[:2]
        if not ranked:
            misses.append(f"{title}: nothing to measure")
            return
        worst = ", then ".join(f"{distance:.1f} um at {name}" for distance, name in ranked)
        print(f"spares: {title}: largest {worst} (reach {limit:.1f} um)")
        if ranked and ranked[0][0] > limit:
            misses.append(f"{title} up to {ranked[0][0]:.1f} um, over {limit:.1f} um")

    # Logic cells to the nearest cluster
    clusters = []
    for members in spares.values():
        points = [centres[name] for name in members]
        clusters.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    report("logic cell to cluster", [(nearest(centres[name], clusters), name) for name in logic], reach)

    # Cluster spread
    # A cluster that legalization split in two leaves long tie wires and a
    # gate far from where the distances above place it.
    report("spare cell to its cluster's centre",
           [(nearest(centres[name], [centre]), name) for members, centre in zip(spares.values(), clusters)
            for name in members], spread)

    # Registers to the nearest spare flop of their domain
    spare_flops = collections.defaultdict(list)
    for flop in flops:
        found = domain(flop)
        root, master = clock_root(flop)
        if len(found) != 1:
            misses.append(f"spare flop {flop} is clocked by {found or 'no functional clock'}")
        elif root is None or CLOCK_GATE.match(master):
            misses.append(f"spare flop {flop} takes its clock from {root or 'nothing'} ({master}), "
                          f"not from a register clock net")
        else:
            spare_flops[found[0]].append(centres[flop])
    registers = collections.defaultdict(list)
    unclocked = 0
    for name in logic:
        if not REGISTER.match(components[name][0]):
            continue
        found = domain(name)
        if len(found) > 1:
            misses.append(f"register {name} is clocked by {found}")
        elif found:
            registers[found[0]].append(name)
        else:
            unclocked += 1
    if unclocked:
        print(f"spares: registers left out, with no functional clock behind them: {unclocked}")
    for clock in clocks:
        if not registers[clock]:
            continue
        if not spare_flops[clock]:
            misses.append(f"{clock} has {len(registers[clock])} registers and no spare flop")
            print(f"spares: {clock}: {len(registers[clock])} registers, no spare flop")
            continue
        report(f"{clock} register to spare flop ({len(registers[clock])} registers, "
               f"{len(spare_flops[clock])} spare flops)",
               [(nearest(centres[name], spare_flops[clock]), name) for name in registers[clock]], reach)

    for miss in misses:
        print(f"spares: miss: {miss}")
    if misses:
        print(f"FAIL: check_spares: {len(misses)} misses in {arguments.def_file}")
        return 1
    print(f"PASS: check_spares: every logic cell and register within {reach:.1f} um of its spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
