#!/usr/bin/env python3
"""Loop filter design and the state-bound check of the modulator."""

import argparse
import itertools
import sys

import numpy as np

import sdm_numerics as numerics

SAMPLE_RATE = 4.5e9
# eight carriers of up to 25 MHz with guard spacing fit between DC and 250 MHz
SIGNAL_BAND = 250e6
OUT_OF_BAND_GAIN = 1.5
FEEDBACK = 65536
FINEST_EXPONENT = -12
LARGEST_GAP = 8
CLIP_MARGIN = 0.1
SWEEP_STEP = 1 / 512
SWEEP_LENGTH = 1 << 15
SINE_FREQUENCIES = (15e6, 60e6, 125e6, 250e6)
STEP_PERIODS = (7, 50, 300, 2000, 8000)
UNSTABLE_LEVEL = 1 << 10

_GRID = np.exp(1j * np.linspace(0, np.pi, 4096))


def butterworth_poles(cutoff):
    """Poles of a fourth-order Butterworth highpass, bilinear transform, cutoff in rad/sample."""
    prototype = np.exp(1j * np.pi * (2 * np.arange(4) + 5) / 8)
    analog = np.tan(cutoff / 2) / prototype
    return (1 + analog) / (1 - analog)


def ntf(coefficients, z=_GRID):
    """NTF (z-1)^4 / D(z), where D(z) = (z-1)^4 + a4 (z-1)^3 + a3 (z-1)^2 + a2 (z-1) + a1."""
    a1, a2, a3, a4 = coefficients
    s = z - 1
    return s ** 4 / (s ** 4 + a4 * s ** 3 + a3 * s ** 2 + a2 * s + a1)


def poles(coefficients):
    a1, a2, a3, a4 = coefficients
    return np.roots([1.0, a4, a3, a2, a1]) + 1


def loop_coefficients(pole_set):
    """a1 to a4 of the distributed-feedback loop with unit coupling whose NTF has these poles."""
    shifted = np.real(np.poly(np.asarray(pole_set) - 1))
    return shifted[4], shifted[3], shifted[2], shifted[1]


def ideal_coefficients():
    low, high = 1e-3, 3.0
    for _ in range(80):
        middle = (low + high) / 2
        gain = np.abs(ntf(loop_coefficients(butterworth_poles(middle)))).max()
        if gain > OUT_OF_BAND_GAIN:
            high = middle
        else:
            low = middle
    return loop_coefficients(butterworth_poles(low))


def two_power_values():
    """Every 2^p and 2^p + 2^q with FINEST_EXPONENT <= q < p <= 1 and p - q <= LARGEST_GAP."""
    values = {}
    for p in range(FINEST_EXPONENT, 2):
        values[2.0 ** p] = (p,)
        for q in range(max(p - LARGEST_GAP, FINEST_EXPONENT), p):
            values[2.0 ** p + 2.0 ** q] = (p, q)
    return values


def in_band_noise(coefficients):
    z = np.exp(1j * np.linspace(0, 2 * np.pi * SIGNAL_BAND / SAMPLE_RATE, 1024))
    return 10 * np.log10(np.mean(np.abs(ntf(coefficients, z)) ** 2))


def quantized_coefficients(ideal):
    """The two-power set within a factor 1.6 of the ideal values with the least in-band noise.

    Candidates must keep every pole inside the unit circle and the out-of-band gain at most 1.5.
    """
    values = two_power_values()
    choices = [[value for value in values if target / 1.6 < value < target * 1.6] for target in ideal]
    best = None
    for combination in itertools.product(*choices):
        if np.abs(poles(combination)).max() >= 1:
            continue
        if np.abs(ntf(combination)).max() > OUT_OF_BAND_GAIN:
            continue
        noise = in_band_noise(combination)
        if best is None or noise < best[0]:
            best = (noise, combination)
    if best is None:
        raise RuntimeError("no two-power coefficient set meets the NTF limits")
    return best[1], [values[value] for value in best[1]]


