#!/usr/bin/env python3
# Expected saving of release 1.4's clock-gate groups, from the per-instance
# power of release 1.3's sign-off power runs

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import tomllib

PERIOD_NS = {"clk_bb": 1.6666, "clk_dsm": 0.8333, "clk_ring": 10.0}
CHANNELS = ("a", "b")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CONTROLLER_GATES = {"clk_bb": "u_occ_bb.u_gate.u_icg", "clk_dsm": "u_occ_dsm.u_gate.u_icg"}
FLOP_CELL = re.compile(r"^(DFF|SDF)[HL]\w*_ASAP7_75t_\w+$")


def fail(message):
    print("GROUPS FAIL: " + message)
    sys.exit(1)


# Assumptions
# - A macro's internal power is its clock pins' energy, 1.345 pJ per edge on
#   every pin, so a register file's two clock pins share it by edge rate. The
#   signal pins' few microwatts are treated alike.
# - A held register's internal power is its clock pin's. Its scan input may
#   still toggle behind a chain neighbour, which this counts as saved.
# - While a channel streams from the DFE in 1.4: no playback bank is enabled,
#   the sine table is enabled every cycle, the FIFO is written every clk_bb
#   cycle and read every second clk_dsm cycle, the band-plan SRAM is idle, the
#   register groups hold and the datapath gates stay open.
# - While the channels are off every gate is closed. Table loads and ring
#   accesses open one for a few cycles, which is not counted.
# - The off part of a whole run is its energy less the window's: the window's
#   power times the window's share of the run.
# - One gate per group, channel and clock, one per playback bank, and one per
#   datapath unit. Each costs the power of the clock controller's gate on its
#   clock in the same run, scaled by period for clk_ring. That cell is an
#   ICGx5p33DC, larger than the ICGx1 of the RTL's clock_gate, so the cost is
#   high.
# - Net wiring and clock-tree buffers that a closed gate would also stop are
#   not counted as saved.

# Groups
# Macros give their clock pins as (clock, gated share while streaming).
# Register groups give patterns on register names below u_chan_X, and
# the units of the datapath take what the register groups leave.

def macro(name, instances, cell, pins, gates):
    return {"name": name, "kind": "macro", "instances": instances, "cell": cell, "pins": pins,
            "gates": gates}


def registers(name, clock, patterns, streaming_gated, excluded=()):
    return {"name": name, "kind": "registers", "patterns": patterns,
            "excluded": list(excluded), "pins": [(clock, streaming_gated)], "gates": 1}


HELD = 1.0
OPEN = 0.0

GROUPS = [
    macro("playback SRAMs", ["u_playback.u_play_ram%d.u_macro" % bank for bank in range(4)],
          "fakeram_256x64", [("clk_bb", 1.0)], 4),
    macro("sine tables", ["u_nco.u_sine_ram.u_macro"], "fakeram7_256x32", [("clk_bb", 0.0)], 1),
    macro("FIFO register files", ["u_fifo.u_fifo_ram.u_macro"], "fakeregfile_32x46",
          [("clk_bb", 0.0), ("clk_dsm", 0.5)], 2),
    macro("band-plan SRAMs", ["u_plan.u_plan_ram.u_macro"], "fakeram7_128x64", [("clk_ring", 1.0)], 1),
    registers("bb_ctrl command copy", "clk_bb",
              ["u_bb_ctrl.kind", "u_bb_ctrl.table_is_sine", "u_bb_ctrl.word", "u_bb_ctrl.table_address"], HELD),
    registers("bb_ctrl settings", "clk_bb",
              ["u_bb_ctrl.source", "u_bb_ctrl.playback_loop", "u_bb_ctrl.playback_start",
               "u_bb_ctrl.playback_end"], HELD),
    registers("bb_ctrl plan in force", "clk_bb",
              ["u_bb_ctrl.fcw", "u_bb_ctrl.phase", "u_bb_ctrl.gain", "u_bb_ctrl.tag"], HELD),
    registers("bb_ctrl square_upper", "clk_bb", ["u_bb_ctrl.square_upper"], HELD),
    registers("playback window and address", "clk_bb",
              ["u_playback.start_setting", "u_playback.end_setting", "u_playback.loop_setting",
               "u_playback.word_address"], HELD),
    registers("playback write staging", "clk_bb", ["u_playback.ram_wdata"], HELD),
    registers("sine write staging", "clk_bb", ["u_nco.ram_wdata"], HELD),
    registers("dsm_ctrl coefficients", "clk_dsm",
              ["u_dsm_ctrl.active", "u_dsm_ctrl.pending", "u_dsm_ctrl.stage2_active", "u_dsm_ctrl.run_invert",
               "u_dsm_ctrl.run_mute"], HELD),
    registers("ring readback", "clk_ring", ["u_node.readback"], HELD),
    registers("datapath: DFE samples", "clk_bb", ["u_dfe.sample_*"], OPEN),
    registers("datapath: playback", "clk_bb", ["u_playback.*"], OPEN,
              ["u_playback.start_setting", "u_playback.end_setting", "u_playback.loop_setting",
               "u_playback.word_address", "u_playback.ram_wdata"]),
    registers("datapath: NCO", "clk_bb", ["u_nco.*"], OPEN, ["u_nco.ram_wdata"]),
    registers("datapath: mixer", "clk_bb", ["u_mixer.*"], OPEN),
    registers("datapath: alignment", "clk_bb", ["u_align.*"], OPEN),
    registers("datapath: dsm_ctrl", "clk_dsm",
              ["u_dsm_ctrl.tag", "u_dsm_ctrl.switch_delay", "u_dsm_ctrl.muted", "u_dsm_ctrl.underflow_last"], OPEN),
]


