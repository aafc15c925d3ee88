#!/usr/bin/env python3
"""Droop-compensating interpolator design and the mixer range check."""

import sys

import numpy as np

import sdm_numerics

INPUT_RATE = 70.3125e6
FIR_RATE = 2 * INPUT_RATE
OUTPUT_RATE = 4.5e9
CIC_RATIO = 32
CIC_ORDER = 4
TAPS = 31
SCALE = 1 << 15

# a 50 MHz channel is the widest carrier at 70.3125 MS/s that leaves a usable transition band
PASSBAND_EDGE = 25e6
STOPBAND_EDGE = INPUT_RATE - PASSBAND_EDGE
STOPBAND_WEIGHT = 30.0
GRID = 4096


def cic_response(frequency):
    """CIC gain at 4.5 GS/s, normalized to 1 at DC."""
    phase = np.pi * np.asarray(frequency, dtype=float) / OUTPUT_RATE
    with np.errstate(invalid="ignore", divide="ignore"):
        ratio = np.sin(CIC_RATIO * phase) / (CIC_RATIO * np.sin(phase))
    ratio = np.where(np.abs(np.sin(phase)) < 1e-15, 1.0, ratio)
    return np.abs(ratio) ** CIC_ORDER


def amplitude(half, frequency):
    """Zero-phase response of the symmetric filter at the FIR output rate, for h(0) to h(15)."""
    omega = 2 * np.pi * np.asarray(frequency, dtype=float) / FIR_RATE
    half = np.asarray(half, dtype=float)
    centre = TAPS // 2
    result = np.full(omega.shape, half[centre])
    for t in range(centre):
        result = result + 2 * half[t] * np.cos(omega * (centre - t))
    return result


def _basis(frequency):
    omega = 2 * np.pi * frequency / FIR_RATE
    centre = TAPS // 2
    columns = [2 * np.cos(omega * (centre - t)) for t in range(centre)]
    columns.append(np.ones_like(omega))
    return np.stack(columns, axis=1)


def _phase_rows():
    even = np.array([2.0 if t % 2 == 0 else 0.0 for t in range(15)] + [0.0])
    odd = np.array([2.0 if t % 2 == 1 else 0.0 for t in range(15)] + [1.0])
    return even, odd


def least_squares(centre_limit=None):
    """Weighted least squares with both polyphase gains fixed at 1, in units of 2^15."""
    passband = np.linspace(0, PASSBAND_EDGE, GRID)
    stopband = np.linspace(STOPBAND_EDGE, FIR_RATE / 2, GRID)
    matrix = np.vstack([_basis(passband), _basis(stopband)])
    target = np.concatenate([2.0 / cic_response(passband), np.zeros(GRID)])
    weight = np.concatenate([np.ones(GRID), np.full(GRID, STOPBAND_WEIGHT)])
    even, odd = _phase_rows()
    rows = [even, odd]
    values = [1.0, 1.0]
    if centre_limit is not None:
        rows.append(np.eye(16)[15])
        values.append(centre_limit)
    constraints = np.array(rows)
    normal = matrix.T @ (weight[:, None] * matrix)
    size = normal.shape[0]
    system = np.zeros((size + len(rows), size + len(rows)))
    system[:size, :size] = normal
    system[:size, size:] = constraints.T
    system[size:, :size] = constraints
    right = np.concatenate([matrix.T @ (weight * target), values])
    return np.linalg.solve(system, right)[:size]


def quantize(half):
    """16-bit integers with each polyphase sum exactly 2^15 and the centre tap inside 16 bits."""
    taps = np.round(np.asarray(half) * SCALE).astype(np.int64)
    even_pairs = list(range(0, 15, 2))
    odd_pairs = list(range(1, 15, 2))

    # even phase is eight symmetric pairs, so its residual is even
    residual = SCALE - 2 * taps[even_pairs].sum()
    order = sorted(even_pairs, key=lambda t: -abs(half[t] * SCALE - taps[t]))
    step = int(np.sign(residual))
    index = 0
    while residual:
        taps[order[index % len(order)]] += step
        residual -= 2 * step
        index += 1

    # odd phase goes to the centre tap while it fits, then to the pairs
    taps[15] = SCALE - 2 * taps[odd_pairs].sum()
    while taps[15] > 32767:
        target = max(odd_pairs, key=lambda t: half[t] * SCALE - taps[t])
        taps[target] += 1
        taps[15] -= 2
    if 2 * taps[even_pairs].sum() != SCALE or 2 * taps[odd_pairs].sum() + taps[15] != SCALE:
        raise AssertionError("polyphase sums are not 2^15")
    if taps.min() < -32768 or taps.max() > 32767:
        raise AssertionError("coefficient outside 16 bits")
    return [int(value) for value in taps]


