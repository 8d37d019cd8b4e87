#!/usr/bin/env python3
"""Largest tone each modulator stage takes at each offset without overload clears or loss of stability."""

import numpy as np

import dtx_model as dm
import spectrum as sp

OFFSETS = [0.0, 50e6, 100e6, 150e6, 200e6]
STEPS = 60000
TONE_SPACING = 1e6

# A run counts as unstable once its in-band error is 10 dB above the small-signal value
# or a state register has reached its wrap limit
UNSTABLE_DB = 10.0
BAND = 5e6

STAGE4_AMPLITUDES = np.arange(0.25, 8.0001, 0.125)
STAGE2_AMPLITUDES = np.arange(0.5, 16.0001, 0.25)


def sweep(amplitudes):
    grid = [(f, amp) for f in OFFSETS for amp in amplitudes]
    coefficients = np.array([dm.notch_coefficients(dm.plan_fields(dm.make_plan(f))[3]) for f, _ in grid])
    inputs = np.stack([sp.tone(amp, f + TONE_SPACING, dm.DSM_RATE, STEPS, phase=0.3) for f, amp in grid])
    return grid, coefficients[:, :1], coefficients[:, 1:], inputs


def inband_error(grid, outputs, inputs):
    levels = []
    for (offset, _), output, source in zip(grid, outputs, inputs):
        spectrum = sp.Spectrum(output - source, dm.DSM_RATE)
        error = spectrum.band(max(offset - BAND, 0.0), offset + BAND, exclude=[offset + TONE_SPACING])
        levels.append(sp.db(error / 1024.0 ** 2))
    return np.array(levels)


def summarize(amplitudes, error_db, clears, longest, wrapped):
    rows = []
    shape = (len(OFFSETS), len(amplitudes))
    error_db, clears, longest, wrapped = (np.reshape(v, shape) for v in (error_db, clears, longest, wrapped))
    for index, offset in enumerate(OFFSETS):
        unstable = (error_db[index] > error_db[index, 0] + UNSTABLE_DB) | wrapped[index]
        first_unstable = np.flatnonzero(unstable)
        stable_top = amplitudes[first_unstable[0] - 1] if len(first_unstable) else amplitudes[-1]
        first_clear = np.flatnonzero(clears[index])
        clear_top = amplitudes[first_clear[0] - 1] if len(first_clear) else amplitudes[-1]
        rows.append([
            f"{offset / 1e6:.0f}",
            f"{clear_top:.3f}" + ("" if len(first_clear) else " (no clear)"),
            f"{stable_top:.3f}" + ("" if len(first_unstable) else " (all)"),
            f"{20 * np.log10(stable_top / 4.0):+.1f}",
            f"{error_db[index, 0]:.1f}",
            f"{int(longest[index].max())}",
        ])
    return rows


HEADER = ["Offset (MHz)", "No overload clear up to (units)", "Stable up to (units)",
          "Stable up to (dB re amplitude 4)", "Small-signal in-band error (dB re 1 unit squared)",
          "Longest over run (steps)"]


def main():
    command = "python3 model/stable_range.py"

    grid, a, a2, u = sweep(STAGE4_AMPLITUDES)
    y, stats4 = dm.bp4_run(u, a, a2, track=True)
    wrapped = (stats4["peak_x1h"] >= 32767) | (stats4["peak_x1"] >= 32767)
    rows = summarize(STAGE4_AMPLITUDES, inband_error(grid, 1024 * y, u), stats4["clears"],
                     stats4["longest_over"], wrapped)
    sp.write_table("stable_range_bp4", command, HEADER, rows)

    # The second stage in the cascade, driven by the first stage's levels
    b, stats2 = dm.bp2_run(1024 * y, a, a2, track=True)
    wrapped |= (stats2["peak_xh"] >= 131071) | (stats2["peak_x"] >= 131071)
    rows = summarize(STAGE4_AMPLITUDES, inband_error(grid, 1024 * b, u), stats4["clears"] + stats2["clears"],
                     np.maximum(stats4["longest_over"], stats2["longest_over"]), wrapped)
    sp.write_table("stable_range_cascade", command, HEADER, rows)

    grid, a, a2, w = sweep(STAGE2_AMPLITUDES)
    b, stats2 = dm.bp2_run(w, a, a2, track=True)
    wrapped = (stats2["peak_xh"] >= 131071) | (stats2["peak_x"] >= 131071)
    rows = summarize(STAGE2_AMPLITUDES, inband_error(grid, 1024 * b, w), stats2["clears"],
                     stats2["longest_over"], wrapped)
    sp.write_table("stable_range_bp2", command, HEADER, rows)


if __name__ == "__main__":
    main()
