#!/usr/bin/env python3
"""Compare the testbench's SystemVerilog model with the Python model, nibble for nibble."""

import argparse
import pathlib
import subprocess
import sys

import numpy as np

import dtx_model as dm

ROOT = pathlib.Path(__file__).resolve().parent.parent
SAMPLES = 3000
SEED = 20240611
PLAN_OFFSETS = [-200e6, -100e6, -50e6, 0.0, 1e6, 50e6, 100e6, 150e6, 200e6]


def stimulus():
    rng = np.random.default_rng(SEED)
    i = rng.integers(-16384, 16384, SAMPLES)
    q = rng.integers(-16384, 16384, SAMPLES)
    gap = rng.random(SAMPLES) < 0.03

    # A gap sample carries random data bits, which the channel must ignore
    i[gap] = rng.integers(-32768, 32768, gap.sum())
    q[gap] = rng.integers(-32768, 32768, gap.sum())

    # Bursts at full scale, the second one at the highest gain
    i[400:700] = np.where(np.arange(300) % 2, 32767, -32768)
    i[1200:1500] = 32767
    q[1200:1500] = 32767
    start = dm.make_plan(100e6, phase=0, gain=512)
    switches = [(1000, dm.make_plan(200e6, phase=301, gain=1023)),
                (2000, dm.make_plan(-50e6, phase=1000, gain=400))]
    return i, q, gap, start, switches


def write_stimulus(path, taps, i, q, gap, start, switches, table):
    words = [taps, len(i), start, len(switches)]
    for sample, plan in switches:
        words += [sample, plan]
    words += [int(row) for row in table]
    words += [(int(g) << 32) | ((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF) for a, b, g in zip(i, q, gap)]
    path.write_text("".join(f"{word:016x}\n" for word in words))


def build(package, workdir):
    command = ["verilator", "--binary", "--timing", "-Wall", "-Wno-DECLFILENAME", "-j", "4",
               "--Mdir", str(workdir / "obj"), "--top-module", "model_harness",
               str(package), str(ROOT / "model" / "model_harness.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("FAIL: the harness did not build")
    return workdir / "obj" / "Vmodel_harness"


def run_harness(binary, path, overload_run):
    result = subprocess.run([str(binary), f"+stimulus={path}", f"+overload_run={overload_run}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("FAIL: the harness did not run")
    nibbles = []
    fields = {"ROW": [], "PLAN": []}
    for line in result.stdout.splitlines():
        if line.startswith("N "):
            nibbles += [int(c, 16) for c in line[2:].strip()]
        elif line.split()[0] in ("ROW", "PLAN"):
            fields[line.split()[0]].append(int(line.split()[1], 16))
        elif line.split()[0] in ("STEPS", "OVERLOAD", "COPY_ERRORS"):
            fields[line.split()[0]] = int(line.split()[1])
    for key in ("STEPS", "OVERLOAD", "COPY_ERRORS"):
        if key not in fields:
            sys.stdout.write(result.stdout)
            raise SystemExit(f"FAIL: no {key} line from the harness")
    return np.array(nibbles, dtype=np.int64), fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=str(ROOT / "tb" / "dtx_model_pkg.sv"))
    parser.add_argument("--workdir", default=str(ROOT / "build" / "model" / "check"))
    parser.add_argument("--taps", type=int, nargs="*", default=dm.LEGAL_TAPS)
    parser.add_argument("--overload-runs", type=int, nargs="*", default=[dm.OVERLOAD_RUN, 4],
                        help="the short run reaches the clear logic, which 64 never does here")
    args = parser.parse_args()

    workdir = pathlib.Path(args.workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    binary = build(pathlib.Path(args.package).resolve(), workdir)
    table = dm.intended_table()

    cases = [(taps, run) for taps in args.taps for run in args.overload_runs]
    failures = 0
    for taps, run in cases:
        i, q, gap, start, switches = stimulus()
        path = workdir / f"stimulus_{taps}.hex"
        write_stimulus(path, taps, i, q, gap, start, switches, table)
        sv, fields = run_harness(binary, path, run)
        py = dm.run_channel(taps, table, start, i, q, gap, switches, overload_run=run)

        expected = py["nibbles"]
        problems = []
        if len(sv) != len(expected) or fields["STEPS"] != len(expected):
            problems.append(f"{len(sv)} nibbles from the SV model, {len(expected)} from Python")
        else:
            differ = np.flatnonzero(sv != expected)
            if len(differ):
                problems.append(f"{len(differ)} nibbles differ, first at step {differ[0]}")
        if fields["OVERLOAD"] != py["overload_events"]:
            problems.append(f"overload events {fields['OVERLOAD']} against {py['overload_events']}")
        if fields["COPY_ERRORS"]:
            problems.append(f"the copy differs in {fields['COPY_ERRORS']} nibbles")
        if fields["ROW"] != [int(row) for row in table]:
            problems.append("sine_row differs")
        if fields["PLAN"] != [dm.make_plan(f, 301, 700) for f in PLAN_OFFSETS]:
            problems.append("make_plan differs")

        status = "FAIL" if problems else "PASS"
        print(f"{status} taps {taps}, overload run {run}: {len(sv)} steps, {fields['OVERLOAD']} overload clears"
              + ("" if not problems else ", " + "; ".join(problems)))
        failures += bool(problems)

    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
