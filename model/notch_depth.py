#!/usr/bin/env python3
"""Notch depth of each modulator stage with the coefficients that the hardware holds."""

import numpy as np

import dtx_model as dm
import spectrum as sp

OFFSETS = [0.0, 100e6, -100e6, 200e6, -200e6]
STEPS = 1 << 17
NOTCH_HALF_WIDTH = 1e6
TONE_SPACING = 30e6


def ntf4(a_code, a2_code, freq):
    """Noise transfer of the fourth-order stage as built, from q to y with u = 0."""
    a = a_code / 4096.0
    a2 = a2_code / 4096.0
    z = np.exp(-2j * np.pi * freq / dm.DSM_RATE)
    # unknowns X1H, x1, y
    matrix = np.array([
        [-1.0, 1.0, -a * z],
        [1.0 / z + 2 * a, (a2 + 2) * z + 2 * a * z ** 2 + z ** 3,
         -(7 * a / 4) * z ** 2 - (15 / 16) * z ** 3 + (5 * a2 / 4 - 1.5) * z],
        [0.0, -1.0, 1.0],
    ], dtype=complex)
    return np.linalg.solve(matrix, np.array([0, 0, 1], dtype=complex))[2]


def ntf2(a_code, a2_code, freq):
    """Noise transfer of the second-order stage as built, from q to b with w = 0."""
    a = a_code / 4096.0
    a2 = a2_code / 4096.0
    z = np.exp(-2j * np.pi * freq / dm.DSM_RATE)
    # unknowns XH, x, b
    matrix = np.array([
        [-1.0, 1.0, -a * z],
        [1.0 / z + a, z, (a2 - 1) * z],
        [0.0, -1.0, 1.0],
    ], dtype=complex)
    return np.linalg.solve(matrix, np.array([0, 0, 1], dtype=complex))[2]


def gain_db(value):
    return 20.0 * np.log10(max(abs(value), 1e-15))


def gain_text(value):
    return "exact zero" if abs(value) < 1e-12 else f"{gain_db(value):.1f}"


def deepest(function, a_code, a2_code, centre):
    grid = np.linspace(max(centre - 2e6, 0.0), centre + 2e6, 4001)
    gains = np.array([abs(function(a_code, a2_code, f)) for f in grid])
    return grid[np.argmin(gains)], gains.min()


def simulated_depth(errors, offsets, tones):
    depths = []
    for error, offset, tone in zip(errors, offsets, tones):
        spectrum = sp.Spectrum(error, dm.DSM_RATE)
        low = max(offset - NOTCH_HALF_WIDTH, 0.0)
        high = offset + NOTCH_HALF_WIDTH
        notch = spectrum.band(low, high, exclude=[tone]) / (high - low)
        whole = spectrum.band(0.0, dm.DSM_RATE / 2, exclude=[tone]) / (dm.DSM_RATE / 2)
        depths.append(sp.db(notch / whole))
    return depths


def bp4_unrounded(u, a_code, a2_code):
    """The fourth-order loop with the same coefficients and no rounding inside the loop filter."""
    a = a_code / 4096.0
    a2 = a2_code / 4096.0
    x1h, x1_1, x1_2, x1_3 = 0.0, 0.0, 0.0, 0.0
    u_1, u_2, u_3 = 0.0, 0.0, 0.0
    y_1, y_2, y_3 = 1.0, 1.0, 1.0
    y = np.empty(len(u))
    for m, um in enumerate(np.asarray(u) / 1024.0):
        x1 = x1h + a * y_1
        level = min(7.0, max(-7.0, 2.0 * np.floor((um + x1) / 2.0) + 1.0))
        following = (-a * um - (0.75 * a2 + 1.5) * u_1 - 1.75 * a * (u_2 - y_2) - 0.9375 * (u_3 - y_3)
                     - 2 * a * x1h - (1.25 * a2 - 1.5) * y_1 - (a2 + 2) * x1_1 - 2 * a * x1_2 - x1_3)
        x1h, x1_3, x1_2, x1_1 = following, x1_2, x1_1, x1
        u_3, u_2, u_1 = u_2, u_1, um
        y_3, y_2, y_1 = y_2, y_1, level
        y[m] = level
    return y


def bp2_unrounded(w, a_code, a2_code):
    a = a_code / 4096.0
    a2 = a2_code / 4096.0
    xh, x_1, w_1, b_1 = 0.0, 0.0, 0.0, 16.0
    b = np.empty(len(w))
    for m, wm in enumerate(np.asarray(w) / 1024.0):
        x = xh + a * b_1
        level = 16.0 if wm + x >= 0 else -16.0
        following = -a * wm - w_1 + b_1 - a * xh - a2 * b_1 - x_1
        xh, x_1, w_1, b_1 = following, x, wm, level
        b[m] = level
    return b


def main():
    coefficients = [dm.notch_coefficients(dm.plan_fields(dm.make_plan(f))[3]) for f in OFFSETS]
    a = np.array([c[0] for c in coefficients])[:, None]
    a2 = np.array([c[1] for c in coefficients])[:, None]
    centres = [abs(f) for f in OFFSETS]
    tones = [f + TONE_SPACING for f in centres]

    rows = []
    for index, offset in enumerate(OFFSETS):
        a_code, a2_code = coefficients[index]
        centre = centres[index]
        zero4, floor4 = deepest(ntf4, a_code, a2_code, centre)
        zero2, floor2 = deepest(ntf2, a_code, a2_code, centre)
        rows.append([
            f"{offset / 1e6:+.0f}", f"{a_code}", f"{a2_code}",
            gain_text(ntf4(a_code, a2_code, centre)),
            f"{gain_text(floor4)} at {zero4 / 1e6:.3f}",
            gain_text(ntf2(a_code, a2_code, centre)),
            f"{gain_text(floor2)} at {zero2 / 1e6:.3f}",
        ])
    sp.write_table(
        "notch_ntf", "python3 model/notch_depth.py",
        ["Offset (MHz)", "A", "A2",
         "Fourth-order NTF at offset (dB)", "Fourth-order minimum (dB at MHz)",
         "Second-order NTF at offset (dB)", "Second-order minimum (dB at MHz)"],
        rows)

    # Simulated noise density in the notch against the average over the band
    u = np.stack([sp.tone(0.5, f, dm.DSM_RATE, STEPS) for f in tones])
    y, _ = dm.bp4_run(u, a, a2)
    w = np.stack([sp.tone(2.0, f, dm.DSM_RATE, STEPS) for f in tones])
    b, _ = dm.bp2_run(w, a, a2)
    depth4 = simulated_depth(1024 * y - u, centres, tones)
    depth2 = simulated_depth(1024 * b - w, centres, tones)

    rows = []
    for index, offset in enumerate(OFFSETS):
        a_code, a2_code = coefficients[index]
        plain4 = simulated_depth([1024 * bp4_unrounded(u[index], a_code, a2_code) - u[index]],
                                 [centres[index]], [tones[index]])
        plain2 = simulated_depth([1024 * bp2_unrounded(w[index], a_code, a2_code) - w[index]],
                                 [centres[index]], [tones[index]])
        rows.append([f"{offset / 1e6:+.0f}", f"{depth4[index]:.1f}", f"{plain4[0]:.1f}",
                     f"{depth2[index]:.1f}", f"{plain2[0]:.1f}"])
    sp.write_table(
        "notch_noise", "python3 model/notch_depth.py",
        ["Offset (MHz)", "Fourth-order (dB)", "Fourth-order, unrounded loop (dB)",
         "Second-order (dB)", "Second-order, unrounded loop (dB)"],
        rows)


if __name__ == "__main__":
    main()
