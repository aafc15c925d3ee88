"""Bit-exact arithmetic of the saimaa-sdm datapath.

The constants are read from rtl/sdm_coefficients_pkg.sv, so the model uses the values that the RTL
compiles. Arrays are numpy int64.
"""

import re
from pathlib import Path

import numpy as np

try:
    from .sine_table import table as _sine_table
except ImportError:
    from sine_table import table as _sine_table

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "sdm_coefficients_pkg.sv"

SCALAR_NAMES = (
    "FIR_TAPS", "LOOP_FEEDBACK", "LOOP_A1", "LOOP_A2", "LOOP_A3", "LOOP_A4",
    "LOOP_X1_WIDTH", "LOOP_X2_WIDTH", "LOOP_X3_WIDTH", "LOOP_X4_WIDTH", "SUM_CLIP",
)

SAMPLES_PER_FRAME = 64
CIC_RATIO = 32
CIC_ORDER = 4
COMB_WIDTHS = (19, 20, 21, 22)
INTEGRATOR_WIDTHS = (21, 25, 29, 33)
CIC_SHIFT = 15
FIR_SHIFT = 15
Y_WIDTH = 18
MIXER_SHIFT = 18
R_LIMIT = 8191
DEFAULT_DEPTH = 128


def load_constants(path=PACKAGE):
    """Read the coefficient package. Any line that is not understood is an error."""
    text = Path(path).read_text()
    scalars = {}
    coefficients = []
    in_array = False
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        if stripped in ("package sdm_coefficients_pkg;", "endpackage"):
            continue
        match = re.fullmatch(r"localparam (?:int|longint) (\w+) = (-?\d+);", stripped)
        if match:
            scalars[match.group(1)] = int(match.group(2))
            continue
        if stripped == "function automatic logic signed [15:0] fir_coeff(input int index);":
            in_array = True
            continue
        match = re.fullmatch(r"(\d+): fir_coeff = (-?)16'sd(\d+);", stripped)
        if in_array and match and int(match.group(1)) == len(coefficients):
            value = int(match.group(3))
            coefficients.append(-value if match.group(2) else value)
            continue
        if in_array and stripped in ("case (index)", "default: fir_coeff = 16'sd0;", "endcase"):
            continue
        if in_array and stripped == "endfunction":
            in_array = False
            continue
        raise ValueError(f"{path}:{number}: unexpected line: {stripped}")
    missing = [name for name in SCALAR_NAMES if name not in scalars]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    if len(coefficients) != 16 or scalars["FIR_TAPS"] != 31:
        raise ValueError(f"{path}: FIR_COEFF must hold h(0) to h(15) of a 31-tap filter")
    return scalars, coefficients


def full_taps(half):
    """h(0) to h(30) from h(0) to h(15)."""
    half = list(half)
    return np.array(half + half[14::-1], dtype=np.int64)


_CONSTANTS = {}


def constants():
    """FIR_COEFF, LOOP_FEEDBACK, LOOP_A, LOOP_WIDTHS and SUM_CLIP from the package, read once."""
    if not _CONSTANTS:
        scalars, half = load_constants()
        _CONSTANTS.update(
            FIR_COEFF=full_taps(half),
            LOOP_FEEDBACK=scalars["LOOP_FEEDBACK"],
            LOOP_A=tuple(scalars[f"LOOP_A{i}"] for i in range(1, 5)),
            LOOP_WIDTHS=tuple(scalars[f"LOOP_X{i}_WIDTH"] for i in range(1, 5)),
            SUM_CLIP=scalars["SUM_CLIP"],
        )
    return _CONSTANTS


def __getattr__(name):
    # the package is read on first use so that the design scripts can import this module before it exists
    if name in ("FIR_COEFF", "LOOP_FEEDBACK", "LOOP_A", "LOOP_WIDTHS", "SUM_CLIP"):
        return constants()[name]
    raise AttributeError(name)


def wrap(values, width):
    """Two's-complement wrap to a signed register of the given width."""
    values = np.asarray(values, dtype=np.int64)
    offset = np.int64(1) << (width - 1)
    mask = (np.int64(1) << width) - 1
    return ((values + offset) & mask) - offset


def _check_range(values, low, high, what):
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{what} outside {low} to {high}")


# interpolator

