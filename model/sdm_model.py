#!/usr/bin/env python3
"""Cycle-level model of saimaa_sdm at its ports.

Clock 0 of a run is the clock in which the first tag-0 word is accepted after in_ready rises.
"""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

try:
    from . import sdm_numerics as numerics
except ImportError:
    import sdm_numerics as numerics

# pipeline constants of the RTL
FEED_LATENCY = 5
TILE_LATENCY = 9
SUM_LATENCY = 3
MODULATOR_LATENCY = 4

# first egress clock of frame F is 16 F + EGRESS_OFFSET
EGRESS_OFFSET = FEED_LATENCY + TILE_LATENCY + SUM_LATENCY + MODULATOR_LATENCY

CARRIERS = 8
FRAME = 16
DEPTH = 256
RESYNC_SLOTS = 4
IDLE_BITS = 0b0101
COUNTER_MAX = 0xFFFF
LATENCY_LIMIT = 80
FULL_SCALE_WORD = 0x7FFF0000


@dataclass(frozen=True)
class Config:
    enable: int = 0
    freq: tuple = (0,) * CARRIERS
    delay: tuple = (0,) * CARRIERS


DEFAULT_CONFIG = Config()


@dataclass(frozen=True)
class Word:
    tag: int
    data: int
    release: int = 0


@dataclass
class Stimulus:
    """words[0] is the tag-0 word that starts the timer. lead words are offered ahead of it."""
    words: list
    config: Config
    length: int
    lead: list = field(default_factory=list)
    # (frame, Config): the slot of that frame and the sample fed in it are the first to use it
    changes: list = field(default_factory=list)


@dataclass
class Trace:
    in_valid: list
    in_ready: list
    accepted: list
    out_valid: list
    out_bits: list
    underrun: list
    overrun: list
    resync: list
    feeds: list
    configs: list
    stalls: int = 0

    def port_byte(self, t):
        return (self.in_ready[t] << 5) | (self.out_valid[t] << 4) | self.out_bits[t]


def split_word(data):
    i_part = (data >> 16) & 0xFFFF
    q_part = data & 0xFFFF
    return (i_part - 0x10000 if i_part & 0x8000 else i_part,
            q_part - 0x10000 if q_part & 0x8000 else q_part)


def config_at(stimulus, frame):
    config = stimulus.config
    for start, changed in sorted(stimulus.changes, key=lambda item: item[0]):
        if start <= frame:
            config = changed
    return config


