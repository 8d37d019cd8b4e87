#!/usr/bin/env python3
"""In-band noise within +-5 MHz of the offset: the cascade against each stage alone."""

import numpy as np

import dtx_model as dm
import notch_depth
import spectrum as sp

OFFSETS = [0.0, 50e6, 100e6, 150e6, 200e6]
STEPS = 1 << 17
SETTLE = 2048
AMPLITUDE = 2.0
TONE_SPACING = 1e6
BAND = 5e6


def inband(output, source, offset):
    """Error power in the band against the tone's power, in dB."""
    tone = offset + TONE_SPACING
    error = sp.Spectrum(output - source, dm.DSM_RATE).band(max(offset - BAND, 0.0), offset + BAND, exclude=[tone])
    wanted = sp.Spectrum(source, dm.DSM_RATE).tone(tone)
    return sp.db(error / wanted)


def main():
    coefficients = np.array([dm.notch_coefficients(dm.plan_fields(dm.make_plan(f))[3]) for f in OFFSETS])
    a = coefficients[:, :1]
    a2 = coefficients[:, 1:]
    u = np.stack([sp.tone(AMPLITUDE, f + TONE_SPACING, dm.DSM_RATE, STEPS + SETTLE) for f in OFFSETS])

    y, _ = dm.bp4_run(u, a, a2)
    b, _ = dm.bp2_run(np.concatenate((1024 * y, u)), np.concatenate((a, a)), np.concatenate((a2, a2)))
    cascade = b[:len(OFFSETS)]
    alone = b[len(OFFSETS):]

    rows = []
    for index, offset in enumerate(OFFSETS):
        source = u[index, SETTLE:]
        a_code, a2_code = coefficients[index]
        unrounded = notch_depth.bp4_unrounded(u[index], a_code, a2_code)[SETTLE:]
        rows.append([
            f"{offset / 1e6:.0f}",
            f"{inband(1024 * cascade[index, SETTLE:], source, offset):.1f}",
            f"{inband(1024 * y[index, SETTLE:], source, offset):.1f}",
            f"{inband(1024 * unrounded, source, offset):.1f}",
            f"{inband(1024 * alone[index, SETTLE:], source, offset):.1f}",
        ])
    sp.write_table(
        "inband_noise", "python3 model/inband_noise.py",
        ["Offset (MHz)", "Cascade (dBc)", "Fourth-order stage alone (dBc)",
         "Fourth-order stage, unrounded loop (dBc)", "Second-order stage alone (dBc)"],
        rows)


if __name__ == "__main__":
    main()