def _interpolate_one(x, taps):
    x = np.asarray(x, dtype=np.int64)
    _check_range(x, -32768, 32767, "interpolator input")
    count = len(x)
    even = np.convolve(x, taps[0::2])[:count]
    odd = np.convolve(x, taps[1::2])[:count]
    y = np.empty(2 * count, dtype=np.int64)
    y[0::2] = (even + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT
    y[1::2] = (odd + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT
    _check_range(y, -(1 << (Y_WIDTH - 1)), (1 << (Y_WIDTH - 1)) - 1, "interpolator output")
    return y


def interpolate(x_i, x_q, taps=None):
    """y(2k), y(2k+1) for every fed sample x(k), from zero history."""
    taps = constants()["FIR_COEFF"] if taps is None else np.asarray(taps, dtype=np.int64)
    return _interpolate_one(x_i, taps), _interpolate_one(x_q, taps)


# cic

def cic(y):
    """z(n) for n = 0 to 32 len(y) - 1, with the comb output of y(k) at n = 32k."""
    y = np.asarray(y, dtype=np.int64)
    _check_range(y, -(1 << (Y_WIDTH - 1)), (1 << (Y_WIDTH - 1)) - 1, "cic input")
    stage = y
    for width in COMB_WIDTHS:
        delayed = np.concatenate(([0], stage[:-1]))
        stage = wrap(stage - delayed, width)
    stuffed = np.zeros(CIC_RATIO * len(y), dtype=np.int64)
    stuffed[::CIC_RATIO] = stage
    # int64 overflow inside cumsum is harmless because every register is narrower than 64 bits
    stage = stuffed
    for width in INTEGRATOR_WIDTHS:
        stage = wrap(np.cumsum(stage), width)
    return stage >> CIC_SHIFT


def cic_unbounded(y):
    """Reference CIC with unbounded integers, used to show that the wrap is exact."""
    y = [int(value) for value in y]
    stage = y
    for _ in range(CIC_ORDER):
        stage = [stage[k] - (stage[k - 1] if k else 0) for k in range(len(stage))]
    stuffed = [0] * (CIC_RATIO * len(y))
    stuffed[::CIC_RATIO] = stage
    for _ in range(CIC_ORDER):
        total = 0
        integrated = []
        for value in stuffed:
            total += value
            integrated.append(total)
        stuffed = integrated
    return np.array([value >> CIC_SHIFT for value in stuffed], dtype=np.int64)


# nco and sine table

def nco_phase(freq_per_frame):
    """theta(n) for n = 0 to 64 len(freq_per_frame) - 1, theta(0) = 0."""
    words = np.asarray(freq_per_frame, dtype=np.uint64)
    _check_range(words, 0, (1 << 32) - 1, "frequency word")
    steps = np.repeat(words, SAMPLES_PER_FRAME)
    theta = np.zeros(len(steps), dtype=np.uint64)
    theta[1:] = np.cumsum(steps[:-1], dtype=np.uint64)
    return (theta & np.uint64(0xFFFFFFFF)).astype(np.int64)


_TABLES = {}


def sine_table(depth):
    if depth not in _TABLES:
        if depth not in (128, 256, 512):
            raise ValueError(f"unsupported table depth {depth}")
        _TABLES[depth] = np.array(_sine_table(depth), dtype=np.int64)
    return _TABLES[depth]


def sine(theta, depth=DEFAULT_DEPTH):
    theta = np.asarray(theta, dtype=np.int64)
    _check_range(theta, 0, (1 << 32) - 1, "phase")
    table = sine_table(depth)
    bits = depth.bit_length() - 1
    quadrant = theta >> 30
    index = (theta >> (30 - bits)) & (depth - 1)
    mirrored = (quadrant & 1) == 1
    magnitude = table[np.where(mirrored, depth - 1 - index, index)]
    return np.where(quadrant >= 2, -magnitude, magnitude)


def cosine(theta, depth=DEFAULT_DEPTH):
    theta = np.asarray(theta, dtype=np.int64)
    _check_range(theta, 0, (1 << 32) - 1, "phase")
    return sine((theta + (1 << 30)) & 0xFFFFFFFF, depth)


# mixer and tile

def mix(z_i, z_q, theta, depth=DEFAULT_DEPTH):
    """r(n) = sat14(floor((zI cos - zQ sin + 2^17) / 2^18))."""
    z_i = np.asarray(z_i, dtype=np.int64)
    z_q = np.asarray(z_q, dtype=np.int64)
    product = z_i * cosine(theta, depth) - z_q * sine(theta, depth)
    rounded = (product + (1 << (MIXER_SHIFT - 1))) >> MIXER_SHIFT
    return np.clip(rounded, -R_LIMIT - 1, R_LIMIT)


def mix_unsaturated(z_i, z_q, theta, depth=DEFAULT_DEPTH):
    z_i = np.asarray(z_i, dtype=np.int64)
    z_q = np.asarray(z_q, dtype=np.int64)
    product = z_i * cosine(theta, depth) - z_q * sine(theta, depth)
    return (product + (1 << (MIXER_SHIFT - 1))) >> MIXER_SHIFT


def tile(samples, freq_words, depth=DEFAULT_DEPTH):
    """r(n) of one carrier from its datapath start.

    samples holds one (I, Q) pair per fed sample and freq_words the frequency word in force for each
    of them (or one word for all). An enable restart is a new call.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    words = np.broadcast_to(np.asarray(freq_words, dtype=np.int64), (len(samples),))
    y_i, y_q = interpolate(samples[:, 0], samples[:, 1])
    return mix(cic(y_i), cic(y_q), nco_phase(words), depth)


# carrier sum

def carrier_sum(r_list, clip=None):
    """Column sums of tiles 2j and 2j+1, their total, limited to plus or minus SUM_CLIP."""
    clip = constants()["SUM_CLIP"] if clip is None else clip
    tiles = [np.asarray(r, dtype=np.int64) for r in r_list]
    if not 1 <= len(tiles) <= 8:
        raise ValueError("between one and eight tile outputs")
    length = len(tiles[0])
    if any(len(r) != length for r in tiles):
        raise ValueError("tile outputs differ in length")
    tiles += [np.zeros(length, dtype=np.int64)] * (8 - len(tiles))
    for r in tiles:
        _check_range(r, -R_LIMIT - 1, R_LIMIT, "tile output")
    columns = [tiles[2 * j] + tiles[2 * j + 1] for j in range(4)]
    total = (columns[0] + columns[1]) + (columns[2] + columns[3])
    return np.clip(total, -clip, clip)


# modulator

class LoopOverflow(ArithmeticError):
    pass


def _limits(widths):
    return tuple(1 << (width - 1) for width in widths)


def modulate(u, state=(0, 0, 0, 0), coefficients=None, widths=None, peaks=None):
    """Decisions v(n) in {0, 1} and the final state (x1, x2, x3, x4).

    Raises LoopOverflow when a state leaves its signed width. When peaks is a list of four
    integers it is updated with the largest magnitude of each state.
    """
    a1, a2, a3, a4 = constants()["LOOP_A"] if coefficients is None else coefficients
    limit1, limit2, limit3, limit4 = _limits(constants()["LOOP_WIDTHS"] if widths is None else widths)
    feedback = constants()["LOOP_FEEDBACK"]
    d2, d3, d4 = a2 * feedback, a3 * feedback, a4 * feedback
    x1, x2, x3, x4 = (int(value) for value in state)
    inputs = [int(value) for value in np.asarray(u, dtype=np.int64)]
    bits = np.empty(len(inputs), dtype=np.uint8)
    high = [0, 0, 0, 0] if peaks is None else peaks
    for n, value in enumerate(inputs):
        if x4 >= 0:
            bits[n] = 1
            x1, x2, x3, x4 = x1 + a1 * (value - feedback), x2 + x1 - d2, x3 + x2 - d3, x4 + x3 - d4
        else:
            bits[n] = 0
            x1, x2, x3, x4 = x1 + a1 * (value + feedback), x2 + x1 + d2, x3 + x2 + d3, x4 + x3 + d4
        if not (-limit1 <= x1 < limit1 and -limit2 <= x2 < limit2
                and -limit3 <= x3 < limit3 and -limit4 <= x4 < limit4):
            raise LoopOverflow(f"loop state overflow after sample {n}: {(x1, x2, x3, x4)}")
        high[0] = max(high[0], abs(x1))
        high[1] = max(high[1], abs(x2))
        high[2] = max(high[2], abs(x3))
        high[3] = max(high[3], abs(x4))
    return bits, (x1, x2, x3, x4)


def _step(state, value, decision, coefficients):
    a1, a2, a3, a4 = coefficients
    x1, x2, x3, x4 = state
    level = constants()["LOOP_FEEDBACK"] * decision
    return (x1 + a1 * (value - level), x2 + x1 - a2 * level, x3 + x2 - a3 * level, x4 + x3 - a4 * level)


def modulate_by_four(u, state=(0, 0, 0, 0), coefficients=None):
    """The same recurrence, four samples per step as the hardware computes it.

    The quantizer input of sample j is evaluated from the state at the step for every history of the
    j earlier decisions (1 + 2 + 4 + 8 sign evaluations), the decisions are resolved in order, and the
    next state is taken from the 16 candidates. The inputs reach x4 only four samples later, so no
    quantizer input of a step depends on that step's inputs.
    """
    coefficients = constants()["LOOP_A"] if coefficients is None else coefficients
    inputs = [int(value) for value in np.asarray(u, dtype=np.int64)]
    if len(inputs) % 4:
        raise ValueError("input length must be a multiple of four")
    bits = np.empty(len(inputs), dtype=np.uint8)
    state = tuple(int(value) for value in state)
    for start in range(0, len(inputs), 4):
        group = inputs[start:start + 4]
        candidates = {(): state}
        signs = {}
        for j in range(4):
            for history in [h for h in candidates if len(h) == j]:
                signs[history] = 1 if candidates[history][3] >= 0 else -1
                for decision in (1, -1):
                    candidates[history + (decision,)] = _step(candidates[history], group[j], decision, coefficients)
        history = ()
        for j in range(4):
            history += (signs[history],)
        bits[start:start + 4] = [1 if decision > 0 else 0 for decision in history]
        state = candidates[history]
    return bits, state


def quantizer_terms(coefficients=None):
    """x4(n+j) for j = 0 to 3 as integer weights of (x1, x2, x3, x4) and of V v(n) to V v(n+j-1)."""
    a1, a2, a3, a4 = constants()["LOOP_A"] if coefficients is None else coefficients
    state_weights = [(0, 0, 0, 1), (0, 0, 1, 1), (0, 1, 2, 1), (1, 3, 3, 1)]
    decision_weights = [(), (-a4,), (-(a4 + a3), -a4), (-(a4 + 2 * a3 + a2), -(a4 + a3), -a4)]
    return state_weights, decision_weights