class Ingress:
    """Acceptance, storage, read slots and the status counters, clock by clock."""

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.memory = [[None] * DEPTH for _ in range(CARRIERS)]
        self.hold = [None] * CARRIERS
        self.register = None
        self.stored = [0] * CARRIERS
        self.numbering = True
        self.reading = True
        self.first_frame = 0
        self.expected = 0
        self.consecutive = 0
        self.underrun = 0
        self.overrun = 0
        self.resync = 0
        self.feeds = {}

    def delay(self, frame, carrier):
        return config_at(self.stimulus, frame).delay[carrier]

    def room(self, frame, carrier):
        if not self.numbering:
            return True
        # the next word may replace only a sample that has been read, or the one that the next slot reads
        # (it then waits in the hold register), so 257 samples fit only once the reads have begun
        next_read = frame - self.first_frame - self.delay(frame + 1, carrier)
        following = self.stored[carrier]
        return following < DEPTH or following - next_read <= DEPTH

    def ready(self, t):
        frame, phase = divmod(t, FRAME)
        if t == 0:
            return True
        if phase in (FRAME - 1, 0):
            return False
        return self.room(frame, self.expected)

    def slot(self, frame):
        if not self.reading or frame <= self.first_frame:
            self.feeds[frame] = [(0, 0)] * CARRIERS
            return
        index = frame - self.first_frame - 1
        values = []
        missing = 0
        for carrier in range(CARRIERS):
            number = index - self.delay(frame, carrier)
            if number < 0:
                values.append((0, 0))
                continue
            entry = self.memory[carrier][number % DEPTH]
            if entry is not None and entry[0] == number:
                values.append(split_word(entry[1]))
            else:
                values.append((0, 0))
                missing += 1
        self.feeds[frame] = values
        self.underrun = min(COUNTER_MAX, self.underrun + missing)
        self.consecutive = self.consecutive + 1 if missing else 0
        if self.consecutive == RESYNC_SLOTS:
            self.numbering = False
            self.reading = False
            self.memory = [[None] * DEPTH for _ in range(CARRIERS)]
            self.hold = [None] * CARRIERS
            self.stored = [0] * CARRIERS
            self.consecutive = 0
            self.resync = min(COUNTER_MAX, self.resync + 1)

    def write(self, t):
        frame, phase = divmod(t, FRAME)
        if phase == 1:
            for carrier in range(CARRIERS):
                if self.hold[carrier] is not None:
                    number, data = self.hold[carrier]
                    self.memory[carrier][number % DEPTH] = (number, data)
                    self.hold[carrier] = None
        if self.register is None:
            return
        carrier, number, data = self.register
        self.register = None
        if phase == 0:
            raise AssertionError(f"clock {t}: ingress write in the read slot")
        next_read = frame - self.first_frame - self.delay(frame + 1, carrier)
        entry = self.memory[carrier][number % DEPTH]
        if next_read >= 0 and entry is not None and entry[0] == next_read:
            if phase == 1 or self.hold[carrier] is not None:
                raise AssertionError(f"clock {t}: hold register of carrier {carrier} in use")
            self.hold[carrier] = (number, data)
        else:
            self.memory[carrier][number % DEPTH] = (number, data)

    def accept(self, t, word):
        frame = t // FRAME
        if t == 0 or not self.numbering:
            if word.tag != 0:
                return
            self.numbering = True
            self.reading = t == 0
            self.first_frame = frame
            self.stored = [0] * CARRIERS
            dropped = False
        else:
            dropped = not self.room(frame, word.tag)
            if dropped and word.tag == self.expected:
                raise AssertionError(f"clock {t}: word accepted for carrier {word.tag} without room")
            # after a restart, F0 is the frame in which the rotation begun by the tag-0 word is complete
            if word.tag == CARRIERS - 1 and not self.reading:
                self.reading = True
                self.first_frame = frame
        self.expected = (word.tag + 1) % CARRIERS
        if dropped:
            self.overrun = min(COUNTER_MAX, self.overrun + 1)
            return
        self.register = (word.tag, self.stored[word.tag], word.data)
        self.stored[word.tag] += 1


def run_ingress(stimulus):
    ingress = Ingress(stimulus)
    words = stimulus.words
    if not words or words[0].tag != 0 or words[0].release != 0:
        raise ValueError("the first word must be a tag-0 word released at clock 0")
    if any(word.tag == 0 for word in stimulus.lead):
        raise ValueError("a lead word of tag 0 would start the timer")
    in_valid, in_ready, accepted = [], [], []
    underrun, overrun, resync = [], [], []
    following = 0
    stalls = 0
    for t in range(stimulus.length):
        frame, phase = divmod(t, FRAME)
        ready = ingress.ready(t)
        offered = following < len(words) and words[following].release <= t
        if t == 0 and not offered:
            raise AssertionError("the first word is not offered at clock 0")
        if phase == 0 and t > 0:
            ingress.slot(frame)
        ingress.write(t)
        taken = None
        if offered and ready:
            ingress.accept(t, words[following])
            taken = following
            following += 1
        elif offered:
            stalls += 1
        if t == 0 and taken != 0:
            raise AssertionError("the first word is not accepted at clock 0")
        in_valid.append(int(offered))
        in_ready.append(int(ready))
        accepted.append(taken)
        underrun.append(ingress.underrun)
        overrun.append(ingress.overrun)
        resync.append(ingress.resync)
    return ingress, in_valid, in_ready, accepted, underrun, overrun, resync, stalls


def tile_outputs(stimulus, feeds, frames):
    """Per carrier, r(n) for the output frames 1 to frames - 1, zero where the tile is disabled."""
    outputs = []
    for carrier in range(CARRIERS):
        values = np.zeros(numerics.SAMPLES_PER_FRAME * (frames - 1), dtype=np.int64)
        runs = []
        current = None
        for frame in range(1, frames):
            config = config_at(stimulus, frame)
            if (config.enable >> carrier) & 1:
                if current is None:
                    current = (frame, [], [])
                    runs.append(current)
                current[1].append(feeds[frame][carrier])
                current[2].append(config.freq[carrier])
            else:
                current = None
        for start, samples, words in runs:
            result = numerics.tile(samples, words)
            offset = numerics.SAMPLES_PER_FRAME * (start - 1)
            values[offset:offset + len(result)] = result
        outputs.append(values)
    return outputs


