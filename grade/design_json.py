#!/usr/bin/env python3
"""Write a speed grade's design description: release 1.1's, with the grade's clock periods.

The periods come from the grade's constraints (periods.sdc), which are the one
place that holds them, converted from ps to ns. Only the two fast clocks and
the flow's constraints change; files, bench, resets and the rest stay 1.1's.
The file is written only when its content changes, so that a rebuild keeps
its date.
"""

import argparse
import json
import os
import re
import sys

FAST_CLOCKS = ("clk_dsm", "clk_bb")


def periods_ps(path):
    found = {}
    pattern = re.compile(r"^\s*set\s+(\w+)_period\s+([0-9.]+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = [clock for clock in FAST_CLOCKS if clock not in found]
    if missing:
        sys.exit(f"design_json: no period for {', '.join(missing)} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="release 1.1's design.json, in its patched copy")
    parser.add_argument("--periods", required=True, help="the grade's periods.sdc")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    periods = periods_ps(arguments.periods)
    seen = set()
    for clock in design["clocks"]:
        port = clock["port"]
        if port in periods:
            period_ns = round(periods[port] / 1000.0, 6)
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
            seen.add(port)
    if design["clocks"][0]["port"] != "clk_dsm" or not set(FAST_CLOCKS) <= seen:
        sys.exit("design_json: the design's clocks must start with clk_dsm and hold clk_bb")
    if not os.path.exists(arguments.sdc):
        sys.exit(f"design_json: {arguments.sdc} does not exist")
    design["flow"]["sdc"] = [arguments.sdc]

    text = json.dumps(design, indent=2) + "\n"
    if os.path.exists(arguments.output) and open(arguments.output).read() == text:
        return
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
