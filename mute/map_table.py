#!/usr/bin/env python3
"""Spare map of a fix as a reStructuredText table, for its run record."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spare_map")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what the map was written from, for the header")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        cells = json.load(open(arguments.spare_map))["cells"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"map_table: cannot read {arguments.spare_map} ({error})")
    order = {"flop": 0}
    cells = sorted(cells, key=lambda c: (order.get(c["kind"], 1), c["function"]))
    lines = [f".. Written by mute/map_table.py from the spare map of {arguments.source}; do not edit.", "",
             arguments.title, "=" * len(arguments.title), "",
             "Each row is one register or gate of the fix, the spare cell that plays it, its cluster",
             "and the Manhattan distance from the spare to the mean place of the pins that it joins.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Function", "     - Spare", "     - Cluster", "     - Distance (um)"]
    for cell in cells:
        function = cell["function"].replace("$", "\\$")
        lines += [f"   * - ``{function}``" if cell["kind"] == "flop" else f"   * - {function}",
                  f"     - ``{cell['spare']}``", f"     - {cell['cluster']}", f"     - {cell['distance_um']:.1f}"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"map_table: {len(cells)} rows into {arguments.output}")


if __name__ == "__main__":
    main()
