#!/usr/bin/env python3
"""Image at the mirror frequency about 1.125 GHz, with and without the I/Q alignment stage."""

import numpy as np

import dtx_model as dm
import spectrum as sp

TAPS = 23
STEPS = 1 << 18
SETTLE = 4096
AMPLITUDE = 0.5


def coherent_offset(offset_hz):
    """Offset whose tone falls on an FFT bin of the pulse stream."""
    grain = (1 << 25) // STEPS
    fcw = int(round(offset_hz * (1 << 24) / dm.BB_RATE / grain)) * grain
    return fcw * dm.BB_RATE / (1 << 24)


def predicted(offset_hz, aligned):
    """Image ratio from the two paths' delays alone, with Q sent one pulse after I."""
    omega = -2 * np.pi * offset_hz / dm.BB_RATE
    taps = np.arange(len(dm.ALIGN_H))
    path_i = np.sum(dm.ALIGN_H * np.exp(-1j * omega * taps)) / 65536 if aligned else np.exp(-5j * omega)
    path_q = np.exp(-1j * omega * (5 + 1 / 8))
    return 20 * np.log10(abs(path_i - path_q) / abs(path_i + path_q))


def main():
    table = dm.intended_table()
    cases = [(coherent_offset(f), aligned) for f in (200e6, -200e6, 100e6) for aligned in (False, True)]
    samples = (STEPS + SETTLE) // 2
    i = np.full(samples, int(AMPLITUDE * 32767), dtype=np.int64)
    q = np.zeros(samples, dtype=np.int64)
    gap = np.zeros(samples, dtype=bool)

    u, a, a2 = [], [], []
    for offset, aligned in cases:
        plan = dm.make_plan(offset)
        fcw, phase, gain, _ = dm.plan_per_sample(samples, plan, [])
        ai, aq = dm.align(*dm.nco_mixer(i, q, gap, fcw, phase, gain, table), enabled=aligned)
        u.append(np.stack((dm.interpolate(ai, TAPS) >> 8, dm.interpolate(aq, TAPS) >> 8)))
        a += [dm.notch_coefficients(dm.plan_fields(plan)[3])[0]] * 2
        a2 += [dm.notch_coefficients(dm.plan_fields(plan)[3])[1]] * 2
    y, _ = dm.bp4_run(np.concatenate(u), np.array(a)[:, None], np.array(a2)[:, None])
    b, _ = dm.bp2_run(1024 * y, np.array(a)[:, None], np.array(a2)[:, None])

    rows = []
    for index, (offset, aligned) in enumerate(cases):
        stream = dm.pulse_stream(b[2 * index, SETTLE:], b[2 * index + 1, SETTLE:])
        spectrum = sp.Spectrum(stream, dm.PULSE_RATE)
        wanted = spectrum.tone(dm.DSM_RATE + offset)
        image = spectrum.tone(dm.DSM_RATE - offset)
        floor = spectrum.band(dm.DSM_RATE - offset - 1e6, dm.DSM_RATE - offset + 1e6,
                              exclude=[dm.DSM_RATE - offset])
        floor_per_lobe = floor * (2 * sp.LOBE + 1) / (2e6 / (dm.PULSE_RATE / spectrum.count))
        rows.append([
            f"{offset / 1e6:+.3f}", "yes" if aligned else "no",
            f"{sp.db(image / wanted):.1f}", f"{predicted(offset, aligned):.1f}",
            f"{sp.db(floor_per_lobe / wanted):.1f}",
        ])
    sp.write_table(
        "iq_image", "python3 model/iq_image.py",
        ["Offset (MHz)", "Alignment", "Image (dBc)", "Predicted from the delays (dBc)",
         "Noise near the image, same width (dBc)"],
        rows)


if __name__ == "__main__":
    main()
