#!/usr/bin/env python3
"""Copy a netlist with some clock gates taken out, their clocks passed through, for the equivalence of the others."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--open", action="append", default=[], metavar="REGEX",
                        help="gates to take out, by the name of the wrapper instance")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    patterns = [re.compile(pattern) for pattern in arguments.open]
    cell = re.compile(r"(ICGx\w+\s+\\(\S+)\.u_icg\s*\((.*?)\);)", re.S)
    opened = []
    kept = []

    def replace(match):
        whole, gate, pins = match.group(1), match.group(2), match.group(3)
        if not any(pattern.search(gate) for pattern in patterns):
            kept.append(gate)
            return whole
        clock = re.search(r"\.CLK\(\s*([^()]*?)\s*\)", pins)
        gated = re.search(r"\.GCLK\(\s*([^()]*?)\s*\)", pins)
        if not clock or not gated:
            sys.exit(f"open_gates: no CLK or GCLK pin on {gate}")
        opened.append(gate)
        return f"assign {gated.group(1)} = {clock.group(1)};"

    text = cell.sub(replace, text)
    for pattern in patterns:
        if not any(pattern.search(gate) for gate in opened):
            sys.exit(f"open_gates: no gate matches {pattern.pattern}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"open_gates: {len(opened)} gates taken out, {len(kept)} left as they are")
    for gate in kept:
        print(f"open_gates: gated {gate}")


if __name__ == "__main__":
    main()
