"""Bit-exact reference model of one Rueda-DTX channel."""

import math

import numpy as np

BB_RATE = 562.5e6
DSM_RATE = 1.125e9
PULSE_RATE = 4.5e9

Q_DELAY = 5
ALIGN_H = np.array([-58, 317, -947, 2338, -6055, 63343, 9049, -3633, 1728, -764, 268, -50],
                   dtype=np.int64)

HB_G = {
    19: [40867, -11594, 4917, -1930, 508],
    23: [40996, -11859, 5285, -2317, 837, -174],
    27: [41088, -12081, 5593, -2641, 1113, -364, 60],
    31: [41145, -12264, 5849, -2914, 1351, -536, 158, -21],
    35: [41205, -12416, 6063, -3145, 1559, -693, 257, -69, 7],
    39: [41261, -12582, 6300, -3404, 1796, -878, 379, -135, 34, -3],
    43: [41298, -12683, 6446, -3568, 1953, -1008, 473, -193, 64, -15, 1],
}
LEGAL_TAPS = sorted(HB_G)

OVERLOAD_RUN = 64


def hb_k(taps):
    return (taps + 1) // 4


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# Plans and tables

def make_plan(offset_hz, phase=0, gain=512):
    fcw = round_half_away(offset_hz * 16777216.0 / BB_RATE)
    offset = fcw * BB_RATE / 16777216.0
    a20 = round_half_away(-2.0 * math.cos(2.0 * math.pi * offset / DSM_RATE) * 262144.0)
    a20 = max(-(1 << 19), min((1 << 19) - 1, a20))
    return ((fcw & 0xFFFFFF) << 40) | ((phase & 0x3FF) << 30) | ((gain & 0x3FF) << 20) | (a20 & 0xFFFFF)


def plan_fields(plan):
    fcw = wrap((plan >> 40) & 0xFFFFFF, 24)
    phase = (plan >> 30) & 0x3FF
    gain = (plan >> 20) & 0x3FF
    a20 = wrap(plan & 0xFFFFF, 20)
    return int(fcw), int(phase), int(gain), int(a20)


def notch_coefficients(a20):
    a = int(saturate((a20 + 32) >> 6, 14))
    return a, (a * a + 2048) >> 12


def sine_row(k):
    sine = round_half_away(32767.0 * math.sin(2.0 * math.pi * k / 1024.0))
    cosine = round_half_away(32767.0 * math.cos(2.0 * math.pi * k / 1024.0))
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


def intended_table():
    return np.array([sine_row(k) for k in range(256)], dtype=np.int64)


# clk_bb side

def plan_per_sample(count, start_plan, switches):
    """FCW, PHASE, GAIN and tag of every sample, with the switches as a list of (t, plan)."""
    fcw = np.empty(count, dtype=np.int64)
    phase = np.empty(count, dtype=np.int64)
    gain = np.empty(count, dtype=np.int64)
    tag = np.zeros(count, dtype=np.int64)
    edges = [(0, start_plan)] + sorted(switches)
    for index, (first, plan) in enumerate(edges):
        last = edges[index + 1][0] if index + 1 < len(edges) else count
        fcw[first:last], phase[first:last], gain[first:last], _ = plan_fields(plan)
        tag[first:last] = index & 1
    return fcw, phase, gain, tag


def nco_mixer(i, q, gap, fcw, phase, gain, table):
    i = np.where(gap, 0, np.asarray(i, dtype=np.int64))
    q = np.where(gap, 0, np.asarray(q, dtype=np.int64))
    acc = np.concatenate(([0], np.cumsum(fcw)[:-1])) & 0xFFFFFF
    p = ((acc >> 14) + phase) & 1023
    row = np.asarray(table, dtype=np.int64)[p & 255]
    sine = wrap(row >> 16, 16)
    cosine = wrap(row & 0xFFFF, 16)
    quadrant = p >> 8
    c = np.choose(quadrant, [cosine, -sine, -cosine, sine])
    s = np.choose(quadrant, [sine, cosine, -sine, -cosine])
    ri = (i * c + q * s + 16384) >> 15
    rq = (q * c - i * s + 16384) >> 15
    oi = saturate((ri * gain + 8) >> 4, 22)
    oq = saturate((rq * gain + 8) >> 4, 22)
    return oi, oq


def delay(values, count):
    return np.concatenate((np.zeros(count, dtype=np.int64), values[:len(values) - count]))


def align(oi, oq, enabled=True):
    if enabled:
        ai = saturate((np.convolve(oi, ALIGN_H)[:len(oi)] + 32768) >> 16, 22)
    else:
        ai = delay(oi, Q_DELAY)
    return ai, delay(oq, Q_DELAY)


# clk_dsm side

