#!/usr/bin/env python3
"""Writes the testbench vectors of every run into tests/cases."""

import argparse
import itertools
import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

try:
    from . import sdm_model as model
    from . import sdm_numerics as numerics
except ImportError:
    import sdm_model as model
    import sdm_numerics as numerics

CARRIERS = model.CARRIERS
FRAME = model.FRAME
Config = model.Config
Stimulus = model.Stimulus
Word = model.Word

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

CORE_RESET_CLOCKS = 64
APB_RESET_CYCLES = 4
CLOCKS_PER_PCLK = 10.0 / 0.8889
# the core takes a committed configuration within this many pclk cycles of the commit
COMMIT_WINDOW_PCLK = 24
# the APB copy of a counter lags the core by at most 20 pclk cycles
COUNTER_LAG_PCLK = 20
COUNTER_LAG = int(math.ceil((COUNTER_LAG_PCLK + 1) * CLOCKS_PER_PCLK))
# clocks simulated beyond a segment's checked length, for counter reads
TAIL = 700

# clk edges of the scan shift in the status_resets run, at the shift period of 10 ns
SHIFT_EDGES = 40

# The errors run's commits in phase 14 of F0 after a restart: the clock of the CONTROL write against F0's
# phase 0, and the release offset of the segment's core reset in sixteenths of a pclk cycle. With these the
# capture falls in F0 for leads of -60 to -48 (delays 1 to 0) and -60 to -54 (0 to 1), found by a sweep of
# the lead in steps of 6 clocks.
COMMIT_LEAD = (-54, -57)
COMMIT_OFFSET = (5, 11)

ID_VALUE = 0x53444D01
ID, CONTROL, ENABLE = 0x000, 0x004, 0x00C
UNDERRUN_COUNT, OVERRUN_COUNT, RESYNC_COUNT = 0x050, 0x054, 0x058
UNUSED = (0x008, 0x05C, 0x060, 0x100, 0x7F0, 0xFFC)

STANDARD_PHASES = (1, 2, 4, 6, 8, 10, 12, 14)
FIRST_PHASES = (0, 1, 2, 4, 6, 8, 10, 12)


def freq_address(carrier):
    return 0x010 + 4 * carrier


def delay_address(carrier):
    return 0x030 + 4 * carrier


def freq_word(megahertz):
    return int(round(megahertz * 1e6 / 4.5e9 * 2 ** 32)) % 2 ** 32


def pack(i_value, q_value):
    return ((int(i_value) & 0xFFFF) << 16) | (int(q_value) & 0xFFFF)


# traffic

class Traffic:
    """Two complex tones per carrier at baseband, a different pair for every carrier."""

    def __init__(self, seed, amplitude=0.45):
        generator = np.random.default_rng(seed)
        self.amplitude = amplitude
        self.rates = generator.uniform(-0.2, 0.2, size=(CARRIERS, 2))
        self.phases = generator.uniform(0, 2 * math.pi, size=(CARRIERS, 2))
        self.weights = generator.uniform(0.3, 1.0, size=(CARRIERS, 2))
        self.weights /= self.weights.sum(axis=1, keepdims=True)

    def sample(self, carrier, number):
        angle = 2 * math.pi * self.rates[carrier] * number + self.phases[carrier]
        value = self.amplitude * 32767 * np.sum(self.weights[carrier] * np.exp(1j * angle))
        return pack(round(value.real), round(value.imag))


class Constant:
    def __init__(self, data_of_rotation):
        self.data_of_rotation = data_of_rotation

    def sample(self, carrier, number):
        return self.data_of_rotation(carrier, number)


def rotations(traffic, count, first=0, layout=None, pause=None):
    """One rotation a frame, rotation r carrying sample first + r of every carrier.

    layout(r) gives the release phase of each carrier in rotation r, and pause(r) an extra release delay.
    """
    words = []
    for rotation in range(count):
        if layout is not None:
            phases = layout(rotation)
        elif rotation == 0:
            phases = FIRST_PHASES
        else:
            phases = STANDARD_PHASES
        shift = pause(rotation) if pause is not None else 0
        for carrier in range(CARRIERS):
            release = FRAME * rotation + phases[carrier] + shift
            words.append(Word(carrier, traffic.sample(carrier, first + rotation), release))
    words[0] = replace(words[0], release=0)
    return words


def lead_words(traffic, tags):
    return [Word(tag, traffic.sample(tag, 5000 + tag), 0) for tag in tags]


def random_words(seed):
    """Distinct 32-bit frequency words, so that every bit of every carrier's word is used."""
    generator = np.random.default_rng(seed)
    return tuple(int(word) for word in generator.integers(0, 1 << 32, size=CARRIERS, dtype=np.uint64))


def inverted(words):
    return tuple(word ^ 0xFFFFFFFF for word in words)


# Carrier 0 keeps a delay of 0 because its tile's activity gives the tile's power, and it must run at full
# rate from the first frame.
def workload_config():
    return Config(enable=0xFF, freq=random_words(71), delay=(0, 146, 37, 219, 73, 256, 110, 183))


# segments and runs

