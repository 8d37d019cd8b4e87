#!/usr/bin/env python3
"""Single-bit faults of the alignment stage's finished sum, counted at the rounded and saturated output."""

import argparse
import sys

import numpy as np

# Specification, "I/Q alignment"
H = [-58, 317, -947, 2338, -6055, 63343, 9049, -3633, 1728, -764, 268, -50]
ROUNDING = 1 << 15
SHIFT = 16
OUTPUT_BITS = 22

# Specification, "Complex mixer and gain": oi leaves sat_22
INPUT_BITS = 22

# Design review, finding D7: the finished sum S is 40 bits wide
SUM_BITS = 40

BITS = range(17)
FAULTS = ["stuck-at-0", "stuck-at-1", "inverted"]
FIRST_BIT_REACHING = 15
WINDOW = 8


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def reachable_sums():
    top = (1 << (INPUT_BITS - 1)) - 1
    bottom = -(1 << (INPUT_BITS - 1))
    largest = sum(max(h * top, h * bottom) for h in H)
    smallest = sum(min(h * top, h * bottom) for h in H)
    return smallest, largest


def upper_parts(smallest, largest):
    """Values of S >> 16 to combine with every low half.

    A fault on bit 16 or below moves the rounded value by at most one, so
    whether ai changes depends only on the low 16 bits, on the parity of the
    upper part and on where the upper part lies against the two rail edges of
    the saturation. Windows around both edges hold every such case, so the
    count stands for the whole reachable range. We add the ends of that range
    (with a few sums just beyond it) and the values around zero to exercise
    the 40-bit arithmetic and negative sums.
    """
    lowest, highest = smallest >> SHIFT, largest >> SHIFT
    rail = 1 << (OUTPUT_BITS - 1)
    centres = [lowest + WINDOW, -rail, 0, rail - 1, highest - WINDOW]
    values = np.concatenate([np.arange(c - WINDOW, c + WINDOW + 1) for c in centres])
    return np.unique(values).astype(np.int64)


def aligned_output(sums, rounding):
    """ai from S in the stage's own arithmetic: the constant is added in the sum's width."""
    total = wrap(sums + rounding, SUM_BITS)
    return saturate(total >> SHIFT, OUTPUT_BITS)


def apply_fault(sums, bit, fault):
    pattern = sums & ((1 << SUM_BITS) - 1)
    mask = np.int64(1 << bit)
    if fault == "stuck-at-0":
        pattern = pattern & ~mask
    elif fault == "stuck-at-1":
        pattern = pattern | mask
    else:
        pattern = pattern ^ mask
    return wrap(pattern, SUM_BITS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rounding", type=int, default=ROUNDING,
                        help="rounding constant of the modelled stage (a wrong value must make the run fail)")
    args = parser.parse_args()

    failures = []
    smallest, largest = reachable_sums()
    if not (-(1 << (SUM_BITS - 1)) <= smallest and largest + args.rounding < (1 << (SUM_BITS - 1))):
        failures.append(f"reachable sums do not fit {SUM_BITS} bits")

    # Every low half against every chosen upper part
    uppers = upper_parts(smallest, largest)
    sums = (uppers[:, None] << SHIFT) + np.arange(1 << SHIFT, dtype=np.int64)[None, :]
    sums = sums.ravel()

    # The specification's formula, in unbounded integers
    reference = saturate((sums + args.rounding) >> SHIFT, OUTPUT_BITS)
    if not np.array_equal(aligned_output(sums, args.rounding), reference):
        failures.append(f"the {SUM_BITS}-bit stage differs from the formula without a fault")

    rail = 1 << (OUTPUT_BITS - 1)
    saturated = int(np.count_nonzero((reference == rail - 1) | (reference == -rail)))
    if saturated == 0 or saturated == sums.size:
        failures.append("the inputs do not cover both saturated and unsaturated outputs")

    print(f"Rounding constant {args.rounding}, sum S of {SUM_BITS} bits, "
          f"reachable {smallest:,} to {largest:,}")
    print(f"Upper parts S >> {SHIFT}: {uppers.size} values from {int(uppers[0]):,} to {int(uppers[-1]):,}, "
          f"in windows of {2 * WINDOW + 1} at both ends, both rail edges and zero")
    print(f"Inputs per fault: {sums.size:,} ({uppers.size} x {1 << SHIFT:,}), "
          f"{saturated:,} saturated and {sums.size - saturated:,} not")
    print()
    print(f"{'Bit':>4}  {'Fault':<11}  {'Different ai':>12}  {'Largest change':>14}")

    for bit in BITS:
        for fault in FAULTS:
            output = aligned_output(apply_fault(sums, bit, fault), args.rounding)
            change = np.abs(output - reference)
            different = int(np.count_nonzero(change))
            print(f"{bit:>4}  {fault:<11}  {different:>12,}  {int(change.max()):>14}")
            if bit < FIRST_BIT_REACHING and different:
                failures.append(f"bit {bit} {fault} changes ai on {different:,} inputs")
            if bit >= FIRST_BIT_REACHING and not different:
                failures.append(f"bit {bit} {fault} never changes ai")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: no fault of bits 0 to {FIRST_BIT_REACHING - 1} changes ai, "
          f"every fault of bits {FIRST_BIT_REACHING} and {BITS[-1]} does")
    return 0


if __name__ == "__main__":
    sys.exit(main())