def interpolate(x, taps):
    k = hb_k(taps)
    count = len(x)
    padded = np.concatenate((np.zeros(2 * k - 1, dtype=np.int64), x))
    phase1 = np.zeros(count, dtype=np.int64)
    for index, g in enumerate(HB_G[taps], start=1):
        phase1 += g * (padded[k - 1 + index:k - 1 + index + count] + padded[k - index:k - index + count])
    z = np.empty(2 * count, dtype=np.int64)
    z[0::2] = padded[k - 1:k - 1 + count]
    z[1::2] = saturate((phase1 + 32768) >> 16, 22)
    return z


def coefficients_per_step(steps, taps, start_plan, switches):
    """A and A2 of every step: a switch at sample t takes over at step 2 (t + 5 + K)."""
    a = np.empty(steps, dtype=np.int64)
    a2 = np.empty(steps, dtype=np.int64)
    a[:], a2[:] = notch_coefficients(plan_fields(start_plan)[3])
    for first, plan in sorted(switches):
        step = 2 * (first + Q_DELAY + hb_k(taps))
        a[step:], a2[step:] = notch_coefficients(plan_fields(plan)[3])
    return a, a2


def _rows(values, batch, steps):
    return np.ascontiguousarray(np.broadcast_to(np.asarray(values, dtype=np.int64), (batch, steps)).T)


def bp4_run(u, a, a2, track=False, overload_run=OVERLOAD_RUN):
    """Fourth-order 3-bit stage over u[batch, steps], returning y and its statistics."""
    u = np.atleast_2d(np.asarray(u, dtype=np.int64))
    batch, steps = u.shape
    u_rows = np.ascontiguousarray(u.T)
    a_rows = _rows(a, batch, steps)
    a2_rows = _rows(a2, batch, steps)
    zero = np.zeros(batch, dtype=np.int64)
    x1h, x1_1, x1_2, x1_3 = zero.copy(), zero.copy(), zero.copy(), zero.copy()
    u_1, u_2, u_3 = zero.copy(), zero.copy(), zero.copy()
    y_1, y_2, y_3 = zero + 1, zero + 1, zero + 1
    run = zero.copy()
    longest = zero.copy()
    clears = zero.copy()
    peak_x1h, peak_x1, peak_sum, peak_vq = zero.copy(), zero.copy(), zero.copy(), zero.copy()
    high_x1h = zero.copy()
    y_rows = np.empty((steps, batch), dtype=np.int64)

    for m in range(steps):
        um = u_rows[m]
        ca = a_rows[m]
        ca2 = a2_rows[m]

        # quantizer loop
        k1 = (ca * y_1) >> 2
        x1 = wrap(x1h + k1, 16)
        s = saturate((um + x1h) >> 4, 12)
        vq = s + (k1 >> 4)
        y = np.clip(2 * (vq >> 7) + 1, -7, 7)
        over = (vq >= 512) | (vq < -512)

        # look-ahead partial sum
        g = ((5 * ca2 * y_1) >> 4) - 1536 * y_1
        r2 = u_2 - 1024 * y_2
        r3 = u_3 - 1024 * y_3
        following = (-((um * ca) >> 12)
                     - ((3 * ((u_1 * ca2) >> 12)) >> 2) - ((3 * u_1) >> 1)
                     - ((7 * ((r2 * ca) >> 12)) >> 2)
                     - ((15 * r3) >> 4)
                     - 2 * ((x1h * ca) >> 12)
                     - g
                     - ((x1_1 * ca2) >> 12) - 2 * x1_1
                     - 2 * ((x1_2 * ca) >> 12)
                     - x1_3)

        if track:
            np.maximum(peak_x1h, np.abs(x1h), out=peak_x1h)
            np.maximum(peak_x1, np.abs(x1), out=peak_x1)
            np.maximum(peak_sum, np.abs(um + x1h), out=peak_sum)
            np.maximum(peak_vq, np.abs(vq), out=peak_vq)
            high_x1h += np.abs(x1h) >= 16384

        x1h = wrap(following, 16)
        x1_3, x1_2, x1_1 = x1_2, x1_1, x1
        u_3, u_2, u_1 = u_2, u_1, um
        y_3, y_2, y_1 = y_2, y_1, y
        y_rows[m] = y

        # overload clear
        run = np.where(over, run + 1, np.maximum(run - 1, 0))
        np.maximum(longest, run, out=longest)
        hit = run == overload_run
        if hit.any():
            x1h = np.where(hit, 0, x1h)
            x1_1, x1_2, x1_3 = (np.where(hit, 0, v) for v in (x1_1, x1_2, x1_3))
            u_1, u_2, u_3 = (np.where(hit, 0, v) for v in (u_1, u_2, u_3))
            y_1, y_2, y_3 = (np.where(hit, 1, v) for v in (y_1, y_2, y_3))
            run = np.where(hit, 0, run)
            clears += hit

    stats = {"clears": clears, "longest_over": longest, "peak_x1h": peak_x1h, "peak_x1": peak_x1,
             "peak_u_plus_x1h": peak_sum, "peak_vq": peak_vq, "steps_x1h_above_half": high_x1h}
    return y_rows.T, stats


