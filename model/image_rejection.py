#!/usr/bin/env python3
"""Half-band image rejection at +-200 MHz for every legal tap count, measured through the channel."""

import numpy as np

import dtx_model as dm
import spectrum as sp

STEPS = 1 << 16
SETTLE = 4096
AMPLITUDE = 0.5
OFFSETS = [200e6, -200e6]

# Worst stop-band gain stated with the coefficients
STATED_STOP_BAND = {19: -47.5, 23: -52.9, 27: -59.2, 31: -68.5, 35: -76.3, 39: -84.0, 43: -92.6}


def coherent_offset(offset_hz):
    grain = (1 << 25) // STEPS
    fcw = int(round(offset_hz * (1 << 24) / dm.BB_RATE / grain)) * grain
    return fcw * dm.BB_RATE / (1 << 24)


def response(taps, freq):
    """Gain of the interpolator at its output rate, 2 in the pass band."""
    omega = 2 * np.pi * np.asarray(freq) / dm.DSM_RATE
    total = np.ones_like(omega, dtype=float)
    for index, g in enumerate(dm.HB_G[taps], start=1):
        total = total + 2 * g / 65536 * np.cos((2 * index - 1) * omega)
    return np.abs(total)


def main():
    table = dm.intended_table()
    cases = [(taps, coherent_offset(f)) for taps in dm.LEGAL_TAPS for f in OFFSETS]
    samples = (STEPS + SETTLE) // 2
    i = np.full(samples, int(AMPLITUDE * 32767), dtype=np.int64)
    q = np.zeros(samples, dtype=np.int64)
    gap = np.zeros(samples, dtype=bool)

    z_images, u, a, a2 = [], [], [], []
    for taps, offset in cases:
        plan = dm.make_plan(offset)
        fcw, phase, gain, _ = dm.plan_per_sample(samples, plan, [])
        ai, aq = dm.align(*dm.nco_mixer(i, q, gap, fcw, phase, gain, table))
        zi = dm.interpolate(ai, taps)
        zq = dm.interpolate(aq, taps)
        spectrum = sp.Spectrum((zi + 1j * zq)[SETTLE:], dm.DSM_RATE, complex_input=True)
        wanted = -offset
        image = wanted + dm.BB_RATE if wanted < 0 else wanted - dm.BB_RATE
        z_images.append(sp.db(spectrum.tone(image) / spectrum.tone(wanted)))
        u.append(np.stack((zi >> 8, zq >> 8)))
        coefficient_a, coefficient_a2 = dm.notch_coefficients(dm.plan_fields(plan)[3])
        a += [coefficient_a] * 2
        a2 += [coefficient_a2] * 2

    y, _ = dm.bp4_run(np.concatenate(u), np.array(a)[:, None], np.array(a2)[:, None])
    b, _ = dm.bp2_run(1024 * y, np.array(a)[:, None], np.array(a2)[:, None])

    rows = []
    for index, (taps, offset) in enumerate(cases):
        bi = b[2 * index, SETTLE:]
        bq = b[2 * index + 1, SETTLE:]
        spectrum = sp.Spectrum(dm.pulse_stream(bi, bq), dm.PULSE_RATE)
        wanted = dm.DSM_RATE + offset
        image = dm.DSM_RATE + offset - dm.BB_RATE if offset > 0 else dm.DSM_RATE + offset + dm.BB_RATE
        pulse_image = sp.db(spectrum.tone(image) / spectrum.tone(wanted))
        stop = np.linspace(362.5e6, 562.5e6, 2001)
        rows.append([
            f"{taps}", f"{offset / 1e6:+.3f}",
            f"{20 * np.log10(response(taps, dm.BB_RATE - abs(offset)) / response(taps, abs(offset))):.1f}",
            f"{z_images[index]:.1f}",
            f"{pulse_image:.1f}",
            f"{20 * np.log10(response(taps, stop).max() / 2):.1f}",
            f"{STATED_STOP_BAND[taps]:.1f}",
        ])
    sp.write_table(
        "image_rejection", "python3 model/image_rejection.py",
        ["Taps", "Offset (MHz)", "Filter alone (dBc)", "Channel to modulator input (dBc)",
         "Pulse stream at the image frequency, noise-limited (dBc)", "Worst stop band from the coefficients (dB)",
         "Stop band as stated (dB)"],
        rows)


if __name__ == "__main__":
    main()