def integer_coefficients(exponents):
    scale = -min(min(terms) for terms in exponents)
    integers = tuple(sum(1 << (term + scale) for term in terms) for terms in exponents)
    return scale, integers


def stability_sweep(coefficients, inputs):
    """Peak state magnitudes for many input rows at once, exact integer arithmetic.

    A row whose state passes UNSTABLE_LEVEL times the feedback scale is frozen and marked unstable.
    """
    a1, a2, a3, a4 = (np.int64(value) for value in coefficients)
    rows = inputs.shape[0]
    x1, x2, x3, x4 = (np.zeros(rows, dtype=np.int64) for _ in range(4))
    peak = np.zeros((4, rows), dtype=np.int64)
    unstable = np.zeros(rows, dtype=bool)
    bound = np.int64(UNSTABLE_LEVEL * FEEDBACK) * max(coefficients)
    for n in range(inputs.shape[1]):
        level = np.where(x4 >= 0, FEEDBACK, -FEEDBACK).astype(np.int64)
        x1, x2, x3, x4 = x1 + a1 * (inputs[:, n] - level), x2 + x1 - a2 * level, x3 + x2 - a3 * level, x4 + x3 - a4 * level
        for index, state in enumerate((x1, x2, x3, x4)):
            np.maximum(peak[index], np.abs(state), out=peak[index])
        runaway = (np.abs(x4) > bound) | (np.abs(x3) > bound)
        if runaway.any():
            unstable |= runaway
            for state in (x1, x2, x3, x4):
                state[runaway] = 0
    return peak, unstable


def first_unstable(amplitudes, unstable):
    return amplitudes[np.argmax(unstable)] if unstable.any() else None