def bp2_run(w, a, a2, track=False, overload_run=OVERLOAD_RUN):
    """Second-order single-bit stage over w[batch, steps] in Q.10, returning b in {+16, -16}."""
    w = np.atleast_2d(np.asarray(w, dtype=np.int64))
    batch, steps = w.shape
    w_rows = np.ascontiguousarray(w.T)
    a_rows = _rows(a, batch, steps)
    a2_rows = _rows(a2, batch, steps)
    zero = np.zeros(batch, dtype=np.int64)
    xh, x_1, w_1 = zero.copy(), zero.copy(), zero.copy()
    b_1 = zero + 16
    run = zero.copy()
    longest = zero.copy()
    clears = zero.copy()
    peak_xh, peak_x, peak_sum = zero.copy(), zero.copy(), zero.copy()
    b_rows = np.empty((steps, batch), dtype=np.int64)

    for m in range(steps):
        wm = w_rows[m]
        ca = a_rows[m]
        ca2 = a2_rows[m]

        k2 = (ca * b_1) >> 2
        x = wrap(xh + k2, 18)
        s = saturate((wm + xh) >> 6, 12)
        vq = s + (k2 >> 6)
        b = np.where(vq >= 0, 16, -16)
        over = (vq >= 1024) | (vq < -1024)

        following = -((wm * ca) >> 12) - w_1 + 1024 * b_1 - ((xh * ca) >> 12) - ((ca2 * b_1) >> 2) - x_1

        if track:
            np.maximum(peak_xh, np.abs(xh), out=peak_xh)
            np.maximum(peak_x, np.abs(x), out=peak_x)
            np.maximum(peak_sum, np.abs(wm + xh), out=peak_sum)

        xh = wrap(following, 18)
        x_1, w_1, b_1 = x, wm, b
        b_rows[m] = b

        run = np.where(over, run + 1, np.maximum(run - 1, 0))
        np.maximum(longest, run, out=longest)
        hit = run == overload_run
        if hit.any():
            xh, x_1, w_1 = (np.where(hit, 0, v) for v in (xh, x_1, w_1))
            b_1 = np.where(hit, 16, b_1)
            run = np.where(hit, 0, run)
            clears += hit

    stats = {"clears": clears, "longest_over": longest, "peak_xh": peak_xh, "peak_x": peak_x,
             "peak_w_plus_xh": peak_sum}
    return b_rows.T, stats


def nibbles(bi, bq):
    bit_i = (np.asarray(bi) > 0).astype(np.int64)
    bit_q = (np.asarray(bq) > 0).astype(np.int64)
    return bit_i | (bit_q << 1) | ((1 - bit_i) << 2) | ((1 - bit_q) << 3)


def pulse_stream(bi, bq):
    """Serial pulses at 4.5 GS/s as +-1, in the order I, Q, -I, -Q."""
    si = np.where(np.asarray(bi) > 0, 1.0, -1.0)
    sq = np.where(np.asarray(bq) > 0, 1.0, -1.0)
    return np.stack((si, sq, -si, -sq), axis=1).reshape(-1)


# Whole channel

def run_channel(taps, table, start_plan, i, q, gap=None, switches=(), aligned=True, track=False,
                overload_run=OVERLOAD_RUN):
    """Samples in, pulse nibbles out. A switch (t, plan) puts the plan in force from sample t on."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    gap = np.zeros(len(i), dtype=bool) if gap is None else np.asarray(gap, dtype=bool)
    switches = list(switches)

    fcw, phase, gain, tag = plan_per_sample(len(i), start_plan, switches)
    oi, oq = nco_mixer(i, q, gap, fcw, phase, gain, table)
    ai, aq = align(oi, oq, aligned)
    zi = interpolate(ai, taps)
    zq = interpolate(aq, taps)

    a, a2 = coefficients_per_step(len(zi), taps, start_plan, switches)
    y, stats4 = bp4_run(np.stack((zi >> 8, zq >> 8)), a, a2, track, overload_run)
    b, stats2 = bp2_run(1024 * y, a, a2, track, overload_run)

    words = ((delay(gap.astype(np.int64), Q_DELAY) << 45) | (delay(tag, Q_DELAY) << 44)
             | ((ai & 0x3FFFFF) << 22) | (aq & 0x3FFFFF))
    return {
        "oi": oi, "oq": oq, "ai": ai, "aq": aq, "words": words, "zi": zi, "zq": zq,
        "a": a, "a2": a2, "y": y, "b": b, "nibbles": nibbles(b[0], b[1]),
        "overload_events": int(stats4["clears"].sum() + stats2["clears"].sum()),
        "bp4": stats4, "bp2": stats2,
    }
