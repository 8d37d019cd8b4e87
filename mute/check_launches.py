#!/usr/bin/env python3
"""OVERLOAD_MUTE's launching spare flops, as the spare map, the sign-off configuration and make name them."""

import argparse
import json
import re
import sys
import tomllib

LAUNCHES = ("u_node.overload_mute", "u_bb_ctrl.load_mute")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("spares", nargs="+", help="the spare flops that make names")
    arguments = parser.parse_args()

    try:
        cells = json.load(open(arguments.map))["cells"]
        config = tomllib.load(open(arguments.config, "rb"))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: check_launches: cannot read the inputs ({error})")
        return 1
    from_map = sorted(c["spare"] for c in cells if c["kind"] == "flop"
                      and any(c["function"].endswith(name) for name in LAUNCHES))
    qualified = set()
    for entry in config.get("crossing", []):
        if entry.get("scheme") == "qualified":
            qualified.update(name for name in entry.get("from", []) if re.match(r"^spare_\d+_flop_", name))
    problems = []
    if len(from_map) != 2 * len(LAUNCHES):
        problems.append(f"the spare map gives {len(from_map)} launching flops, not {2 * len(LAUNCHES)}")
    if sorted(arguments.spares) != from_map:
        problems.append(f"make names {sorted(arguments.spares)}, the spare map {from_map}")
    if sorted(qualified) != from_map:
        problems.append(f"the configuration's crossings name {sorted(qualified)}, the spare map {from_map}")
    if problems:
        for problem in problems:
            print(f"FAIL: check_launches: {problem}")
        return 1
    print(f"PASS: check_launches: {', '.join(from_map)} in the spare map, the crossings and the layout check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
