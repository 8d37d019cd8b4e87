#!/usr/bin/env python3
# Measured saving of release 1.4's clock-gate groups: the same groups in two
# sign-off power runs, release 1.3's and release 1.4's, over the same window

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import groups  # noqa: E402


def group_power(run, names, group):
    total = 0.0
    for channel in groups.CHANNELS:
        for instance in groups.members(group, channel, run, names):
            total += run["rows"][instance]["total"]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off folder of release 1.3's run")
    parser.add_argument("after", help="sign-off folder of release 1.4's run")
    parser.add_argument("--spare-map", help="release 1.3's spare map, for the flops that the fix took over")
    arguments = parser.parse_args()

    before = groups.read_run(arguments.before)
    after = groups.read_run(arguments.after)
    if abs(before["figures"]["workload_ns"] - after["figures"]["workload_ns"]) > 0.01:
        groups.fail("the runs count %.3f and %.3f ns" % (before["figures"]["workload_ns"],
                                                           after["figures"]["workload_ns"]))
    names_before = groups.register_names(before["rows"], groups.read_spares(arguments.spare_map))
    names_after = groups.register_names(after["rows"], {})

    print("%-30s %10s %10s %10s" % ("group", "1.3 mW", "1.4 mW", "saving mW"))
    counted_before = 0.0
    counted_after = 0.0
    for group in groups.GROUPS:
        power_before = group_power(before, names_before, group)
        power_after = group_power(after, names_after, group)
        counted_before += power_before
        counted_after += power_after
        print("%-30s %10.3f %10.3f %10.3f" % (group["name"], 1e3 * power_before, 1e3 * power_after,
                                              1e3 * (power_before - power_after)))

    # What the groups leave: the gates themselves, the trees and the rest
    gates = sum(row["total"] for instance, row in after["rows"].items()
                if ".u_gate_" in instance and row["cell"].startswith("ICG"))
    rest_before = sum(row["total"] for row in before["rows"].values()) - counted_before
    rest_after = sum(row["total"] for row in after["rows"].values()) - counted_after - gates
    print("%-30s %10.3f %10.3f %10.3f" % ("clock gates", 0.0, 1e3 * gates, -1e3 * gates))
    print("%-30s %10.3f %10.3f %10.3f" % ("everything else", 1e3 * rest_before, 1e3 * rest_after,
                                          1e3 * (rest_before - rest_after)))
    power_before = before["figures"]["power_mw"]
    power_after = after["figures"]["power_mw"]
    print("power_mw %.3f before, %.3f after, saving %.3f mW, %.2f%% of 1.3's figure"
          % (power_before, power_after, power_before - power_after, 100.0 * power_after / power_before))


if __name__ == "__main__":
    main()
