#!/usr/bin/env python3
"""Tests of the bit-exact library against plain-integer readings of the specification."""

import math
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fir_design
import loop_design
import sdm_numerics as numerics
import sine_table

RNG = np.random.default_rng(2024)


# plain readings of the specification

def reference_interpolate(x, taps):
    x = [int(value) for value in x]
    y = []
    for k in range(len(x)):
        even = sum(int(taps[2 * m]) * x[k - m] for m in range(16) if k - m >= 0)
        odd = sum(int(taps[2 * m + 1]) * x[k - m] for m in range(15) if k - m >= 0)
        y += [(even + 2 ** 14) // 2 ** 15, (odd + 2 ** 14) // 2 ** 15]
    return y


def reference_sine(theta, depth):
    bits = int(math.log2(depth))
    quadrant = theta >> 30
    index = (theta >> (30 - bits)) % depth
    table = sine_table.table(depth)
    value = table[index] if quadrant in (0, 2) else table[depth - 1 - index]
    return value if quadrant < 2 else -value


def reference_modulate(u, coefficients):
    a1, a2, a3, a4 = coefficients
    feedback = 65536
    x1 = x2 = x3 = x4 = 0
    bits = []
    for value in u:
        v = 1 if x4 >= 0 else -1
        bits.append(1 if v > 0 else 0)
        x1, x2, x3, x4 = (x1 + a1 * (int(value) - feedback * v), x2 + x1 - a2 * feedback * v,
                          x3 + x2 - a3 * feedback * v, x4 + x3 - a4 * feedback * v)
    return bits, (x1, x2, x3, x4)


def full_scale(count):
    return RNG.integers(-32768, 32768, size=count)


# coefficient package

def test_package_matches_design():
    constants = numerics.constants()
    half = fir_design.design()
    assert list(constants["FIR_COEFF"][:16]) == half


def test_fir_polyphase_gain():
    taps = numerics.constants()["FIR_COEFF"]
    assert len(taps) == 31
    assert list(taps) == list(taps[::-1])
    assert taps[0::2].sum() == 2 ** 15
    assert taps[1::2].sum() == 2 ** 15
    assert taps.min() >= -32768 and taps.max() <= 32767


def test_loop_coefficients_are_two_powers():
    for value in numerics.constants()["LOOP_A"]:
        assert value > 0
        assert bin(value).count("1") <= 2


def test_loop_matches_design():
    _, exponents = loop_design.quantized_coefficients(loop_design.ideal_coefficients())
    scale, integers = loop_design.integer_coefficients(exponents)
    assert numerics.constants()["LOOP_A"] == integers
    normalized = [value / 2 ** scale for value in integers]
    assert np.abs(loop_design.poles(normalized)).max() < 1
    assert np.abs(loop_design.ntf(normalized)).max() <= 1.5


def test_package_rejects_unknown_line():
    text = numerics.PACKAGE.read_text().replace("endpackage", "  localparam int EXTRA;\nendpackage")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "package.sv"
        path.write_text(text)
        try:
            numerics.load_constants(path)
        except ValueError:
            return
    raise AssertionError("an unparsed line was accepted")


# interpolator and cic

def test_interpolate_impulse_gives_taps():
    x = np.zeros(20, dtype=np.int64)
    x[0] = -32768
    y, _ = numerics.interpolate(x, x)
    taps = numerics.constants()["FIR_COEFF"]
    assert list(-y[:31]) == list(taps)
    assert not y[31:].any()


def test_interpolate_matches_reference():
    taps = numerics.constants()["FIR_COEFF"]
    x_i = np.concatenate([full_scale(200), np.full(20, 32767), np.full(20, -32768)])
    x_q = full_scale(len(x_i))
    y_i, y_q = numerics.interpolate(x_i, x_q)
    assert list(y_i) == reference_interpolate(x_i, taps)
    assert list(y_q) == reference_interpolate(x_q, taps)


def test_reference_detects_flipped_tap():
    taps = numerics.constants()["FIR_COEFF"].copy()
    taps[9] = -taps[9]
    x = full_scale(64)
    y, _ = numerics.interpolate(x, x, taps=taps)
    assert list(y) != reference_interpolate(x, numerics.constants()["FIR_COEFF"])


def test_interpolate_dc_gain():
    y, _ = numerics.interpolate(np.full(40, 12345), np.zeros(40))
    assert set(y[40:]) == {12345}


def test_cic_matches_unbounded():
    largest = 2 ** 17 - 1
    patterns = [
        RNG.integers(-2 ** 17, 2 ** 17, size=60),
        np.array([largest, -2 ** 17] * 30),
        np.array([largest] * 10 + [-2 ** 17] * 10 + [largest] * 10),
        np.array([-2 ** 17, -2 ** 17, largest, largest] * 8),
    ]
    for y in patterns:
        assert np.array_equal(numerics.cic(y), numerics.cic_unbounded(y))


def test_cic_dc_gain_and_length():
    z = numerics.cic(np.full(10, -70000))
    assert len(z) == 320
    assert set(z[5 * 32:]) == {-70000}


def test_cic_impulse_start():
    y = np.zeros(4, dtype=np.int64)
    y[0] = 2 ** 15
    z = numerics.cic(y)
    assert list(z[:4]) == [1, 4, 10, 20]


# nco, sine table and mixer

def test_nco_phase():
    words = [0, 1, 2 ** 32 - 1, 123456789, 2 ** 31]
    theta = numerics.nco_phase(words)
    phase = 0
    for n in range(len(theta)):
        assert theta[n] == phase
        phase = (phase + words[n // 64]) % 2 ** 32


def test_sine_quadrant_rule():
    for depth in (128, 256, 512):
        theta = np.concatenate([RNG.integers(0, 2 ** 32, size=2000), [0, 2 ** 30, 2 ** 31, 3 * 2 ** 30, 2 ** 32 - 1]])
        sine = numerics.sine(theta, depth)
        cosine = numerics.cosine(theta, depth)
        for value, s, c in zip(theta, sine, cosine):
            assert s == reference_sine(int(value), depth)
            assert c == reference_sine((int(value) + 2 ** 30) % 2 ** 32, depth)
        exact = 32767 * np.sin(2 * np.pi * theta / 2 ** 32)
        assert np.abs(sine - exact).max() <= 32767 * np.pi / 2 / depth + 1


def test_sine_rom_file_is_current():
    path = Path(__file__).resolve().parent.parent / "rtl" / "sdm_sine_rom.svh"
    assert path.read_text() == sine_table.render()


def test_mix_rounding_and_saturation():
    z_i = np.array([131071, -131072, 3, 4, 0, 46000, -46000, 8, -8])
    z_q = np.array([-131072, 131071, 0, 0, 0, -46000, 46000, 0, 0])
    theta = np.array([2 ** 29, 2 ** 29, 0, 0, 0, 2 ** 29, 2 ** 29, 0, 0])
    r = numerics.mix(z_i, z_q, theta)
    for n in range(len(r)):
        c = reference_sine((int(theta[n]) + 2 ** 30) % 2 ** 32, numerics.DEFAULT_DEPTH)
        s = reference_sine(int(theta[n]), numerics.DEFAULT_DEPTH)
        value = (int(z_i[n]) * c - int(z_q[n]) * s + 2 ** 17) // 2 ** 18
        assert r[n] == min(8191, max(-8192, value))
    assert r[0] == 8191 and r[1] == -8192
    assert list(r[3:5]) == [0, 0] and r[7] == 1 and r[8] == -1


def test_tile_constant_carrier():
    r = numerics.tile(np.tile([32767, 0], (24, 1)), 0)
    assert len(r) == 24 * 64
    expected = (32767 * reference_sine(2 ** 30, numerics.DEFAULT_DEPTH) + 2 ** 17) // 2 ** 18
    assert set(r[18 * 64:]) == {expected}


def test_tile_full_scale_step_fits():
    for word in (0, 2 ** 29, 987654321):
        r = numerics.mix_unsaturated(
            *[numerics.cic(y) for y in numerics.interpolate(np.full(32, 32767), np.full(32, -32768))],
            numerics.nco_phase(np.full(32, word)))
        assert -8192 <= r.min() and r.max() <= 8191


# carrier sum and modulator

def test_carrier_sum():
    tiles = [RNG.integers(-8192, 8192, size=500) for _ in range(8)]
    tiles[0][:5] = 8191
    tiles[1][:5] = 8191
    clip = numerics.constants()["SUM_CLIP"]
    total = numerics.carrier_sum(tiles)
    assert np.array_equal(total, np.clip(np.sum(tiles, axis=0), -clip, clip))
    assert np.array_equal(numerics.carrier_sum([np.full(4, 8191)] * 8), np.full(4, clip))
    assert np.array_equal(numerics.carrier_sum([np.full(4, -8192)] * 8), np.full(4, -clip))


def test_modulate_matches_reference():
    clip = numerics.constants()["SUM_CLIP"]
    u = np.concatenate([RNG.integers(-clip, clip + 1, size=3000), np.full(500, clip), np.full(500, -clip)])
    bits, state = numerics.modulate(u)
    reference_bits, reference_state = reference_modulate(u, numerics.constants()["LOOP_A"])
    assert list(bits) == reference_bits
    assert state == reference_state


def test_modulate_by_four_matches():
    clip = numerics.constants()["SUM_CLIP"]
    time = np.arange(4000)
    u = np.round(clip * np.sin(2 * np.pi * 0.013 * time)).astype(np.int64)
    assert np.array_equal(numerics.modulate_by_four(u)[0], numerics.modulate(u)[0])
    assert numerics.modulate_by_four(u)[1] == numerics.modulate(u)[1]
    bits, state = numerics.modulate(u[:2000])
    rest, _ = numerics.modulate_by_four(u[2000:], state)
    assert np.array_equal(np.concatenate([bits, rest]), numerics.modulate(u)[0])


def test_quantizer_terms():
    states, decisions = numerics.quantizer_terms()
    coefficients = numerics.constants()["LOOP_A"]
    for _ in range(50):
        start = tuple(int(value) for value in RNG.integers(-2 ** 24, 2 ** 24, size=4))
        history = [int(value) for value in RNG.choice([-1, 1], size=3)]
        state = start
        for j in range(4):
            predicted = sum(w * x for w, x in zip(states[j], start))
            predicted += sum(w * 65536 * d for w, d in zip(decisions[j], history[:j]))
            assert predicted == state[3]
            if j < 3:
                state = numerics._step(state, int(RNG.integers(-40000, 40000)), history[j], coefficients)


def test_modulate_flags_overflow():
    widths = tuple(width - 4 for width in numerics.constants()["LOOP_WIDTHS"])
    try:
        numerics.modulate(np.full(2000, numerics.constants()["SUM_CLIP"]), widths=widths)
    except numerics.LoopOverflow:
        return
    raise AssertionError("narrow states did not overflow")


def test_state_bounds_at_clip():
    constants = numerics.constants()
    stimuli = loop_design.check_stimuli(constants["SUM_CLIP"], multitone_frames=128)
    loop_design.state_peaks(constants["LOOP_A"], constants["LOOP_WIDTHS"], stimuli)


def test_state_bounds_fail_beyond_stable_level():
    constants = numerics.constants()
    stimuli = {"dc": np.full(5000, int(0.85 * 65536))}
    try:
        loop_design.state_peaks(constants["LOOP_A"], constants["LOOP_WIDTHS"], stimuli)
    except numerics.LoopOverflow:
        return
    raise AssertionError("an unstable input did not overflow")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