@dataclass
class Segment:
    stimulus: Stimulus
    length: int
    variants: list = field(default_factory=list)
    labels: list = field(default_factory=list)
    reference: Stimulus = None
    arrival: int = -1
    latency: int = -1
    traces: list = field(default_factory=list)
    reference_trace: object = None

    def run(self):
        stimuli = [self.stimulus] + self.variants
        self.traces = [model.simulate(replace(stimulus, length=self.length + TAIL)) for stimulus in stimuli]
        if self.reference is not None:
            self.reference_trace = model.simulate(replace(self.reference, length=self.length))
        return self

    def counter(self, name, clock):
        """A counter's value at `clock`, which must hold from the lag before it to well after it."""
        values = {getattr(trace, name)[t] for trace in self.traces
                  for t in range(max(0, clock - COUNTER_LAG), clock + TAIL // 2)}
        if len(values) != 1:
            raise ValueError(f"{name} is not settled around clock {clock}: {sorted(values)}")
        return values.pop()

    def settled(self, clock):
        """The first clock from `clock` on at which all three counters can be read."""
        for candidate in range(clock, self.length):
            try:
                for name in ("underrun", "overrun", "resync"):
                    self.counter(name, candidate)
            except ValueError:
                continue
            return candidate
        raise ValueError(f"the counters do not settle after clock {clock}")


class Case:
    def __init__(self, name):
        self.name = name
        self.segments = []
        self.script = []

    def add(self, segment):
        self.segments.append(segment.run())
        return len(self.segments) - 1

    def op(self, *tokens):
        self.script.append(" ".join(str(token) for token in tokens))

    def write_config(self, config, previous=None, commit=True):
        if previous is None or config.enable != previous.enable:
            self.op("write", ENABLE, config.enable)
        for carrier in range(CARRIERS):
            if previous is None or config.freq[carrier] != previous.freq[carrier]:
                self.op("write", freq_address(carrier), config.freq[carrier])
            if previous is None or config.delay[carrier] != previous.delay[carrier]:
                self.op("write", delay_address(carrier), config.delay[carrier])
        if commit:
            self.op("write", CONTROL, 1)

    def start(self, index, config, wait=True, offset=-1):
        """Run start: APB out of reset, configuration committed while the core is held, core released.

        A non-negative offset releases the core that many sixteenths of a pclk cycle after a pclk edge.
        """
        self.op("segment", index)
        self.op("release_apb", APB_RESET_CYCLES)
        self.op("read", ID, ID_VALUE)
        if config != model.DEFAULT_CONFIG:
            self.write_config(config, model.DEFAULT_CONFIG)
            self.op("read", CONTROL, 1)
        self.op("release_core", CORE_RESET_CLOCKS, offset)
        if wait:
            self.op("wait_start")
            self.op("poll", CONTROL, 1, 0, 40)

    def restart(self, index, *steps, offset=-1):
        """Core reset alone, with APB steps while it is held, then the start of segment `index`."""
        self.op("core_reset", index)
        for step in steps:
            self.op(*step)
        self.op("release_core", CORE_RESET_CLOCKS, offset)
        self.op("wait_start")

    def counters(self, index, clock):
        segment = self.segments[index]
        self.op("wait_clock", clock)
        self.op("read", UNDERRUN_COUNT, segment.counter("underrun", clock))
        self.op("read", OVERRUN_COUNT, segment.counter("overrun", clock))
        self.op("read", RESYNC_COUNT, segment.counter("resync", clock))

    def end_segment(self, index):
        self.op("wait_clock", self.segments[index].length - 1)

    def render(self):
        lines = [f"// generated by model/make_vectors.py, run {self.name}, do not edit"]
        lines.append(f"segments {len(self.segments)}")
        for index, segment in enumerate(self.segments):
            lines.append(f"segment {index} {segment.length} {len(segment.stimulus.lead)} "
                         f"{len(segment.stimulus.words)} {len(segment.traces)} {segment.arrival} {segment.latency}")
            for word in segment.stimulus.lead:
                lines.append(f"lead {word.tag} {word.data:08x}")
            for word in segment.stimulus.words:
                lines.append(f"word {word.tag} {word.data:08x} {word.release}")
            labels = segment.labels or ["exact"]
            base = None
            for number, trace in enumerate(segment.traces):
                stream = [trace.port_byte(t) for t in range(segment.length)]
                start = 0
                if base is None:
                    base = stream
                else:
                    start = next((t for t in range(segment.length) if stream[t] != base[t]), segment.length)
                lines.append(f"candidate {number} {start} {labels[number]}")
                lines.extend(hex_lines(stream[start:]))
            if segment.reference is not None:
                lines.append("reference")
                lines.extend(hex_lines([segment.reference_trace.port_byte(t) for t in range(segment.length)]))
        lines.append(f"script {len(self.script)}")
        lines.extend(self.script)
        lines.append("end")
        return "\n".join(lines) + "\n"


def hex_lines(stream, width=32):
    return [" ".join(f"{value:02x}" for value in stream[start:start + width])
            for start in range(0, len(stream), width)]


def commit_frames(clock, window=COMMIT_WINDOW_PCLK):
    """Frames whose slot can be the first to use a configuration committed after `clock`."""
    first = clock // FRAME + 1
    last = int(clock + (window + 4) * CLOCKS_PER_PCLK) // FRAME + 1
    return list(range(first, last + 1))


def candidates(base, changes, keep=True):
    """Stimuli for every combination of effect frames of the given (config, frames) changes."""
    stimuli, labels = [], []
    if keep:
        stimuli.append(base)
        labels.append("unchanged")
    for frames in itertools.product(*(frame_list for _, frame_list in changes)):
        if list(frames) != sorted(frames) or len(set(frames)) != len(frames):
            continue
        combined = list(base.changes) + [(frame, config) for (config, _), frame in zip(changes, frames)]
        stimuli.append(replace(base, changes=combined))
        labels.append("frame_" + "_".join(str(frame) for frame in frames))
    return stimuli, labels


def candidate_segment(stimuli, labels, length):
    return Segment(stimuli[0], length, variants=stimuli[1:], labels=labels)


def config_steps(config, previous):
    """APB writes that change the programmable registers from `previous` to `config`, and the commit."""
    steps = []
    if config.enable != previous.enable:
        steps.append(("write", ENABLE, config.enable))
    for carrier in range(CARRIERS):
        if config.freq[carrier] != previous.freq[carrier]:
            steps.append(("write", freq_address(carrier), config.freq[carrier]))
        if config.delay[carrier] != previous.delay[carrier]:
            steps.append(("write", delay_address(carrier), config.delay[carrier]))
    return steps + [("write", CONTROL, 1)]


def restart_frames(words, config, length):
    """Frames in whose slot the model restarts the numbering."""
    resync = model.run_ingress(Stimulus(words, config, length))[6]
    return [t // FRAME for t in range(1, length) if resync[t] > resync[t - 1]]


# runs

def case_workload():
    case = Case("workload")
    config = workload_config()
    length = 800 * FRAME
    # the reads of every carrier reach sample 512, so that its buffer's addresses wrap twice
    for carrier, delay in enumerate(config.delay):
        last_read = length // FRAME - 2 - delay
        if last_read < 2 * model.DEPTH:
            raise ValueError(f"carrier {carrier} reads only to sample {last_read}, and its buffer does not wrap twice")
    words = rotations(Traffic(11), (length + TAIL) // FRAME + 2)
    index = case.add(Segment(Stimulus(words, config, length), length))
    case.start(index, config, wait=False)
    case.op("wait_start")
    case.op("measure", FRAME + model.EGRESS_OFFSET, length)
    case.op("poll", CONTROL, 1, 0, 40)
    case.counters(index, length - 1)
    case.op("figure_throughput")
    return case


def case_latency():
    case = Case("latency")
    table = model.latency_table()
    worst = max(table, key=table.get)
    for number, phase in enumerate(sorted({0, 1, 5, 9, 14, worst})):
        word_frame = 0 if phase == 0 else 2
        marked = model.latency_stimulus(phase, True, word_frame)
        plain = model.latency_stimulus(phase, False, word_frame)
        arrival = FRAME * word_frame + phase
        length = arrival + table[phase] + 8
        index = case.add(Segment(marked, length, reference=plain, arrival=arrival, latency=table[phase]))
        if number == 0:
            case.start(index, marked.config, offset=number)
        else:
            case.restart(index, offset=number)
        case.end_segment(index)
    case.op("figure_latency")
    return case


def case_resets():
    case = Case("resets")
    traffic = Traffic(23)
    base = Config(enable=0xFF, freq=workload_config().freq, delay=(0, 0, 1, 1, 2, 2, 3, 3))
    other = replace(base, enable=0xDB, freq=base.freq[:2] + (freq_word(120.0),) + base.freq[3:],
                    delay=(0, 2, 1, 1, 2, 2, 0, 3))
    stepped = Config(enable=0xFF, delay=(0, 0, 1, 1, 2, 2, 3, 3))
    default = model.DEFAULT_CONFIG

    def segment(config, length, lead=(), first=0):
        words = rotations(traffic, (length + TAIL) // FRAME + 2, first=first)
        return case.add(Segment(Stimulus(words, config, length, lead=lead_words(traffic, lead)), length))

    # both resets at their minimum lengths from the start, default configuration
    first = segment(default, 120, lead=(6, 7))
    case.op("segment", first)
    case.op("release_both", CORE_RESET_CLOCKS, APB_RESET_CYCLES)
    case.op("read", ID, ID_VALUE)
    case.op("wait_start")
    case.end_segment(first)

    # core reset alone with one commit while it is held
    odd = segment(base, 800, lead=(2, 3, 4, 5, 6, 7), first=30)
    case.op("core_reset", odd)
    case.write_config(base, default)
    case.op("read", CONTROL, 1)
    case.op("release_core", CORE_RESET_CLOCKS, -1)
    case.op("wait_start")
    case.op("poll", CONTROL, 1, 0, 40)

    # APB reset alone in mid-traffic after an odd number of commits, with an access in its first cycle
    case.op("wait_clock", 200)
    case.op("apb_reset", APB_RESET_CYCLES)
    case.op("read", ID, ID_VALUE)
    case.op("read", ENABLE, 0)
    case.op("read", freq_address(2), 0)
    case.op("read", delay_address(7), 0)
    case.op("read", CONTROL, 0)
    case.counters(odd, 600)
    case.write_config(other, default, commit=False)
    case.end_segment(odd)

    # core reset alone with two commits while it is held
    even = segment(other, 700, lead=(1,), first=60)
    case.restart(even, ("write", CONTROL, 1), ("write", CONTROL, 1), ("read", CONTROL, 1), offset=3)
    case.op("poll", CONTROL, 1, 0, 40)

    # APB reset alone after an even number of commits, the core keeps its configuration
    case.op("wait_clock", 150)
    case.op("apb_reset", APB_RESET_CYCLES)
    case.op("read", ID, ID_VALUE)
    case.op("read", ENABLE, 0)
    case.write_config(stepped, default, commit=False)
    case.counters(even, 600)
    case.end_segment(even)

    # core reset at every frame phase, the source resuming in mid-rotation
    for phase in range(FRAME):
        length = 6 * FRAME + phase
        index = segment(stepped, length, lead=tuple(range(1 + phase % 7, CARRIERS)), first=100 + 10 * phase)
        if phase == 0:
            case.restart(index, ("write", CONTROL, 1))
            case.op("poll", CONTROL, 1, 0, 40)
        else:
            case.restart(index)
        case.end_segment(index)

    # both resets together in mid-traffic at their minimum lengths
    together = segment(default, 150, lead=(4, 5, 6, 7), first=300)
    case.op("both_reset", together)
    case.op("release_both", CORE_RESET_CLOCKS, APB_RESET_CYCLES)
    case.op("read", ID, ID_VALUE)
    case.op("wait_start")
    case.op("read", ENABLE, 0)
    case.end_segment(together)

    # both released in the same clock
    same = segment(default, 100, lead=(7,), first=400)
    case.op("both_reset", same)
    case.op("release_together", CORE_RESET_CLOCKS, APB_RESET_CYCLES)
    case.op("wait_start")
    case.end_segment(same)
    return case


def case_exchange():
    """Core resets in every pclk cycle of a commit exchange, and a commit during the start-up exchange."""
    case = Case("exchange")
    traffic = Traffic(31)
    configs = (Config(enable=0x0F), Config(enable=0xF0))
    length = 96

    def words(count, first):
        return rotations(traffic, count, first=first)

    current = configs[0]
    index = case.add(Segment(Stimulus(words((length + TAIL) // FRAME + 2, 0), current, length), length))
    case.start(index, current)
    for cycle in range(20):
        following = configs[(cycle + 1) % 2]
        case.op("write", ENABLE, following.enable)
        case.end_segment(index)
        case.op("write", CONTROL, 1)
        case.op("wait_pclk", cycle)
        stimulus = Stimulus(words((length + TAIL) // FRAME + 2, 50 * (cycle + 1)), following, length,
                            lead=lead_words(traffic, (5, 6, 7)[cycle % 3:]))
        index = case.add(Segment(stimulus, length))
        case.restart(index)
        case.op("poll", CONTROL, 1, 0, 40)
        current = following

    # a commit during the start-up exchange is taken in a second exchange
    following = configs[0] if current == configs[1] else configs[1]
    case.op("write", ENABLE, following.enable)
    case.end_segment(index)
    frames = list(range(1, commit_frames(0)[-1] + 2))
    length = frames[-1] * FRAME + model.EGRESS_OFFSET + 64
    base = Stimulus(words((length + TAIL) // FRAME + 2, 2000), current, length)
    stimuli, labels = candidates(base, [(following, frames)])
    stimuli[0] = replace(base, config=following)
    labels[0] = "taken_at_start"
    index = case.add(candidate_segment(stimuli, labels, length))
    case.op("core_reset", index)
    case.op("release_core", CORE_RESET_CLOCKS, -1)
    case.op("wait_pclk", 6)
    case.op("write", CONTROL, 1)
    case.op("read", CONTROL, 1)
    case.op("wait_start")
    case.op("poll", CONTROL, 1, 0, 60)
    case.end_segment(index)

    # a second commit while the first one is being taken
    current = following
    first_change, second_change = Config(enable=0x33), Config(enable=0xCC)
    commit_clock = 100
    first_frames, second_frames = commit_frames(commit_clock), commit_frames(commit_clock + 60)
    length = second_frames[-1] * FRAME + model.EGRESS_OFFSET + 64
    base = Stimulus(words((length + TAIL) // FRAME + 2, 3000), current, length, lead=lead_words(traffic, (6,)))
    both, both_labels = candidates(base, [(first_change, first_frames), (second_change, second_frames)], keep=False)
    last, last_labels = candidates(base, [(second_change, second_frames)], keep=False)
    index = case.add(candidate_segment(both + last, both_labels + ["second_only_" + label for label in last_labels],
                                       length))
    case.restart(index)
    case.op("write", ENABLE, first_change.enable)
    case.op("wait_clock", commit_clock)
    case.op("write", CONTROL, 1)
    case.op("write", ENABLE, second_change.enable)
    case.op("write", CONTROL, 1)
    case.op("read", CONTROL, 1)
    case.op("poll", CONTROL, 1, 0, 60)
    case.end_segment(index)

    # A commit that meets an exchange waits, and keeps the values of its own write. Commit X takes the running
    # configuration again, commit A follows 0 to 16 pclk cycles later, and 0 to 2 cycles after A one register
    # is written and never committed. The core must keep the running configuration throughout.
    previous = current
    running = Config(enable=0xFF, freq=random_words(43), delay=(2,) * CARRIERS)
    uncommitted = (("write", ENABLE, 0x0F), ("write", freq_address(3), inverted(running.freq)[3]),
                   ("write", delay_address(5), 9))
    commit_clock = 160
    length = commit_frames(commit_clock + int(24 * CLOCKS_PER_PCLK))[-1] * FRAME + model.EGRESS_OFFSET + 64
    for gap in range(17):
        stimulus = Stimulus(words((length + TAIL) // FRAME + 2, 4000 + 40 * gap), running, length)
        index = case.add(Segment(stimulus, length))
        case.restart(index, *config_steps(running, previous), offset=gap % 16)
        previous = running
        case.op("poll", CONTROL, 1, 0, 40)
        case.op("wait_clock", commit_clock)
        case.op("write", CONTROL, 1)
        case.op("wait_pclk", gap)
        case.op("write", CONTROL, 1)
        case.op("wait_pclk", (gap // 3) % 3)
        case.op(*uncommitted[gap % 3])
        case.op("poll", CONTROL, 1, 0, 60)
        case.end_segment(index)
        restored = {ENABLE: running.enable, freq_address(3): running.freq[3], delay_address(5): running.delay[5]}
        case.op("write", uncommitted[gap % 3][1], restored[uncommitted[gap % 3][1]])

    # the same at start-up: a commit that meets the start-up exchange, then a write that is never committed
    for wait in range(0, 9, 2):
        stimulus = Stimulus(words((length + TAIL) // FRAME + 2, 5000 + 40 * wait), running, length)
        index = case.add(Segment(stimulus, length))
        case.op("core_reset", index)
        case.op("release_core", CORE_RESET_CLOCKS, -1)
        case.op("wait_pclk", wait)
        case.op("write", CONTROL, 1)
        case.op("wait_pclk", wait % 3)
        case.op("write", ENABLE, 0x0F)
        case.op("wait_start")
        case.op("poll", CONTROL, 1, 0, 60)
        case.end_segment(index)
        case.op("write", ENABLE, running.enable)
    return case


def case_apb_resets():
    """APB resets in every pclk cycle of a commit exchange and during the start-up exchange."""
    case = Case("apb_resets")
    traffic = Traffic(37)
    kept, committed = Config(enable=0x3C), Config(enable=0xC3)
    default = model.DEFAULT_CONFIG
    commit_clock = 100
    frames = commit_frames(commit_clock)
    length = frames[-1] * FRAME + model.EGRESS_OFFSET + 64

    def stimulus(config, first, lead=()):
        return Stimulus(rotations(traffic, (length + TAIL) // FRAME + 2, first=first), config, length,
                        lead=lead_words(traffic, lead))

    for cycle in range(14):
        stimuli, labels = candidates(stimulus(kept, 40 * cycle, (6, 7)), [(committed, frames)])
        index = case.add(candidate_segment(stimuli, labels, length))
        if cycle == 0:
            case.start(index, kept)
        else:
            case.restart(index, ("write", ENABLE, kept.enable), ("write", CONTROL, 1))
            case.op("poll", CONTROL, 1, 0, 40)
        case.op("write", ENABLE, committed.enable)
        case.op("wait_clock", commit_clock)
        case.op("write", CONTROL, 1)
        case.op("wait_pclk", cycle)
        case.op("apb_reset", APB_RESET_CYCLES)
        case.op("read", ENABLE, 0)
        case.op("read", CONTROL, 0)
        case.end_segment(index)

    # APB reset during the start-up exchange, in_ready still rises
    short = 120
    for cycle in range(0, 18, 3):
        base = Stimulus(rotations(traffic, (short + TAIL) // FRAME + 2, first=900 + 40 * cycle), kept, short,
                        lead=lead_words(traffic, (3,)))
        index = case.add(Segment(base, short, variants=[replace(base, config=default)],
                                 labels=["taken_before_reset", "defaults"]))
        case.op("core_reset", index)
        case.op("write", ENABLE, kept.enable)
        case.op("write", CONTROL, 1)
        case.op("release_core", CORE_RESET_CLOCKS, -1)
        case.op("wait_pclk", cycle)
        case.op("apb_reset", APB_RESET_CYCLES)
        case.op("wait_start")
        case.op("read", ENABLE, 0)
        case.end_segment(index)
    return case


def case_carriers():
    case = Case("carriers")
    traffic = Traffic(41)
    config = workload_config()
    alone = replace(config, enable=0x04, delay=(0,) * CARRIERS)
    length = 300
    index = case.add(Segment(Stimulus(rotations(traffic, (length + TAIL) // FRAME + 2), alone, length), length))
    case.start(index, alone, offset=8)
    case.end_segment(index)

    # carrier 5 disabled and enabled again in mid-traffic
    full = replace(alone, enable=0xFF)
    without = replace(full, enable=0xDF)
    disable_clock, enable_clock = 150, 600
    first_frames, second_frames = commit_frames(disable_clock), commit_frames(enable_clock)
    length = second_frames[-1] * FRAME + model.EGRESS_OFFSET + 64
    base = Stimulus(rotations(traffic, (length + TAIL) // FRAME + 2, first=100), full, length,
                    lead=lead_words(traffic, (2, 3)))
    stimuli, labels = candidates(base, [(without, first_frames), (full, second_frames)], keep=False)
    index = case.add(candidate_segment(stimuli, labels, length))
    case.restart(index, ("write", ENABLE, full.enable), ("write", CONTROL, 1), offset=9)
    case.op("poll", CONTROL, 1, 0, 40)
    case.op("write", ENABLE, without.enable)
    case.op("wait_clock", disable_clock)
    case.op("write", CONTROL, 1)
    case.op("poll", CONTROL, 1, 0, 40)
    case.op("write", ENABLE, full.enable)
    case.op("wait_clock", enable_clock)
    case.op("write", CONTROL, 1)
    case.op("poll", CONTROL, 1, 0, 40)
    case.end_segment(index)
    return case


def case_phases():
    """Words offered at every frame phase, including the two in which in_ready is low."""
    case = Case("phases")
    traffic = Traffic(43)
    config = replace(workload_config(), delay=(2,) * CARRIERS)
    length = 48 * FRAME + model.EGRESS_OFFSET + 64

    def layout(rotation):
        if rotation == 0:
            return FIRST_PHASES
        start = rotation % FRAME
        if rotation < 24:
            return tuple(start + carrier for carrier in range(CARRIERS))
        return tuple(start + 2 * carrier for carrier in range(CARRIERS))

    words = rotations(traffic, (length + TAIL) // FRAME + 2, layout=layout)
    index = case.add(Segment(Stimulus(words, config, length), length))
    case.start(index, config)
    case.counters(index, length - 1)
    return case


def case_delays():
    case = Case("delays")
    traffic = Traffic(47)
    freq = inverted(workload_config().freq)
    longest = Config(enable=0xFF, freq=freq, delay=(256, 256, 255, 128, 1, 256, 17, 256))
    length = 530 * FRAME + model.EGRESS_OFFSET + 64

    def layout(rotation):
        if rotation == 0:
            return FIRST_PHASES
        start = 1 + (5 * rotation) % 14
        return tuple(start + carrier for carrier in range(CARRIERS))

    # bursts that run ahead of the reads as the slots pass samples 256 and 512
    def early(rotation):
        for first, last in ((258, 264), (508, 516)):
            if first <= rotation < last:
                return FRAME * (first - rotation)
        return 0

    words = rotations(traffic, (length + TAIL) // FRAME + 2, layout=layout, pause=early)
    index = case.add(Segment(Stimulus(words, longest, length), length))
    case.start(index, longest, offset=10)
    case.counters(index, length - 1)

    # a decrease, then an increase in its own segment
    previous = longest
    for number, (before, after, clock) in enumerate((((40,) * 8, (30, 30, 30, 30, 40, 40, 40, 40), 800),
                                                     ((20,) * 8, (20, 20, 20, 20, 50, 50, 50, 50), 640))):
        start_config = replace(longest, delay=before)
        changed = replace(longest, delay=after)
        frames = commit_frames(clock)
        length = frames[-1] * FRAME + model.EGRESS_OFFSET + 64
        base = Stimulus(rotations(traffic, (length + TAIL) // FRAME + 2, first=500 * (number + 1)), start_config,
                        length, lead=lead_words(traffic, (4, 5, 6, 7)))
        stimuli, labels = candidates(base, [(changed, frames)])
        index = case.add(candidate_segment(stimuli, labels, length))
        steps = [("write", delay_address(c), start_config.delay[c]) for c in range(CARRIERS)
                 if start_config.delay[c] != previous.delay[c]]
        case.restart(index, *steps, ("write", CONTROL, 1), offset=11 + number)
        case.op("poll", CONTROL, 1, 0, 40)
        for carrier in range(CARRIERS):
            if changed.delay[carrier] != start_config.delay[carrier]:
                case.op("write", delay_address(carrier), changed.delay[carrier])
        case.op("wait_clock", clock)
        case.op("write", CONTROL, 1)
        case.op("poll", CONTROL, 1, 0, 40)
        case.counters(index, length - 1)
        previous = changed
    return case


def case_errors():
    case = Case("errors")
    traffic = Traffic(53)
    config = replace(workload_config(), delay=(1,) * CARRIERS)

    # a short stall that the source makes up, then a pause that it does not
    def pause(rotation):
        if 10 <= rotation < 12:
            return FRAME * (12 - rotation)
        return 6 * FRAME if rotation >= 60 else 0

    length = 90 * FRAME + model.EGRESS_OFFSET + 64
    words = rotations(traffic, (length + TAIL) // FRAME + 2, pause=pause)
    index = case.add(Segment(Stimulus(words, config, length), length))
    segment = case.segments[index]
    if segment.counter("underrun", segment.settled(20 * FRAME)) == 0 or segment.traces[0].resync[length - 1] != 1:
        raise ValueError("the stall must underrun and the pause restart the numbering")
    case.start(index, config, offset=13)
    case.counters(index, segment.settled(20 * FRAME))
    case.counters(index, length - 1)

    # a flood of each carrier in turn breaks the rotation, fills its buffer and overruns, and the
    # underruns that follow restart the numbering
    flood_config = replace(config, delay=(20,) * CARRIERS)
    length = 48 * FRAME + model.EGRESS_OFFSET + 64
    count = (length + TAIL) // FRAME + 2
    steps = [("write", delay_address(c), flood_config.delay[c]) for c in range(CARRIERS)]
    for turn, carrier in enumerate((3, 7, 0, 5, 1, 6, 2, 4)):
        normal = rotations(traffic, count, first=700 + 100 * turn)
        flood = [Word(carrier, traffic.sample(carrier, 2000 + number), 4 * FRAME) for number in range(300)]
        words = normal[:4 * CARRIERS] + flood + normal[4 * CARRIERS:]
        lead = lead_words(traffic, tuple(range(1 + turn % 7, CARRIERS)))
        index = case.add(Segment(Stimulus(words, flood_config, length, lead=lead), length))
        trace = case.segments[index].traces[0]
        if trace.overrun[length - 1] == 0 or trace.resync[length - 1] != 1:
            raise ValueError(f"the flood of carrier {carrier} does not overrun and restart once")
        case.restart(index, *steps, ("write", CONTROL, 1), offset=(14 + turn) % 16)
        steps = []
        case.op("poll", CONTROL, 1, 0, 40)
        case.counters(index, case.segments[index].settled(40 * FRAME))
        case.end_segment(index)

    # After a restart the slots read from the frame in which the tag-0 word's rotation is complete. The source
    # stops after 12 rotations in phases 1 to 8 and resumes with its tag-0 word in phase 14, the rest of that
    # rotation in the next frame.
    steady = tuple(range(1, CARRIERS + 1))
    previous = flood_config
    config = Config(enable=0x01, freq=workload_config().freq, delay=(0,) + (2,) * (CARRIERS - 1))
    words = rotations(traffic, 12, first=4000, layout=lambda rotation: steady)
    restart = restart_frames(words, config, 40 * FRAME)[0]
    first_word = 0x4E200000
    words.append(Word(0, first_word, restart * FRAME + 14))
    words += [Word(c, traffic.sample(c, 4100), (restart + 1) * FRAME + c) for c in range(1, CARRIERS)]
    length = (restart + 24) * FRAME + model.EGRESS_OFFSET + 64
    for rotation in range((length + TAIL) // FRAME - restart):
        words += [Word(c, traffic.sample(c, 4101 + rotation), (restart + 2 + rotation) * FRAME + steady[c])
                  for c in range(CARRIERS)]
    index = case.add(Segment(Stimulus(words, config, length), length))
    trace = case.segments[index].traces[0]
    if trace.feeds[restart + 2][0] != model.split_word(first_word) or trace.resync[length - 1] != 1 \
            or trace.underrun[(restart + 2) * FRAME + 8] != trace.underrun[length - 1]:
        raise ValueError("the tag-0 word accepted in phase 14 must be sample 0, with no underrun after it")
    case.restart(index, *config_steps(config, previous), offset=14)
    previous = config
    case.op("poll", CONTROL, 1, 0, 40)
    case.counters(index, case.segments[index].settled((restart + 3) * FRAME))
    case.end_segment(index)

    # The rotation is complete in phase 14 of the frame after its tag-0 word, which is accepted in phase 13,
    # and later rotations run from phase 7 to 14.
    config = replace(workload_config(), delay=(0,) * CARRIERS)
    words = rotations(traffic, 10, first=5000)
    restart = restart_frames(words, config, 40 * FRAME)[0]
    length = (restart + 20) * FRAME + model.EGRESS_OFFSET + 64
    first_rotation = (13,) + tuple(FRAME + c for c in range(1, CARRIERS - 1)) + (FRAME + 14,)
    words += [Word(c, traffic.sample(c, 5100), restart * FRAME + first_rotation[c]) for c in range(CARRIERS)]
    for rotation in range(1, (length + TAIL) // FRAME - restart + 2):
        words += [Word(c, traffic.sample(c, 5100 + rotation), (restart + 1 + rotation) * FRAME + 7 + c)
                  for c in range(CARRIERS)]
    index = case.add(Segment(Stimulus(words, config, length), length))
    trace = case.segments[index].traces[0]
    if trace.feeds[restart + 2] != [model.split_word(traffic.sample(c, 5100)) for c in range(CARRIERS)] \
            or trace.resync[length - 1] != 1 or trace.underrun[(restart + 1) * FRAME + 8] != trace.underrun[length - 1]:
        raise ValueError("a rotation complete in phase 14 must be read as sample 0 in the next slot")
    case.restart(index, *config_steps(config, previous), offset=3)
    previous = config
    case.op("poll", CONTROL, 1, 0, 40)
    case.counters(index, case.segments[index].settled((restart + 2) * FRAME))
    case.end_segment(index)

    # a source at one rotation a frame, with back-to-back words, resumes after each pause in another phase,
    # so that its rotation crosses the read slot from phase 8 on. Each pause restarts the numbering once.
    resumed = (8, 9, 10, 11, 12, 13)
    words = rotations(traffic, 8, first=6000, layout=lambda rotation: steady)
    number = 6008
    starts = []
    for block, phase in enumerate(resumed):
        last = words[-1].release
        restart = [frame for frame in restart_frames(words, config, last + 12 * FRAME) if frame * FRAME > last][0]
        starts.append(restart)
        rotations_in_block = 10 if block < len(resumed) - 1 else 24 + TAIL // FRAME
        for rotation in range(rotations_in_block):
            words += [Word(c, traffic.sample(c, number), (restart + rotation) * FRAME + phase + c)
                      for c in range(CARRIERS)]
            number += 1
    length = (starts[-1] + 16) * FRAME + model.EGRESS_OFFSET + 64
    index = case.add(Segment(Stimulus(words, config, length), length))
    trace = case.segments[index].traces[0]
    for block, restart in enumerate(starts):
        end = (starts[block + 1] - 4) * FRAME if block + 1 < len(starts) else length - 1
        if trace.resync[end] != block + 1 or trace.underrun[(restart + 3) * FRAME] != trace.underrun[end - 6 * FRAME]:
            raise ValueError(f"the source resumed in phase {resumed[block]} must come back after one restart")
    case.restart(index, *config_steps(config, previous), offset=9)
    previous = config
    case.op("poll", CONTROL, 1, 0, 40)
    case.counters(index, case.segments[index].settled((starts[2] + 4) * FRAME))
    case.counters(index, length - 1)
    case.end_segment(index)

    # A commit captured in phase 14 of the frame in which a restart's first rotation is complete, F0. The slot
    # of F0 + 1 reads with the delay from before the capture and the slot of F0 + 2 with the new one. The source
    # sends tags 0 to 7 in phases 7 to 14, pauses until the numbering restarts in frame R, and resumes in frame
    # R + 8. The delays go from 1 to 0, then from 0 to 1, and half the frequencies change with them, so that
    # each capture frame gives its own stream. The commit is written about four pclk cycles before phase 14 of
    # F0, which the run's clock offsets place in phase 14 of F0 itself. The stream of that capture is the only
    # candidate, so a capture in another frame fails the segment instead of passing it untested.
    late = tuple(7 + c for c in range(CARRIERS))
    for trial, (old_delay, new_delay) in enumerate(((1, 0), (0, 1))):
        before = Config(enable=0xFF, freq=random_words(89 + trial), delay=(old_delay,) * CARRIERS)
        after = Config(enable=0xFF, freq=tuple(word ^ (0x00F00000 if c % 2 == 0 else 0) for c, word in
                                               enumerate(before.freq)), delay=(new_delay,) * CARRIERS)
        first = 8000 + 1000 * trial
        words = rotations(traffic, 20, first=first, layout=lambda rotation: late)
        resume = restart_frames(words, before, 60 * FRAME)[0] + 8
        length = (resume + 16) * FRAME + model.EGRESS_OFFSET + 64
        for rotation in range((length + TAIL) // FRAME - resume + 2):
            words += [Word(c, traffic.sample(c, first + 100 + rotation), (resume + rotation) * FRAME + late[c])
                      for c in range(CARRIERS)]
        commit_clock = resume * FRAME + COMMIT_LEAD[trial]
        stimuli, labels = candidates(Stimulus(words, before, length), [(after, [resume + 2])], keep=False)
        index = case.add(candidate_segment(stimuli, labels, length))
        captured = case.segments[index].traces[0]
        resumed = [model.split_word(traffic.sample(c, first + 100)) for c in range(CARRIERS)]
        second = [model.split_word(traffic.sample(c, first + 101)) for c in range(CARRIERS)]
        expected = ([(0, 0)] * CARRIERS, second) if old_delay else (resumed, resumed)
        if (captured.feeds[resume + 1], captured.feeds[resume + 2]) != expected \
                or captured.resync[length - 1] != 1 or captured.underrun[(resume + 1) * FRAME + 8] != \
                captured.underrun[length - 1]:
            raise ValueError("the first slot after the restart must read with the delay from before the capture")
        case.restart(index, *config_steps(before, previous), offset=COMMIT_OFFSET[trial])
        case.op("poll", CONTROL, 1, 0, 40)
        for step in config_steps(after, before)[:-1]:
            case.op(*step)
        case.op("wait_clock", commit_clock)
        case.op("write", CONTROL, 1)
        case.op("poll", CONTROL, 1, 0, 60)
        case.end_segment(index)
        previous = after
    return case


def case_fullscale():
    case = Case("fullscale")
    positive, negative = 0x7FFF8000, 0x80007FFF
    forty_five = 1 << 24

    def alternating(carrier, number):
        return positive if (number // 6) % 2 == 0 else negative

    config = Config(enable=0xFF, freq=(forty_five,) * CARRIERS)
    length = 40 * FRAME + model.EGRESS_OFFSET + 64
    words = rotations(Constant(alternating), (length + TAIL) // FRAME + 2)
    index = case.add(Segment(Stimulus(words, config, length), length))
    check_clipped(case.segments[index])
    case.start(index, config, offset=5)
    case.end_segment(index)

    # one carrier at full-scale complex input through 45 degrees
    single = replace(config, enable=0x01)
    length = 24 * FRAME + model.EGRESS_OFFSET + 64
    words = rotations(Constant(lambda carrier, number: positive), (length + TAIL) // FRAME + 2)
    index = case.add(Segment(Stimulus(words, single, length, lead=lead_words(Traffic(59), (7,))), length))
    case.restart(index, ("write", ENABLE, single.enable), ("write", CONTROL, 1), offset=6)
    case.end_segment(index)

    # data whose signs follow the taps, so that every mixer saturates in both directions. Only four carriers
    # carry data at a time, so the carrier sum stays below the clip and shows each saturated sample.
    mixing = Config(enable=0xFF, freq=random_words(83))
    samples = saturating_samples(mixing.freq)
    length = (len(samples[0]) + 2) * FRAME + model.EGRESS_OFFSET + 64
    data = Constant(lambda carrier, number: samples[carrier][number] if number < len(samples[carrier]) else 0)
    words = rotations(data, (length + TAIL) // FRAME + 2)
    index = case.add(Segment(Stimulus(words, mixing, length, lead=lead_words(Traffic(59), (5, 6))), length))
    steps = [("write", freq_address(c), mixing.freq[c]) for c in range(CARRIERS)]
    case.restart(index, ("write", ENABLE, mixing.enable), *steps, ("write", CONTROL, 1), offset=7)
    case.end_segment(index)

    # constant words whose mixer products lie within four of a rounding boundary at 0, 90, 180 and 270
    # degrees. Frequency words of 22.5 degrees times 1 to 6 put sample 0 of every clock on these phases, and
    # samples 2 or all four on some carriers.
    hold = 28
    ties = tie_words()
    steps_of_16 = (1, 2, 4, 3, 5, 6, -1, -2)
    rounding = Config(enable=0xFF, freq=tuple((multiple << 28) % (1 << 32) for multiple in steps_of_16))
    length = (hold * len(ties) + 2) * FRAME + model.EGRESS_OFFSET + 64
    data = Constant(lambda carrier, number: ties[min(number // hold, len(ties) - 1)])
    words = rotations(data, (length + TAIL) // FRAME + 2)
    index = case.add(Segment(Stimulus(words, rounding, length, lead=lead_words(Traffic(59), (3,))), length))
    steps = [("write", freq_address(c), rounding.freq[c]) for c in range(CARRIERS)]
    case.restart(index, ("write", ENABLE, rounding.enable), *steps, ("write", CONTROL, 1), offset=9)
    case.end_segment(index)
    return case


def saturating_samples(freq, window=20, gap=18):
    """Words of each carrier that drive its mixer past +8191 and then below -8192.

    Carriers 0 to 3 peak in the first two windows and carriers 4 to 7 in the last two. The peak of each
    window is placed at the output sample whose phase lets I and Q add the most, and every input sample
    of the window takes the sign of the combined interpolator and CIC response that leads to it.
    """
    per_frame = numerics.SAMPLES_PER_FRAME
    scale = 32767
    impulse_at = 20
    impulse = np.zeros(60, dtype=np.int64)
    impulse[impulse_at] = scale
    response, _ = numerics.interpolate(impulse, np.zeros_like(impulse))
    response = numerics.cic(response)[per_frame * impulse_at:]
    starts = (4, 4 + window, 4 + 2 * window + gap, 4 + 3 * window + gap)
    groups = ((0, 1, 2, 3), (0, 1, 2, 3), (4, 5, 6, 7), (4, 5, 6, 7))
    signs = (1, -1, 1, -1)
    count = starts[-1] + window + 4
    samples = []
    for carrier in range(CARRIERS):
        theta = numerics.nco_phase(np.full(count, freq[carrier]))
        cosine, sine = numerics.cosine(theta), numerics.sine(theta)
        in_phase = np.zeros(count, dtype=np.int64)
        quadrature = np.zeros(count, dtype=np.int64)
        peaks = []
        for start, group, sign in zip(starts, groups, signs):
            if carrier not in group:
                continue
            numbers = np.arange(start, start + window)
            best, best_peak = -1, None
            for peak in range(per_frame * (start + window // 2), per_frame * (start + window)):
                offsets = peak - per_frame * numbers
                inside = (offsets >= 0) & (offsets < len(response))
                reach = np.abs(response[offsets[inside]]).sum() * (abs(cosine[peak]) + abs(sine[peak]))
                if reach > best:
                    best, best_peak = reach, peak
            offsets = best_peak - per_frame * numbers
            inside = (offsets >= 0) & (offsets < len(response))
            tap_sign = np.where(inside, np.sign(response[np.clip(offsets, 0, len(response) - 1)]), 1)
            tap_sign = np.where(tap_sign == 0, 1, tap_sign)
            in_phase[numbers] = sign * np.sign(cosine[best_peak]) * tap_sign * scale
            quadrature[numbers] = -sign * np.sign(sine[best_peak]) * tap_sign * scale
            peaks.append((best_peak, sign))
        y_i, y_q = numerics.interpolate(in_phase, quadrature)
        unsaturated = numerics.mix_unsaturated(numerics.cic(y_i), numerics.cic(y_q), theta)
        for peak, sign in peaks:
            if sign * unsaturated[peak] <= numerics.R_LIMIT + (1 if sign < 0 else 0):
                raise ValueError(f"carrier {carrier} reaches only {unsaturated[peak]} at output sample {peak}")
        samples.append([pack(i_value, q_value) for i_value, q_value in zip(in_phase, quadrature)])
    return samples


def tie_words(count=6):
    """Words (I, Q) for which I cos - Q sin + 2^17 lies within 4 of a multiple of 2^18 at 0 and 90 degrees.

    A constant word comes out of the interpolator and the CIC unchanged, so these products reach the
    mixer exactly, where an error of a few units in a product moves the rounded result. At 180 and 270
    degrees the products change sign and stay as close to the boundary.
    """
    theta = np.array([0, 1 << 30], dtype=np.int64)
    cosine, sine = numerics.cosine(theta), numerics.sine(theta)
    modulus = 1 << 18
    in_phase = np.arange(-32767, 32768, dtype=np.int64)
    inverse = pow(int(sine[0]), -1, modulus)
    found = []
    for first, second in itertools.product(range(-4, 4), repeat=2):
        quadrature = ((in_phase * cosine[0] - ((1 << 17) + first)) * inverse) % modulus
        quadrature = np.where(quadrature >= modulus // 2, quadrature - modulus, quadrature)
        fits = np.abs(quadrature) <= 32767
        fits &= (in_phase * cosine[1] - quadrature * sine[1] - ((1 << 17) + second)) % modulus == 0
        found += [(int(in_phase[k]), int(quadrature[k])) for k in np.flatnonzero(fits)]
    if len(found) < count:
        raise ValueError(f"only {len(found)} words put the mixer on a rounding boundary")
    found.sort(key=lambda word: -abs(word[0]) - abs(word[1]))
    return [pack(i_value, q_value) for i_value, q_value in found[:count]]


def check_clipped(segment):
    trace = segment.traces[0]
    frames = len(trace.feeds)
    outputs = model.tile_outputs(segment.stimulus, trace.feeds, frames)
    total = numerics.carrier_sum(outputs, clip=1 << 20)
    if np.abs(total).max() <= numerics.constants()["SUM_CLIP"]:
        raise ValueError("the full-scale run never reaches the sum clip")


def status_values(segment):
    """The three counters once they have settled, packed as the testbench reads them, and the settling clock."""
    trace = segment.traces[0]
    counters = [trace.underrun, trace.overrun, trace.resync]
    settled = max((t for values in counters for t in range(1, len(values)) if values[t] != values[t - 1]), default=0)
    values = [counter[-1] for counter in counters]
    return values[0] | values[1] << 16 | values[2] << 32, values, settled


def case_status_resets():
    """Core and APB resets of minimum length in every cycle of a status transfer, with the counters read throughout."""
    case = Case("status_resets")
    traffic = Traffic(67)
    config = model.DEFAULT_CONFIG
    length = 6 * FRAME
    # A transfer takes six pclk cycles, and seven are swept. Each is entered just after its pclk edge and just
    # after every clk edge within it.
    transfer_cycles = 7
    clocks_per_cycle = int(math.ceil(CLOCKS_PER_PCLK)) + 1
    # Each reset point lies after the latest end of the trial before it, with every crossing at the full lag.
    # After a core reset the copy changes, a round of reads confirms it, the next counts settle within the
    # segment, and they cross and are read in their turn. After an APB reset the copy crosses once.
    crossing = COUNTER_LAG_PCLK + 2 + 3 * 2
    core_point = 2 * crossing + int(math.ceil(length / CLOCKS_PER_PCLK))
    apb_point = APB_RESET_CYCLES + 2 + crossing

    # a partial rotation and a stop: the missing samples underrun in four slots and the numbering restarts
    def counts(number):
        sent = 1 + number % (CARRIERS - 1)
        words = [Word(carrier, traffic.sample(carrier, number), carrier) for carrier in range(sent)]
        index = case.add(Segment(Stimulus(words, config, length), length))
        packed, values, settled = status_values(case.segments[index])
        if settled >= length - FRAME or values[0] == 0 or values[2] == 0:
            raise ValueError(f"status segment {index} does not settle with underruns and a restart")
        return index, packed, values

    def read_counts(values):
        case.op("poll", UNDERRUN_COUNT, 0xFFFF, values[0], COUNTER_LAG_PCLK // 2 + 6)
        case.op("read", OVERRUN_COUNT, values[1])
        case.op("read", RESYNC_COUNT, values[2])

    index, packed, values = counts(0)
    case.start(index, config, offset=0)
    read_counts(values)

    # core resets, one in every clk cycle of a transfer, each with new counts after it
    trial = 0
    for cycle in range(transfer_cycles):
        for clocks in range(clocks_per_cycle):
            trial += 1
            index, following, following_values = counts(trial)
            case.op("status_core", core_point + cycle, clocks, packed)
            case.op("segment", index)
            read_counts(following_values)
            packed, values = following, following_values

    # APB resets early and late in every pclk cycle of a transfer
    case.op("apb_reset", APB_RESET_CYCLES)
    read_counts(values)
    for cycle in range(transfer_cycles):
        for clocks in (0, clocks_per_cycle // 2):
            case.op("status_apb", apb_point + cycle, clocks, packed)
    read_counts(values)

    # Scan shift while the counters change: a partial rotation whose slots underrun, checked for three frames,
    # then shift, both resets, and a segment whose counters must read as after any other start
    shift_length = 3 * FRAME
    words = [Word(carrier, traffic.sample(carrier, 900 + carrier), carrier) for carrier in range(3)]
    index = case.add(Segment(Stimulus(words, config, shift_length), shift_length))
    underruns = case.segments[index].traces[0].underrun
    if underruns[shift_length - 1] == underruns[shift_length + 2 * FRAME]:
        raise ValueError("the counters must still change when the shift begins")
    case.restart(index)
    case.end_segment(index)
    case.op("shift", SHIFT_EDGES)
    case.op("both_reset", -1)
    index, packed, values = counts(trial + 1)
    case.start(index, config, offset=0)
    read_counts(values)
    case.end_segment(index)
    return case


def case_apb():
    case = Case("apb")
    traffic = Traffic(61)
    config = replace(workload_config(), delay=(5, 0, 3, 9, 1, 0, 2, 7))
    length = 2600
    words = rotations(traffic, (length + TAIL) // FRAME + 2)
    index = case.add(Segment(Stimulus(words, config, length), length))
    case.start(index, config)

    # register map
    case.op("read", ID, ID_VALUE)
    case.op("read", CONTROL, 0)
    case.op("read", ENABLE, config.enable)
    for carrier in range(CARRIERS):
        case.op("read", freq_address(carrier), config.freq[carrier])
        case.op("read", delay_address(carrier), config.delay[carrier])
    for register in (UNDERRUN_COUNT, OVERRUN_COUNT, RESYNC_COUNT):
        case.op("read", register, 0)
    for pattern in (0xA5A5A5A5, 0x5A5A5A5A):
        case.op("write", freq_address(5), pattern)
        case.op("read", freq_address(5), pattern)
    case.op("write", freq_address(5), config.freq[5])
    case.op("write", ENABLE, 0x5A)
    case.op("read", ENABLE, 0x5A)
    case.op("write", ENABLE, config.enable)
    case.op("write", CONTROL, 0)
    case.op("read", CONTROL, 0)

    # errors change nothing
    case.op("write_error", ID, 0)
    case.op("read", ID, ID_VALUE)
    for register in (UNDERRUN_COUNT, OVERRUN_COUNT, RESYNC_COUNT):
        case.op("write_error", register, 5)
        case.op("read", register, 0)
    for address in UNUSED:
        case.op("read_error", address)
    for address in (0x008, 0xFFC):
        case.op("write_any", address, 0xFFFFFFFF)
    for address in (0x001, 0x002, 0x003, 0x00D, 0x013):
        case.op("read_error", address)
    case.op("write_error", ENABLE + 1, 0)
    case.op("write_error", delay_address(1) + 1, 5)
    case.op("write_error", freq_address(2) + 2, 0x1234)
    case.op("read", ENABLE, config.enable)
    case.op("read", delay_address(1), config.delay[1])
    case.op("read", freq_address(2), config.freq[2])
    for value in (257, 0x1FF, 0x10000, 0xFFFFFFFF):
        case.op("write_error", delay_address(3), value)
    case.op("read", delay_address(3), config.delay[3])
    case.op("write", delay_address(3), 256)
    case.op("read", delay_address(3), 256)
    case.op("write", delay_address(3), config.delay[3])
    case.op("read", CONTROL, 0)

    # APB reset with an access in its first cycle, the core keeps running
    case.op("apb_reset", APB_RESET_CYCLES)
    case.op("read", ID, ID_VALUE)
    case.op("read", ENABLE, 0)
    case.op("read", delay_address(3), 0)
    case.op("read_error", 0x008)
    case.end_segment(index)
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args(argv)
    builders = {name[len("case_"):]: builder for name, builder in globals().items() if name.startswith("case_")}
    chosen = arguments.runs or list(builders)
    unknown = [name for name in chosen if name not in builders]
    if unknown:
        print(f"unknown run {', '.join(unknown)}", file=sys.stderr)
        return 1
    CASES.mkdir(parents=True, exist_ok=True)
    for name in chosen:
        case = builders[name]()
        path = CASES / f"{name}.vec"
        path.write_text(case.render())
        clocks = sum(segment.length for segment in case.segments)
        print(f"tests/cases/{name}.vec: {len(case.segments)} segments, {clocks} checked clocks, "
              f"{sum(len(segment.traces) for segment in case.segments)} candidates, {len(case.script)} steps, "
              f"{path.stat().st_size // 1024} KiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