def design():
    half = least_squares()
    if half[15] * SCALE > 32766:
        # the droop boost pushes the centre tap past 2^15, so it is pinned to the largest even 16-bit value
        half = least_squares(centre_limit=32766 / SCALE)
    return quantize(half)


def response_figures(half):
    """Passband ripple and image attenuation of FIR and CIC together, in dB."""
    passband = np.linspace(0, PASSBAND_EDGE, 2001)
    gain = np.abs(amplitude(half, passband)) / (2 * SCALE) * cic_response(passband)
    ripple = 20 * np.log10(gain.max() / gain.min())
    worst = 0.0
    worst_frequency = 0.0
    for image in range(1, int(OUTPUT_RATE / 2 / INPUT_RATE) + 1):
        centre = image * INPUT_RATE
        band = np.linspace(centre - PASSBAND_EDGE, min(centre + PASSBAND_EDGE, OUTPUT_RATE / 2), 2001)
        total = np.abs(amplitude(half, band)) / (2 * SCALE) * cic_response(band)
        peak = total.max()
        if peak > worst:
            worst = peak
            worst_frequency = band[np.argmax(total)]
    fir_stop = np.linspace(STOPBAND_EDGE, FIR_RATE / 2, 2001)
    fir_alone = np.abs(amplitude(half, fir_stop)).max() / (2 * SCALE)
    return {
        "ripple_db": ripple,
        "attenuation_db": -20 * np.log10(worst),
        "attenuation_frequency": worst_frequency,
        "fir_attenuation_db": -20 * np.log10(fir_alone),
        "droop_db": -20 * np.log10(cic_response(PASSBAND_EDGE)),
    }


def mixer_range(half, depth=256):
    """Worst-case interpolator output and mixer result before saturation.

    The CIC kernel is non-negative with a gain of exactly 2^15 in every phase, so |z| never exceeds
    the largest |y|. The largest |y| comes from an input of -32768 times the sign of each tap.
    """
    taps = sdm_numerics.full_taps(half)
    worst_y = 0
    for phase in (taps[0::2], taps[1::2]):
        low = (int(-32768 * np.abs(phase).sum()) + (1 << 14)) >> 15
        high = (int(32767 * np.abs(phase).sum()) + (1 << 14)) >> 15
        worst_y = max(worst_y, -low, high)
    table = sdm_numerics.sine_table(depth)
    pair = int((table + table[::-1]).max())
    worst_product = worst_y * pair
    high_r = (worst_product + (1 << 17)) >> 18
    low_r = (-worst_product + (1 << 17)) >> 18
    return {"worst_y": worst_y, "table_pair": pair, "worst_r": max(high_r, -low_r), "low_r": low_r, "high_r": high_r}


def mixer_checks(half):
    """Mixer peaks before saturation for full-scale steps and random data, with the worst-case bound."""
    worst = mixer_range(half)
    taps = sdm_numerics.full_taps(half)
    step_r = 0
    for sign_i in (32767, -32768):
        for sign_q in (32767, -32768):
            x = np.tile([sign_i, sign_q], (48, 1))
            y_i, y_q = sdm_numerics.interpolate(x[:, 0], x[:, 1], taps=taps)
            for word in (0, 1 << 29, 3 << 28, 123456789):
                theta = sdm_numerics.nco_phase(np.full(48, word))
                r = sdm_numerics.mix_unsaturated(sdm_numerics.cic(y_i), sdm_numerics.cic(y_q), theta)
                step_r = max(step_r, int(np.abs(r).max()))
    generator = np.random.default_rng(11)
    random_r = 0
    for word in np.linspace(0, 2 ** 32 - 1, 8).astype(np.int64):
        x = generator.choice([-32768, 32767], size=(2048, 2))
        y_i, y_q = sdm_numerics.interpolate(x[:, 0], x[:, 1], taps=taps)
        theta = sdm_numerics.nco_phase(np.full(2048, word))
        r = sdm_numerics.mix_unsaturated(sdm_numerics.cic(y_i), sdm_numerics.cic(y_q), theta)
        random_r = max(random_r, int(np.abs(r).max()))
    return dict(worst, step_r=step_r, random_r=random_r)


def step_overshoot(half):
    """Peak of y for a full-scale step on I, through the exact interpolator and CIC."""
    x = np.full(32, 32767, dtype=np.int64)
    y, _ = sdm_numerics.interpolate(x, np.zeros_like(x), taps=sdm_numerics.full_taps(half))
    return int(y.max()), int(sdm_numerics.cic(y).max())


def main():
    half = design()
    figures = response_figures(half)
    mixer = mixer_checks(half)
    print("h(0..15) =", half)
    for key, value in figures.items():
        print(f"{key} = {value:.3f}")
    print("step peak y, z =", step_overshoot(half))
    print("mixer:", mixer)
    if mixer["step_r"] > 8191:
        print("FAIL mixer output beyond 14 bits for a full-scale step")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