def simulate(stimulus):
    ingress, in_valid, in_ready, accepted, underrun, overrun, resync, stalls = run_ingress(stimulus)
    frames = max(2, (stimulus.length - EGRESS_OFFSET) // FRAME + 2)
    feeds = [ingress.feeds.get(frame, [(0, 0)] * CARRIERS) for frame in range(frames)]
    outputs = tile_outputs(stimulus, feeds, frames)
    bits, _ = numerics.modulate(numerics.carrier_sum(outputs))
    out_valid, out_bits = [], []
    first = FRAME + EGRESS_OFFSET
    for t in range(stimulus.length):
        if t < first:
            out_valid.append(0)
            out_bits.append(IDLE_BITS)
            continue
        base = 4 * (t - first)
        out_valid.append(1)
        out_bits.append(int(bits[base]) | int(bits[base + 1]) << 1 | int(bits[base + 2]) << 2
                        | int(bits[base + 3]) << 3)
    configs = [config_at(stimulus, frame) for frame in range(frames)]
    return Trace(in_valid, in_ready, accepted, out_valid, out_bits, underrun, overrun, resync,
                 feeds, configs, stalls)


# latency stimulus

def rotation_layout(phase):
    """Carrier that arrives at the given phase, and the phase of every carrier in that rotation."""
    carrier = (phase - 1) * 7 // 13
    first = phase - carrier
    return carrier, [first + c for c in range(CARRIERS)]


def latency_stimulus(phase, with_word=True, word_frame=2, frames=12):
    """Zero traffic on all carriers with one full-scale word accepted at the given phase."""
    words = []
    target = None
    for rotation in range(frames):
        if rotation == 0:
            phases = list(range(CARRIERS))
        elif rotation == word_frame and phase > 0:
            target, phases = rotation_layout(phase)
        else:
            phases = [1 + c for c in range(CARRIERS)]
        for carrier in range(CARRIERS):
            data = 0
            if with_word and rotation == word_frame and carrier == target:
                data = FULL_SCALE_WORD
            words.append(Word(carrier, data, FRAME * rotation + phases[carrier]))
    if phase == 0:
        words[0] = Word(0, FULL_SCALE_WORD if with_word else 0, 0)
    config = Config(enable=0xFF, freq=(0,) * CARRIERS, delay=(0,) * CARRIERS)
    length = FRAME * (frames + 2) + EGRESS_OFFSET
    return Stimulus(words=words, config=config, length=length)


def latency(phase):
    """Clocks from the acceptance of the word to the first egress clock that differs."""
    word_frame = 0 if phase == 0 else 2
    marked = simulate(latency_stimulus(phase, True, word_frame))
    plain = simulate(latency_stimulus(phase, False, word_frame))
    arrival = FRAME * word_frame + phase
    if marked.accepted[arrival] is None:
        raise AssertionError(f"phase {phase}: the word is not accepted at clock {arrival}")
    for t in range(len(marked.out_bits)):
        if (marked.out_valid[t], marked.out_bits[t]) != (plain.out_valid[t], plain.out_bits[t]):
            return t - arrival
    raise AssertionError(f"phase {phase}: the word never reaches the egress")


LATENCY_PHASES = tuple(range(FRAME - 1))


def latency_table():
    return {phase: latency(phase) for phase in LATENCY_PHASES}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="same report, for make check-model")
    parser.parse_args(argv)
    table = latency_table()
    print(f"pipeline: feed {FEED_LATENCY}, tile {TILE_LATENCY}, sum {SUM_LATENCY}, "
          f"modulator {MODULATOR_LATENCY}")
    print("phase  latency")
    for phase, clocks in table.items():
        print(f"{phase:5d}  {clocks:7d}")
    print("phase 15 accepts no word (in_ready is low), a word offered there is accepted in phase 1")
    worst_phase = max(table, key=lambda phase: table[phase])
    worst = table[worst_phase]
    print(f"worst latency {worst} clocks at phase {worst_phase}, limit {LATENCY_LIMIT}")
    if worst > LATENCY_LIMIT:
        print("FAIL: latency above the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
