#!/usr/bin/env python3
# ==========================================================================
# solver_vectors.py: solver reference model and unit test vectors
# ==========================================================================

import argparse
import cmath
import math
import os
import random
import sys

CONTEXTS = 64
LAG_BITS = 42
LAG_MAX = (1 << (LAG_BITS - 1)) - 1
LAG_MIN = -(1 << (LAG_BITS - 1))


def sign(value):
    return -1 if value < 0 else 1


def truncate(value, shift):
    return sign(value) * (abs(value) >> shift)


# --------------------------------------------------------------------------
# Arithmetic of the solve
# --------------------------------------------------------------------------

def reciprocal(energy):
    shift = 0
    while (energy << shift) < (1 << 22):
        shift += 1
    e = energy << shift
    j = (e >> 16) & 63
    x = (65536 // (129 + 2 * j)) << 14
    for _ in range(2):
        t = (1 << 24) - truncate(e * x, 22)
        x = min(truncate(x * t, 23), (1 << 23) - 1)
    return x, shift


def convert_tap(coefficient, revision):
    magnitude = abs(coefficient)
    q = magnitude >> 6
    if revision == "B":
        q += (magnitude >> 5) & 1
    value = -q if coefficient < 0 else q
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def row_value(lags, revision):
    """The lags as the solver reads them from a snapshot row."""
    value = [field(lag, LAG_BITS) for lag in lags]
    value = [lag - (1 << LAG_BITS) if lag > LAG_MAX else lag for lag in value]
    if revision == "B":
        # change 1 keeps L0 an unsigned sum
        value[0] = field(lags[0], LAG_BITS)
    return value


def solve_context(lags, revision="A", energies=None):
    """Return (status, taps) for one row; taps is None for a failed context."""
    if energies is None:
        energies = []
    lags = row_value(lags, revision)
    if lags[0] <= 0:
        return 1, None

    largest = max(abs(lag) for lag in lags)
    shift = max(0, largest.bit_length() - 22)
    r = [truncate(lag, shift) for lag in lags]
    if r[0] == 0:
        return 1, None

    energy = r[0]
    p = [0, 0, 0, 0, 0]
    for m in range(1, 5):
        num = r[m]
        for i in range(1, m):
            num -= truncate(p[i] * r[m - i], 20)
        if abs(num) >= energy:
            return 4, None

        x2, s = reciprocal(energy)
        k = truncate(num * x2, 23 - s)
        k = max(-((1 << 22) - 1), min((1 << 22) - 1, k))

        updated = list(p)
        for i in range(1, m):
            updated[i] = p[i] - truncate(k * p[m - i], 22)
        updated[m] = truncate(k, 2)
        p = updated

        energy -= truncate(k * num, 22)
        energies.append(energy)
        if energy <= 0:
            return 2, None

    taps = []
    saturated = False
    for k in range(1, 5):
        value, clipped = convert_tap(p[k], revision)
        taps.append(value)
        saturated |= clipped
    return (8 if saturated else 0), taps


def float_predictor(lags):
    """Levinson-Durbin in floating point, for the sanity check only."""
    energy = float(lags[0])
    a = [0.0] * 5
    for m in range(1, 5):
        num = lags[m] - sum(a[i] * lags[m - i] for i in range(1, m))
        k = num / energy
        updated = list(a)
        for i in range(1, m):
            updated[i] = a[i] - k * a[m - i]
        updated[m] = k
        a = updated
        energy *= 1.0 - k * k
    return a[1:]


# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

def clip_lag(value):
    return max(LAG_MIN, min(LAG_MAX, int(value)))


def autocorrelation(poles, length=4000):
    """Lags 0..4 of an all-pole process, normalized to lag 0."""
    coefficients = [1.0 + 0j]
    for pole in poles:
        coefficients = [c - pole * d for c, d in zip(coefficients + [0j], [0j] + coefficients)]
    a = [c.real for c in coefficients]
    h = [0.0] * length
    h[0] = 1.0
    for n in range(1, length):
        acc = 0.0
        for i in range(1, len(a)):
            if n - i >= 0:
                acc -= a[i] * h[n - i]
        h[n] = acc
    lags = [sum(h[n] * h[n + k] for n in range(length - k)) for k in range(5)]
    return [lag / lags[0] for lag in lags]


def scaled(shape, level):
    return [clip_lag(round(value * level)) for value in shape]


def random_poles(rng, radius):
    poles = []
    for _ in range(rng.randrange(3)):
        pole = cmath.rect(rng.uniform(0.0, radius), rng.uniform(0.0, math.pi))
        poles += [pole, pole.conjugate()]
    while len(poles) < 4:
        poles.append(complex(rng.uniform(-radius, radius), 0.0))
    return poles


def random_level(rng):
    return 2.0 ** rng.uniform(6.0, 40.5)


def well_conditioned(rng):
    shape = autocorrelation(random_poles(rng, 0.85))
    return scaled(shape, random_level(rng))


def near_singular(rng, wanted):
    """Search sinusoid mixtures for a row that meets the wanted test."""
    while True:
        tones = rng.choice([1, 2])
        weights = [rng.uniform(0.3, 1.0) for _ in range(tones)]
        omegas = [rng.uniform(0.05, 3.0) for _ in range(tones)]
        noise = 10.0 ** rng.uniform(-9.0, -5.0)
        level = 2.0 ** rng.uniform(20.0, 40.0)
        shape = [sum(w * math.cos(o * k) for w, o in zip(weights, omegas)) for k in range(5)]
        shape[0] = sum(weights) * (1.0 + noise)
        row = scaled([value / shape[0] for value in shape], level)
        energies = []
        status, _ = solve_context(row, energies=energies)
        if wanted(status, energies):
            return row


def corner_rows(rng):
    """Named corner cases of the specification, section 5."""
    rows = []
    base = autocorrelation([0.5, -0.3, 0.2 + 0.4j, 0.2 - 0.4j])
    saturating = autocorrelation([0.8, 0.7, 0.6, 0.0])
    rows.append(("L0 zero", [0, 5, -7, 3, 1]))
    rows.append(("L0 negative", [-1000, 200, 30, -4, 5]))
    rows.append(("L0 most negative", [LAG_MIN, LAG_MIN, LAG_MAX, 0, 1]))
    rows.append(("R0 zero after normalization", [1, 1 << 40, 0, 0, 0]))
    rows.append(("R0 zero, negative lag largest", [(1 << 18) - 1, -(1 << 41), 0, 0, 0]))
    rows.append(("R0 one LSB", [1 << 19, 1 << 40, 0, 0, 0]))
    rows.append(("L1 = 1.5 L0", [1 << 36, 3 << 35, 1 << 34, 0, -(1 << 33)]))
    rows.append(("L1 = 1.5 L0 small", [1000, 1500, 200, 10, 0]))
    rows.append(("L1 = L0", [123456789, 123456789, 1000, 0, 0]))
    rows.append(("L1 = -L0", [987654321, -987654321, 0, 5, 0]))
    rows.append(("|k| >= 1 at order 2", [1 << 30, 0, 1 << 30, 0, 0]))
    rows.append(("|k| >= 1 at order 3", [1 << 30, 1 << 29, 0, 1 << 30, 0]))
    rows.append(("|k| >= 1 at order 4", [1 << 30, 0, 0, 0, 1 << 30]))
    rows.append(("saturating taps (poles 0.8 0.7 0.6)", scaled(saturating, 2.0 ** 36)))
    rows.append(("saturating taps, small", scaled(saturating, 2.0 ** 21)))
    rows.append(("tiny L0 = 1", [1, 0, 0, 0, 0]))
    rows.append(("tiny L0 = 3", [3, 1, 0, -1, 0]))
    rows.append(("tiny L0 = 40", [40, 19, -5, 2, 1]))
    rows.append(("L0 just under 2^22", [(1 << 22) - 1, (1 << 21), 1 << 20, 0, 1]))
    rows.append(("L0 = 2^22", [1 << 22, 1 << 21, 1 << 20, 0, 1]))
    rows.append(("huge L0", [LAG_MAX, LAG_MAX // 2, LAG_MAX // 4, -(LAG_MAX // 8), 7]))
    rows.append(("huge, lag at -2^41", [LAG_MAX, LAG_MIN, LAG_MAX, LAG_MIN, LAG_MAX]))
    rows.append(("huge, smooth", scaled(base, 2.0 ** 41 - 1)))
    rows.append(("white noise", [1 << 30, 0, 0, 0, 0]))
    rows.append(("white, one LSB lags", [1 << 30, 1, -1, 1, -1]))
    rows.append(("smallest energy, L0 = 2", [2, 1, 0, 0, 0]))
    rows.append(("smallest energy, L0 = 2, negative lag", [2, -1, 1, -1, 1]))
    rows.append(("L0 = 2^41", [1 << 41, 1 << 39, -(1 << 38), 1 << 36, 0]))
    rows.append(("L0 = 2^42 - 1", [(1 << 42) - 1, -(1 << 40), 1 << 39, 0, -(1 << 37)]))
    rows.append(("L0 above 2^41 after 129 merges", [0x203F7D8A6FC, 1 << 30, -(1 << 29), 1 << 28, 5]))

    # No row can fail the energy test (status bit 1). With |num| <= E - 1 and
    # |K| <= 2^22 - 1, T(K num, 22) <= E - 2, so E_m = 2 is the closest case.
    def smallest(status, energies):
        return status & 7 == 0 and min(energies) == 2 and energies[0] > 2

    def late_reflection(status, energies):
        return status == 4 and len(energies) >= 2

    for _ in range(2):
        rows.append(("energy down to 2 (search)", near_singular(rng, smallest)))
    for _ in range(2):
        rows.append(("|k| >= 1 late (search)", near_singular(rng, late_reflection)))
    return rows


def random_rows(rng, count):
    rows = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.75:
            rows.append(("random well-conditioned", well_conditioned(rng)))
        elif choice < 0.85:
            row = well_conditioned(rng)
            row[1] = clip_lag(row[0] * rng.uniform(1.0, 1.9))
            rows.append(("random lag above L0", row))
        elif choice < 0.95:
            level = rng.randrange(1, 1 << rng.randrange(1, 42))
            row = [level] + [rng.randrange(-level, level + 1) for _ in range(4)]
            rows.append(("random uniform lags", row))
        else:
            rows.append(("random raw bits", [rng.randrange(LAG_MIN, LAG_MAX + 1) for _ in range(5)]))
    return rows


# --------------------------------------------------------------------------
# Memory images
# --------------------------------------------------------------------------

def field(value, bits):
    return value & ((1 << bits) - 1)


def snapshot_word(status, middle, lags):
    word = field(status, 4) << 252
    word |= field(middle, 42) << 210
    for k, lag in enumerate(lags):
        word |= field(lag, 42) << (42 * k)
    return word


def coefficient_word(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= field(tap, 16) << (16 * k)
    return word


def build_set(rng, rows, bank, revision):
    snap_in = []
    snap_out = []
    coef_in = [rng.getrandbits(64) for _ in range(128)]
    coef_out = list(coef_in)
    report = []
    for context, (name, lags) in enumerate(rows):
        middle = rng.randrange(LAG_MIN, LAG_MAX + 1)
        stale_status = rng.getrandbits(4)
        snap_in.append(snapshot_word(stale_status, middle, lags))
        status, taps = solve_context(lags, revision)
        snap_out.append(status << 252)
        source = 64 * bank + context
        target = 64 * (1 - bank) + context
        coef_out[target] = coef_in[source] if taps is None else coefficient_word(taps)
        report.append((context, name, lags, status, taps))
    return snap_in, coef_in, snap_out, coef_out, report


# --------------------------------------------------------------------------
# Checks of the model itself
# --------------------------------------------------------------------------

def check_model(rng):
    worst = 0.0
    for _ in range(400):
        row = well_conditioned(rng)
        if row[0] < (1 << 16):
            continue
        status, taps = solve_context(row)
        if status & 7:
            continue
        reference = float_predictor(row)
        if max(abs(value) for value in reference) > 1.5:
            continue
        for tap, value in zip(taps, reference):
            worst = max(worst, abs(tap / 16384.0 - value))
    if worst > 2e-3:
        sys.exit(f"model disagrees with floating point by {worst:.5f}")
    saturating = scaled(autocorrelation([0.8, 0.7, 0.6, 0.0]), 2.0 ** 36)
    status, taps = solve_context(saturating)
    if status != 8 or taps[0] != 32767:
        sys.exit(f"poles 0.8 0.7 0.6 gave status {status} taps {taps}")
    return worst


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def main():
    parser = argparse.ArgumentParser(description="Write solver unit test vectors.")
    parser.add_argument("--out", default="build/solver")
    parser.add_argument("--sets", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", choices=("A", "B"), default="A")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected tap bit, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    worst = check_model(rng)

    snap_in, coef_in, snap_out, coef_out, banks, report = [], [], [], [], [], []
    corners = corner_rows(rng)
    for index in range(args.sets):
        rows = corners if index == 0 else []
        rows = rows + random_rows(rng, CONTEXTS - len(rows))
        if index > 0:
            rng.shuffle(rows)
        bank = index & 1
        images = build_set(rng, rows, bank, args.revision)
        snap_in += images[0]
        coef_in += images[1]
        snap_out += images[2]
        coef_out += images[3]
        banks.append(bank)
        report += [(index,) + line for line in images[4]]

    if args.corrupt:
        coef_out[64 + 13] ^= 1 << 3

    os.makedirs(args.out, exist_ok=True)
    files = {
        "count.hex": hex_lines([args.sets], 2),
        "bank.hex": hex_lines(banks, 1),
        "snap_in.hex": hex_lines(snap_in, 64),
        "coef_in.hex": hex_lines(coef_in, 16),
        "snap_out.hex": hex_lines(snap_out, 64),
        "coef_out.hex": hex_lines(coef_out, 16),
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)

    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        for index, context, name, lags, status, taps in report:
            handle.write(f"{index} {context:2d} {status:x} {name}: L={lags} taps={taps}\n")

    tally = {}
    for line in report:
        tally[line[4]] = tally.get(line[4], 0) + 1
    print(f"{args.sets} sets of {CONTEXTS} rows in {args.out}, revision {args.revision}")
    print("status counts: " + ", ".join(f"{key:x}: {tally[key]}" for key in sorted(tally)))
    print(f"largest tap error against floating point: {worst:.6f}")


if __name__ == "__main__":
    main()