# Inputs

def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            fail("no %s" % path)
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    for figure in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(figure), (int, float)):
            fail("%s gives no %s" % (report_path, figure))
    rows = {}
    with open(table_path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail("%s: header %s, expected %s" % (table_path, header, COLUMNS))
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail("%s line %d: %d fields" % (table_path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s line %d: unreadable power %s" % (table_path, number, fields[2:]))
            if fields[0] in rows:
                fail("%s line %d: %s listed twice" % (table_path, number, fields[0]))
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        fail("%s lists no instance" % table_path)
    return {"folder": folder, "figures": figures, "rows": rows}


def read_spares(path):
    if not path:
        return {}
    if not os.path.isfile(path):
        fail("no spare map %s" % path)
    with open(path) as handle:
        cells = json.load(handle).get("cells", [])
    return {cell["spare"]: cell["function"] for cell in cells if cell.get("kind") == "flop"}


def read_macro_mw(path):
    if not os.path.isfile(path):
        fail("no limits file %s" % path)
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("macro_mw", {})


# Register names
# A register bit is a flop named NAME[BITS]$_KIND_; a spare flop that the
# 1.3 fix took over is named by the function that the spare map gives it.

def register_names(rows, spares):
    names = {}
    for instance, row in rows.items():
        if not FLOP_CELL.match(row["cell"]):
            continue
        if instance in spares:
            names[instance] = spares[instance]
        elif "$_" in instance:
            names[instance] = re.sub(r"(\[\d+\])+$", "", instance[:instance.index("$_")])
    return names


def members(group, channel, run, names):
    prefix = "u_chan_%s." % channel
    if group["kind"] == "macro":
        found = []
        for suffix in group["instances"]:
            instance = prefix + suffix
            row = run["rows"].get(instance)
            if row is None:
                fail("%s: no macro %s in %s" % (group["name"], instance, run["folder"]))
            if row["cell"] != group["cell"]:
                fail("%s: %s is a %s, not a %s" % (group["name"], instance, row["cell"], group["cell"]))
            found.append(instance)
        return found
    found = set()
    for pattern in group["patterns"]:
        matched = {instance for instance, name in names.items() if fnmatch.fnmatchcase(name, prefix + pattern)}
        if not matched:
            fail("%s: pattern %s%s matches no register in %s" % (group["name"], prefix, pattern, run["folder"]))
        found |= matched
    for pattern in group["excluded"]:
        found = {instance for instance in found if not fnmatch.fnmatchcase(names[instance], prefix + pattern)}
    if not found:
        fail("%s: nothing left in %s after the exclusions" % (group["name"], prefix))
    return sorted(found)


# Gate cost per clock, in W

def gate_costs(run):
    costs = {}
    for clock, instance in CONTROLLER_GATES.items():
        row = run["rows"].get(instance)
        if row is None or not row["cell"].startswith("ICG"):
            fail("no clock gate %s in %s" % (instance, run["folder"]))
        costs[clock] = row["total"]
    costs["clk_ring"] = costs["clk_bb"] * PERIOD_NS["clk_bb"] / PERIOD_NS["clk_ring"]
    return costs


def pin_shares(pins):
    rates = [1.0 / PERIOD_NS[clock] for clock, _ in pins]
    return [rate / sum(rates) for rate in rates]


# Table

def evaluate(run, window, spares, macro_mw):
    share = window["figures"]["workload_ns"] / run["figures"]["workload_ns"]
    if not 0.0 < share <= 1.0:
        fail("window of %.3f ns against a run of %.3f ns" % (window["figures"]["workload_ns"],
                                                             run["figures"]["workload_ns"]))
    run_names = register_names(run["rows"], spares)
    window_names = register_names(window["rows"], spares)
    costs = gate_costs(run)
    taken = {}
    table = []
    fixed_w = 0.0
    for group in GROUPS:
        instances = []
        for channel in CHANNELS:
            instances += members(group, channel, run, run_names)
            if window is not run:
                members(group, channel, window, window_names)
        for instance in instances:
            if instance in taken:
                fail("%s is in both %s and %s" % (instance, taken[instance], group["name"]))
            taken[instance] = group["name"]
        missing = [instance for instance in instances if instance not in window["rows"]]
        if missing:
            fail("%s: %d instances, %s first, are not in %s" % (group["name"], len(missing), missing[0],
                                                                 window["folder"]))
        now = sum(run["rows"][instance]["total"] for instance in instances)
        internal = sum(run["rows"][instance]["internal"] for instance in instances)
        switching = sum(run["rows"][instance]["switching"] for instance in instances)
        streaming = share * sum(window["rows"][instance]["internal"] for instance in instances)
        off = internal - streaming
        if off < -1e-9 - 1e-3 * internal:
            fail("%s: the window's internal power exceeds the run's" % group["name"])
        off = max(off, 0.0)
        saving = 0.0
        for (clock, streaming_gated), pin_share in zip(group["pins"], pin_shares(group["pins"])):
            saving += pin_share * (off + streaming * streaming_gated)
        gates = group["gates"] * len(CHANNELS)
        gate_w = sum(costs[clock] for clock, _ in group["pins"]) * gates / len(group["pins"])
        if group["kind"] == "macro":
            fixed_w += macro_mw.get(group["cell"], 0.0) * 1e-3 * len(instances)
        table.append({"name": group["name"], "count": len(instances), "now": now, "internal": internal,
                      "switching": switching, "gates": gates, "gate_w": gate_w, "saving": saving - gate_w})
    return share, table, fixed_w


def show(title, run, share, table, fixed_w, goal):
    milli = 1e3
    print(title)
    print("%-30s %9s %10s %10s %10s %6s %9s %10s" % ("group", "instances", "now mW", "internal", "switching",
                                                    "gates", "gates mW", "saving mW"))
    for line in table:
        print("%-30s %9d %10.3f %10.3f %10.3f %6d %9.4f %10.3f" % (
            line["name"], line["count"], line["now"] * milli, line["internal"] * milli,
            line["switching"] * milli, line["gates"], line["gate_w"] * milli, line["saving"] * milli))
    grouped = sum(line["now"] for line in table)
    saving = sum(line["saving"] for line in table)
    power_mw = run["figures"]["power_mw"]
    listed = sum(row["total"] for row in run["rows"].values()) + fixed_w
    print("%-30s %9d %10.3f %43s %10.3f" % ("all groups", sum(line["count"] for line in table), grouped * milli,
                                            "", saving * milli))
    print("run: %s, %.3f ns, %.2f%% of it streaming" % (run["folder"], run["figures"]["workload_ns"], 100 * share))
    print("power_mw %.3f (instances %.3f, fixed macro power %.3f, which gating keeps)" % (
        power_mw, (listed - fixed_w) * milli, fixed_w * milli))
    if abs(listed * milli - power_mw) > 1e-3 * power_mw:
        fail("the instances and the fixed macro power give %.3f mW, the report %.3f mW" % (listed * milli, power_mw))
    expected = power_mw - saving * milli
    print("expected saving %.3f mW, expected 1.4 figure %.3f mW (%.2f%% of 1.3's)" % (
        saving * milli, expected, 100 * expected / power_mw))
    if goal:
        target = 0.85 * power_mw
        print("goal: 85%% of 1.3's windowed figure, %.3f mW: %s by %.3f mW" % (
            target, "met" if expected <= target else "missed", abs(target - expected)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--window")
    parser.add_argument("--spare-map", default="")
    parser.add_argument("--limits", default="signoff/rueda_dtx_g12.limits.toml")
    options = parser.parse_args()

    run = read_run(options.run)
    window = read_run(options.window) if options.window else run
    spares = read_spares(options.spare_map)
    macro_mw = read_macro_mw(options.limits)

    share, table, fixed_w = evaluate(run, window, spares, macro_mw)
    title = "streaming window" if window is run else "whole run, with the window of %s" % window["folder"]
    show(title, run, share, table, fixed_w, window is run)


if __name__ == "__main__":
    main()
