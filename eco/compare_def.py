#!/usr/bin/env python3
"""Compare an ECO layout's DEF with the release it was made on."""

import argparse
import collections
import re
import subprocess
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")


def filler_masters(settings):
    script = f"source {{{settings}}}\nputs [join $filler_cells \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or not result.stdout.strip():
        sys.exit(f"compare_def: cannot read filler_cells from {settings}: {result.stderr.strip()}")
    return set(result.stdout.split())


def sections(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1$", text, re.S | re.M):
        statements = [statement.strip() for statement in re.split(r";\s*\n", match.group(3))
                      if statement.strip()]
        if len(statements) != int(match.group(2)):
            sys.exit(f"compare_def: {path}: {match.group(1)} holds {len(statements)} statements, "
                     f"{match.group(2)} announced")
        found[match.group(1)] = statements
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    rows = re.findall(r"^ROW .*;$", text, re.M)
    if die is None or "COMPONENTS" not in found or "NETS" not in found or "PINS" not in found:
        sys.exit(f"compare_def: {path} lacks the die area, components, pins or nets")
    return found, die.group(0), rows


def components(statements, path):
    result = {}
    for statement in statements:
        words = statement.split()
        placement = PLACEMENT.search(statement)
        if words[0] != "-" or len(words) < 3 or not placement:
            sys.exit(f"compare_def: {path}: unread component: {statement[:80]}")
        result[words[1]] = (words[2], *placement.groups())
    return result


def nets(statements):
    result = {}
    for statement in statements:
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
        result[name] = (pins, " ".join(routing.split()))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("base")
    parser.add_argument("eco")
    arguments = parser.parse_args()
    fillers = filler_masters(arguments.settings)
    base, base_die, base_rows = sections(arguments.base)
    eco, eco_die, eco_rows = sections(arguments.eco)
    faults = []

    # Outline, rows, ports and grid
    if base_die != eco_die:
        faults.append(f"die area changed: {base_die} to {eco_die}")
    if base_rows != eco_rows:
        faults.append("rows changed")
    if base["PINS"] != eco["PINS"]:
        faults.append("ports, their pins or their order changed")
    if base.get("SPECIALNETS") != eco.get("SPECIALNETS"):
        faults.append("supply nets changed")
    if base.get("BLOCKAGES") != eco.get("BLOCKAGES"):
        faults.append("blockages changed")

    # Cells
    before = components(base["COMPONENTS"], arguments.base)
    after = components(eco["COMPONENTS"], arguments.eco)
    kind = lambda master: "fillers" if master in fillers else "cells"
    added = collections.Counter(kind(after[name][0]) for name in after.keys() - before.keys())
    removed = collections.Counter(kind(before[name][0]) for name in before.keys() - after.keys())
    kept = before.keys() & after.keys()
    moved = sorted(name for name in kept if before[name][2:] != after[name][2:])
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    status = sorted(name for name in kept if before[name][1] != after[name][1])
    print(f"compare_def: cells added {added['cells']}, removed {removed['cells']}")
    print(f"compare_def: fillers added {added['fillers']}, removed {removed['fillers']}")
    print(f"compare_def: cells moved {len(moved)}, resized {len(resized)}, placement status changed {len(status)}")
    for name in resized:
        print(f"compare_def: resized {name} {before[name][0]} to {after[name][0]}")
    if moved:
        faults.append(f"{len(moved)} cells moved, first {moved[0]}: {before[moved[0]][2:]} to {after[moved[0]][2:]}")
    if status:
        faults.append(f"{len(status)} cells changed placement status, first {status[0]}")

    # Nets
    before = nets(base["NETS"])
    after = nets(eco["NETS"])
    kept = before.keys() & after.keys()
    connected = sorted(name for name in kept if before[name][0] != after[name][0])
    rerouted = sorted(name for name in kept if before[name][1] != after[name][1])
    unexplained = sorted(set(rerouted) - set(connected))
    print(f"compare_def: nets added {len(after.keys() - before.keys())}, removed {len(before.keys() - after.keys())}, "
          f"with changed pins {len(connected)}")
    print(f"compare_def: existing nets rerouted {len(rerouted)}, {len(unexplained)} of them with the same pins")
    for name in unexplained:
        print(f"compare_def: rerouted with the same pins: {name}")

    for fault in faults:
        print(f"compare_def: FAIL {fault}")
    print(f"compare_def: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
