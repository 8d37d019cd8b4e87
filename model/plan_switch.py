#!/usr/bin/env python3
"""Largest modulator states through plan switches, over a million steps of the whole channel."""

import numpy as np

import dtx_model as dm
import spectrum as sp

SAMPLES = 500000
TAPS = 23
TONE = 1e6
AMPLITUDES = [0.5, 0.9]

SCENARIOS = {
    "100 to 200 MHz": (100e6, [(250000, 200e6)]),
    "100 MHz to 0": (100e6, [(250000, 0.0)]),
    "five switches": (100e6, [(80000, 200e6), (160000, 0.0), (240000, -200e6), (320000, 50e6), (400000, -100e6)]),
}


def chain_inputs(amplitude, start_offset, switches):
    n = np.arange(SAMPLES)
    i = np.round(amplitude * 32767 * np.cos(2 * np.pi * TONE / dm.BB_RATE * n)).astype(np.int64)
    q = np.round(amplitude * 32767 * np.sin(2 * np.pi * TONE / dm.BB_RATE * n)).astype(np.int64)
    start = dm.make_plan(start_offset)
    plans = [(t, dm.make_plan(f)) for t, f in switches]
    gap = np.zeros(SAMPLES, dtype=bool)
    fcw, phase, gain, _ = dm.plan_per_sample(SAMPLES, start, plans)
    oi, oq = dm.nco_mixer(i, q, gap, fcw, phase, gain, dm.intended_table())
    ai, aq = dm.align(oi, oq)
    zi = dm.interpolate(ai, TAPS)
    zq = dm.interpolate(aq, TAPS)
    a, a2 = dm.coefficients_per_step(len(zi), TAPS, start, plans)
    return np.stack((zi >> 8, zq >> 8)), a, a2


def main():
    cases = [(name, amplitude) for name in SCENARIOS for amplitude in AMPLITUDES]
    u, a, a2 = [], [], []
    for name, amplitude in cases:
        path_u, path_a, path_a2 = chain_inputs(amplitude, *SCENARIOS[name])
        u.append(path_u)
        a += [path_a, path_a]
        a2 += [path_a2, path_a2]
    u = np.concatenate(u)
    y, stats4 = dm.bp4_run(u, np.stack(a), np.stack(a2), track=True)
    _, stats2 = dm.bp2_run(1024 * y, np.stack(a), np.stack(a2), track=True)

    def worst(values, index):
        return int(max(values[2 * index], values[2 * index + 1]))

    rows = []
    for index, (name, amplitude) in enumerate(cases):
        rows.append([
            name, f"{amplitude:.1f}",
            f"{worst(stats4['peak_x1h'], index)}", f"{worst(stats4['peak_x1'], index)}",
            f"{worst(stats4['peak_u_plus_x1h'], index)}", f"{worst(stats4['peak_vq'], index)}",
            f"{worst(stats2['peak_xh'], index)}", f"{worst(stats2['peak_x'], index)}",
            f"{worst(stats2['peak_w_plus_xh'], index)}",
            f"{worst(stats4['steps_x1h_above_half'], index)}",
            f"{worst(stats4['clears'], index) + worst(stats2['clears'], index)}",
        ])
    rows.append(["Wrap or range limit", "", "32768", "32768", "32768", "2048", "131072", "131072", "131072", "", ""])
    sp.write_table(
        "plan_switch", "python3 model/plan_switch.py",
        ["Plans", "Input (full scale)", "abs X1H", "abs x1", "abs (u + X1H)", "abs vq",
         "abs XH", "abs x", "abs (w + XH)", "Steps with abs X1H of 16384 or more", "Overload clears"],
        rows)


if __name__ == "__main__":
    main()
