#!/usr/bin/env python3
"""Hold a layout's spare cells to their kinds, reach, share, ties and clocks."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_layout import SEQUENTIAL, read_def, read_lef, read_settings, read_spare_map  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
LOGIC_CLASSES = {"CORE", "CORE TIELOW", "CORE TIEHIGH"}
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
SPARE_SETTINGS = ["spare_prefix", "spare_reach", "spare_share", "spare_spread",
                  "spare_flop", "spare_tie_low", "spare_tie_high"]


def read_spare_settings(path):
    """The plain 'set NAME VALUE' lines of the spare cell script, and its gates by kind."""
    text = open(path).read()
    found = dict(re.findall(r"^set (spare_\w+) (\S+)\s*$", text, re.M))
    missing = [name for name in SPARE_SETTINGS if name not in found]
    gates = re.search(r"^set spare_gates \{([^}]*)\}", text, re.M)
    words = gates.group(1).split() if gates else []
    if not words or len(words) % 2:
        missing.append("spare_gates")
    if missing:
        raise ValueError(f"{path} sets no {', '.join(missing)}")
    found["spare_gates"] = dict(zip(words[::2], words[1::2]))
    return found


def nearest(point, places):
    """Manhattan distance from a point to the closest of the places."""
    x, y = point
    return min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--spares", required=True, help="flow/spares.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spare-map", help="spare map of a fix, naming the spares it puts to use")
    arguments = parser.parse_args()
    mapped = arguments.spare_map is not None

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
        used = read_spare_map(arguments.spare_map) if mapped else {}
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
    cluster_ties = collections.defaultdict(list)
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
            cluster_ties[int(cluster.group(1))].append(name)
        else:
            spares[int(cluster.group(1))].append(name)
    if unplaced:
        misses.append(f"{len(unplaced)} cells not placed, {unplaced[:4]}")
    spare_cells = [name for members in spares.values() for name in members]
    if not spare_cells:
        print(f"FAIL: check_spares: no spare cell named {prefix}* in {arguments.def_file}")
        return 1

    # Kinds in each cluster
    # One of each gate of the plan, at least one flop and the two ties
    def kind_of(name):
        kind = name[len(prefix):].partition("_")[2]
        return ("flop", kind[len("flop_"):]) if kind.startswith("flop_") else (kind, None)

    plan = dict(spare_settings["spare_gates"])
    plan.update(tie_low=spare_settings["spare_tie_low"], tie_high=spare_settings["spare_tie_high"])
    odd = []
    for cluster in sorted(set(spares) | set(cluster_ties)):
        members = spares.get(cluster, []) + cluster_ties.get(cluster, [])
        held = collections.Counter(kind_of(name)[0] for name in members)
        odd += [f"cluster {cluster} holds {held[kind]} {kind}" for kind in plan if held[kind] != 1]
        if not held["flop"]:
            odd.append(f"cluster {cluster} holds no flop")
        for name in members:
            kind, clock = kind_of(name)
            wanted = spare_settings["spare_flop"] if kind == "flop" else plan.get(kind)
            if wanted is None or (kind == "flop" and clock not in clocks):
                odd.append(f"{name} is of no kind of the plan")
            elif components[name][0] != wanted:
                odd.append(f"{name} is {components[name][0]}, not {wanted}")
    if odd:
        misses.append(f"cluster contents off the plan ({len(odd)}), {odd[:4]}")

    # Spares in use
    # The fix's spare map names them, and each must be a spare of the kind,
    # cluster and domain the map gives.
    wrong = []
    for name, entry in sorted(used.items()):
        kind, clock = kind_of(name)
        stated = entry["kind"] + (f" of {entry['domain']}" if entry["kind"] == "flop" else "")
        if name not in spare_cells:
            wrong.append(f"{name} is no spare gate or flop")
        elif entry["kind"] != kind or (kind == "flop" and entry["domain"] != clock):
            wrong.append(f"{name} is {kind}{f' of {clock}' if clock else ''}, the map says {stated}")
        elif "cluster" in entry and f"{prefix}{entry['cluster']}_" != name[:name.index("_", len(prefix)) + 1]:
            wrong.append(f"{name} is not in cluster {entry['cluster']}")
    if wrong:
        misses.append(f"{len(wrong)} spare map entries that match no spare, {wrong[:4]}")
    free = [name for name in spare_cells if name not in used]
    in_use = [name for name in spare_cells if name in used]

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

    # Ties and open outputs
    # Every input of a free spare gate or flop, the clock aside, hangs on a
    # spare tie cell or on another free cell of its own cluster (the mux's
    # select inverter), and its outputs reach nothing but its cluster's spares.
    # A spare in use is logic, but one still tied and open everywhere means
    # that the map and the layout disagree.
    loose = []
    driving = []
    idle = []
    floating = []
    for name in spare_cells:
        master = components[name][0]
        cluster = name[:name.index("_", len(prefix)) + 1]
        untied = []
        loads = []
        for pin, direction in masters[master]["pins"].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT" and net:
                loads += [f"{name}/{pin}" for component, _ in design["nets"][net]
                          if component != name and not (component in spare_cells and component.startswith(cluster))]
            if direction != "INPUT" or (pin == "CLK" and SEQUENTIAL.match(master)):
                continue
            source = driver(net) if net else None
            if source is None or source[0] == "PIN" or not source[0].startswith(cluster) or source[0] in used:
                untied.append(f"{name}/{pin}")
            if source is None and name in used:
                floating.append(f"{name}/{pin}")
        if name in used:
            if not untied and not loads:
                idle.append(name)
        else:
            loose += untied
            driving += sorted(set(loads))
    if loose:
        misses.append(f"{len(loose)} spare inputs not tied within their cluster, {loose[:4]}")
    if driving:
        misses.append(f"{len(driving)} free spare outputs drive logic, {driving[:4]}")
    if idle:
        misses.append(f"{len(idle)} spares in the map are still tied and open, {idle[:4]}")
    if floating:
        misses.append(f"{len(floating)} inputs of spares in use driven by nothing, {floating[:4]}")

    # Share of the placed cells
    placed = len(logic) + len(spare_cells)
    flops = [name for name in free if SEQUENTIAL.match(components[name][0])]
    ratio = len(free) / placed
    held = f"{len(free)} free spare cells" if mapped else f"{len(spare_cells)} spare cells"
    taken = f", {len(in_use)} in use" if mapped else ""
    print(f"spares: {len(spares)} clusters, {held} ({len(free) - len(flops)} gates, "
          f"{len(flops)} flops){taken} and {ties} tie cells, {100 * ratio:.2f}% of {placed} placed cells "
          f"(at least {100 * share:.2f}%)")
    if ratio < share:
        misses.append(f"spare cells are {100 * ratio:.2f}% of the placed cells, under {100 * share:.2f}%")

    # Reach after a fix
    # Every spare that a fix uses leaves its cluster without that cell, so the
    # reach that the clusters were placed for is held on a layout without a
    # fix. With a spare map the free spares' reach is a figure for the next
    # fix, printed beside the reach, and the spread and every other rule stay.
    def report(title, distances, limit, enforce=True):
        ranked = sorted(distances, reverse=True)[:2]
        if not ranked:
            misses.append(f"{title}: nothing to measure")
            return
        worst = ", then ".join(f"{distance:.1f} um at {name}" for distance, name in ranked)
        print(f"spares: {title}: largest {worst} (reach {limit:.1f} um)")
        if ranked and ranked[0][0] > limit:
            if enforce:
                misses.append(f"{title} up to {ranked[0][0]:.1f} um, over {limit:.1f} um")
            else:
                print(f"spares: note: {title} up to {ranked[0][0]:.1f} um after the fix, over the "
                      f"{limit:.1f} um that the clusters were placed for")

    # Logic cells to the nearest cluster
    # A cluster keeps its centre when a fix uses some of its cells, and counts
    # for as long as it holds a free one.
    logic += in_use
    clusters = []
    for members in spares.values():
        points = [centres[name] for name in members]
        clusters.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    offering = [centre for members, centre in zip(spares.values(), clusters)
                if any(name not in used for name in members)]
    report("logic cell to cluster", [(nearest(centres[name], offering), name) for name in logic], reach,
           enforce=not mapped)

    # Cluster spread
    # A cluster that legalization split in two leaves long tie wires and a
    # gate far from where the distances above place it.
    report("spare cell to its cluster's centre",
           [(nearest(centres[name], [centre]), name) for members, centre in zip(spares.values(), clusters)
            for name in members], spread)

    # Registers to the nearest spare flop of their domain
    spare_flops = collections.defaultdict(list)
    for flop in in_use:
        found = domain(flop)
        if used[flop]["kind"] == "flop" and found != [used[flop]["domain"]]:
            misses.append(f"spare flop {flop} in use is clocked by {found or 'no functional clock'}, "
                          f"the map says {used[flop]['domain']}")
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
    spare = "free spare" if mapped else "spare"
    for clock in clocks:
        if not registers[clock]:
            continue
        if not spare_flops[clock]:
            misses.append(f"{clock} has {len(registers[clock])} registers and no {spare} flop")
            print(f"spares: {clock}: {len(registers[clock])} registers, no {spare} flop")
            continue
        report(f"{clock} register to {spare} flop ({len(registers[clock])} registers, "
               f"{len(spare_flops[clock])} {spare} flops)",
               [(nearest(centres[name], spare_flops[clock]), name) for name in registers[clock]], reach,
               enforce=not mapped)

    # Spares in use and left, by kind
    # Reported only, since the plan sets no reach for a single kind.
    if mapped:
        for kind in spare_settings["spare_gates"]:
            members = [name for name in spare_cells if kind_of(name)[0] == kind]
            left = [centres[name] for name in members if name not in used]
            line = f"spares: {kind}: {len(members) - len(left)} in use, {len(left)} free"
            if left:
                distance, name = max((nearest(centres[name], left), name) for name in logic)
                line += f", logic cell to a free one up to {distance:.1f} um at {name}"
            print(line)
        for clock in clocks:
            members = [name for name in spare_cells if kind_of(name) == ("flop", clock)]
            left = len([name for name in members if name not in used])
            line = f"spares: flop {clock}: {len(members) - left} in use, {left} free"
            if registers[clock] and spare_flops[clock]:
                distance, name = max((nearest(centres[name], spare_flops[clock]), name) for name in registers[clock])
                line += f", register to a free one up to {distance:.1f} um at {name}"
            print(line)

    for miss in misses:
        print(f"spares: miss: {miss}")
    if misses:
        print(f"FAIL: check_spares: {len(misses)} misses in {arguments.def_file}")
        return 1
    if mapped:
        print(f"PASS: check_spares: {len(in_use)} spares in use as the map gives, every free one tied and open "
              f"in its cluster; reach of the free spares reported")
    else:
        print(f"PASS: check_spares: every logic cell and register within {reach:.1f} um of its spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