def maximum_stable_amplitude(coefficients):
    """Largest amplitude below which every DC level, test sine and step pattern is stable, as a fraction of V."""
    amplitudes = np.arange(0.25, 1.0, SWEEP_STEP)
    results = {}
    levels = np.round(amplitudes * FEEDBACK).astype(np.int64)
    for sign, name in ((1, "DC, positive"), (-1, "DC, negative")):
        inputs = np.repeat((sign * levels)[:, None], SWEEP_LENGTH, axis=1)
        results[name] = first_unstable(amplitudes, stability_sweep(coefficients, inputs)[1])
    time = np.arange(SWEEP_LENGTH)
    for frequency in SINE_FREQUENCIES:
        wave = np.sin(2 * np.pi * frequency / SAMPLE_RATE * time)
        inputs = np.round(amplitudes[:, None] * FEEDBACK * wave[None, :]).astype(np.int64)
        results[f"sine at {frequency / 1e6:g} MHz"] = first_unstable(amplitudes, stability_sweep(coefficients, inputs)[1])
    for period in STEP_PERIODS:
        square = np.where((time // period) % 2 == 0, 1, -1)
        inputs = np.round(amplitudes[:, None] * FEEDBACK * square[None, :]).astype(np.int64)
        results[f"steps every {period} samples"] = first_unstable(amplitudes, stability_sweep(coefficients, inputs)[1])
    failing = [value for value in results.values() if value is not None]
    if not failing:
        raise RuntimeError("loop stable up to full scale, the sweep cannot find the limit")
    return min(failing) - SWEEP_STEP, results


def check_stimuli(clip, multitone_frames=512):
    """Inputs of the state-bound check at a given clip level."""
    stimuli = {}
    length = 1 << 14
    stimuli["dc +clip"] = np.full(length, clip)
    stimuli["dc -clip"] = np.full(length, -clip)
    for period in STEP_PERIODS:
        time = np.arange(4 * max(STEP_PERIODS))
        stimuli[f"steps every {period} samples"] = np.where((time // period) % 2 == 0, clip, -clip)
    time = np.arange(length)
    for frequency in SINE_FREQUENCIES:
        stimuli[f"sine {frequency / 1e6:g} MHz"] = np.round(clip * np.sin(2 * np.pi * frequency / SAMPLE_RATE * time))
    stimuli["eight carriers, tones"] = multitone(clip, multitone_frames, random_data=False)
    stimuli["eight carriers, random data"] = multitone(clip, multitone_frames, random_data=True)
    return stimuli


def multitone(clip, frames, random_data):
    """Eight full-scale carriers spread over the band, through the exact tile model and carrier sum."""
    generator = np.random.default_rng(7)
    outputs = []
    for carrier in range(8):
        frequency = (carrier + 0.5) * SIGNAL_BAND / 8
        word = int(round(frequency / SAMPLE_RATE * 2 ** 32))
        if random_data:
            samples = generator.choice([-32768, 32767], size=(frames, 2))
        else:
            samples = np.tile([32767, 32767 if carrier % 2 else -32768], (frames, 1))
        outputs.append(numerics.tile(samples, word))
    return numerics.carrier_sum(outputs, clip=clip)


def state_peaks(coefficients, widths, stimuli):
    """Largest |x_i| over every stimulus. Raises numerics.LoopOverflow on an overflow."""
    overall = [0, 0, 0, 0]
    for name, u in stimuli.items():
        peaks = [0, 0, 0, 0]
        try:
            numerics.modulate(u, coefficients=coefficients, widths=widths, peaks=peaks)
        except numerics.LoopOverflow as error:
            raise numerics.LoopOverflow(f"{name}: {error}") from None
        overall = [max(a, b) for a, b in zip(overall, peaks)]
    return overall


def signed_width(magnitude):
    return int(magnitude).bit_length() + 1


def design():
    ideal = ideal_coefficients()
    quantized, exponents = quantized_coefficients(ideal)
    scale, integers = integer_coefficients(exponents)
    stable, sweep = maximum_stable_amplitude(integers)
    clip = int(np.floor((stable - CLIP_MARGIN) * FEEDBACK))
    unbounded = (64, 64, 64, 64)
    peaks = state_peaks(integers, unbounded, check_stimuli(clip))
    widths = tuple(signed_width(peak) + 1 for peak in peaks)
    return {
        "ideal": ideal,
        "quantized": quantized,
        "exponents": exponents,
        "scale": scale,
        "integers": integers,
        "stable": stable,
        "sweep": sweep,
        "clip": clip,
        "peaks": peaks,
        "widths": widths,
    }


def ntf_figures(coefficients):
    radius = np.abs(poles(coefficients)).max()
    gain = np.abs(ntf(coefficients)).max()
    at = {}
    for frequency in (50e6, 125e6, 250e6):
        z = np.exp(2j * np.pi * frequency / SAMPLE_RATE)
        at[frequency] = 20 * np.log10(np.abs(ntf(coefficients, np.array([z])))[0])
    return radius, gain, at


def run_check(clip):
    constants = numerics.constants()
    coefficients = constants["LOOP_A"]
    widths = constants["LOOP_WIDTHS"]
    print(f"coefficients {coefficients}, widths {widths}, clip {clip}")
    try:
        peaks = state_peaks(coefficients, widths, check_stimuli(clip))
    except numerics.LoopOverflow as error:
        print(f"FAIL {error}")
        return 1
    for index, (peak, width) in enumerate(zip(peaks, widths), 1):
        print(f"x{index}: peak {peak} ({signed_width(peak)} bits) in {width} bits")
    print("PASS no state overflow")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--clip", type=int)
    arguments = parser.parse_args()
    if arguments.check:
        clip = numerics.constants()["SUM_CLIP"] if arguments.clip is None else arguments.clip
        return run_check(clip)
    result = design()
    radius, gain, at = ntf_figures(result["quantized"])
    print("ideal a:", np.round(result["ideal"], 5))
    print("quantized a:", result["quantized"], result["exponents"])
    print("G =", result["scale"], "A =", result["integers"])
    print(f"pole radius {radius:.4f}, out-of-band gain {gain:.4f}")
    print("ntf dB:", {f / 1e6: round(v, 1) for f, v in at.items()})
    print("sweep:", result["sweep"])
    print("stable", result["stable"], "clip", result["clip"], "peaks", result["peaks"], "widths", result["widths"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
