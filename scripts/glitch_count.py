#!/usr/bin/env python3
"""Checks the two replays of the tile against each other and counts their transitions.

A net changes at most once per instant: only the value it has when time moves on counts, as in the
sign-off activity run, so zero-width steps within one instant are never transitions.
"""

import argparse
import sys


def fail(message):
    sys.exit(f"glitch_count: FAIL {message}")


def read_outputs(path):
    rows = {}
    try:
        lines = open(path).readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit():
            fail(f"{path}: malformed line '{line.strip()}'")
        rows[int(fields[0])] = fields[1:]
    if not rows:
        fail(f"{path} is empty")
    return rows


def compare(zero_path, delay_path, last):
    zero = read_outputs(zero_path)
    delay = read_outputs(delay_path)
    for clock in range(1, last + 1):
        if clock not in zero or clock not in delay:
            fail(f"clock {clock} is missing from the output records")

    # the delayed replay must give the zero-delay outputs at every clock edge, unknowns included
    differ = [clock for clock in range(1, last + 1) if zero[clock][:2] != delay[clock][:2]]
    if differ:
        first = differ[0]
        fail(f"delayed outputs differ from zero-delay ones at {len(differ)} clocks, first at clock {first}: "
             f"tile_out {delay[first][0]} against {zero[first][0]}, scan_out {delay[first][1]} against {zero[first][1]}")

    # tile_out against the RTL tile of the top-level testbench, once the netlist has left its unknown start
    known = [clock for clock in range(1, last + 1) if "x" not in zero[clock][0] and "z" not in zero[clock][0]]
    if not known:
        fail("tile_out never becomes known")
    start = known[0]
    known = set(known)
    unknown = [clock for clock in range(start, last + 1) if clock not in known]
    if unknown:
        fail(f"tile_out is unknown again at clock {unknown[0]}")
    wrong = [clock for clock in range(start, last + 1) if zero[clock][0] != zero[clock][2]]
    if wrong:
        first = wrong[0]
        fail(f"tile_out differs from the RTL at {len(wrong)} clocks, first at clock {first}: "
             f"{zero[first][0]} against {zero[first][2]}")
    print(f"OUTPUTS delayed equal zero-delay at all {last} clocks; tile_out equals the RTL from clock {start}")


class Signal:
    __slots__ = ("value", "since", "toggles", "high", "unknown")

    def __init__(self, segments):
        self.value = "x"
        self.since = 0
        self.toggles = [0] * segments
        self.high = [0] * segments
        self.unknown = 0


def count(path, names, edges):
    """Toggles and time high of each simulated bit in each segment between edges, with its unknown steps
    within (edges[0], edges[-1]], and the instants seen there."""
    start, end = edges[0], edges[-1]
    segments = len(edges) - 1
    codes = {}
    scope = []
    wanted = set(names)
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            unit = words[1] if len(words) > 1 and words[1] != "$end" else next(lines).strip()
            if unit != "100fs":
                fail(f"{path}: time scale {unit}, expected 100fs")
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            # nets of the tile, and those declared inside its parts; the parts' ports repeat the former
            if scope[:2] != ["glitch_replay", "tile"]:
                continue
            width = int(words[2])
            code = words[3]
            name = ".".join(scope[2:] + [words[4]])
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
            if any(bit in wanted for bit in bits):
                codes.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if not codes:
        fail(f"{path} declares no nets of the tile")

    signals = {}
    for groups in codes.values():
        for bits in groups:
            for bit in bits:
                signals[bit] = Signal(segments)
    missing = [name for name in names if name not in signals]
    if missing:
        fail(f"{path} lacks {len(missing)} nets, for example {missing[0]}")

    def spread(signal, until):
        # time high, split over the segments
        for index in range(segments):
            low = max(signal.since, edges[index])
            high = min(until, edges[index + 1])
            if high > low:
                signal.high[index] += high - low

    instants = 0

    def settle(time, pending):
        inside = start < time <= end
        segment = 0
        while inside and time > edges[segment + 1]:
            segment += 1
        for bit, value in pending.items():
            signal = signals[bit]
            if value == signal.value:
                continue
            if signal.value == "1":
                spread(signal, time)
            if inside:
                if value in "01" and signal.value in "01":
                    signal.toggles[segment] += 1
                else:
                    signal.unknown += 1
            signal.value = value
            signal.since = time

    time = 0
    pending = {}
    dumping = True
    for line in lines:
        head = line[0:1]
        if head == "#":
            moment = int(line[1:])
            if moment != time:
                if pending and start < time <= end:
                    instants += 1
                settle(time, pending)
                pending = {}
                time = moment
            continue
        if head == "$":
            word = line.split()[0]
            if word == "$dumpoff":
                dumping = False
            elif word in ("$dumpon", "$dumpvars", "$dumpall"):
                dumping = True
            continue
        if not dumping or head in ("\n", ""):
            continue
        if head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{path}: unparsed line '{line.strip()}'")
            value, code = parts
            value = value.lower()
            for bits in codes.get(code, ()):
                levels = value.rjust(len(bits), value[0] if value[0] in "xz" else "0")
                for bit, level in zip(bits, levels):
                    pending[bit] = level
        elif head in "01xXzZ":
            code = line[1:].strip()
            for bits in codes.get(code, ()):
                pending[bits[0]] = head.lower()
        else:
            fail(f"{path}: unparsed line '{line.strip()}'")
    settle(time, pending)
    if time < end:
        fail(f"{path} ends at {time * 1e-4:.4f} ns, before the window closes at {end * 1e-4:.4f} ns")
    for signal in signals.values():
        if signal.value == "1":
            spread(signal, end)
    return signals, instants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--zero", required=True, help="zero-delay run, as a path prefix of .vcd and .out")
    parser.add_argument("--delay", required=True, help="delayed run, as a path prefix of .vcd and .out")
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--clocks", type=int, required=True)
    parser.add_argument("--parts", type=int, default=2, help="equal parts of the window counted apart as well")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.parts < 1 or args.clocks % args.parts:
        fail(f"{args.clocks} clocks do not split into {args.parts} equal parts")

    last = args.first + args.clocks
    compare(f"{args.zero}.out", f"{args.delay}.out", last)

    nets = []
    for number, line in enumerate(open(args.nets), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            fail(f"{args.nets}:{number}: unparsed line")
        nets.append(fields)
    simulated = [fields[0] for fields in nets]

    # the window opens with rising edge first and closes with rising edge last, in 100 fs steps
    step = args.clocks // args.parts
    edges = [round((args.first + part * step - 0.5) * args.period * 1e4) for part in range(args.parts + 1)]
    runs = {}
    for run, prefix in (("zero", args.zero), ("delay", args.delay)):
        signals, instants = count(f"{prefix}.vcd", simulated, edges)
        runs[run] = signals
        unknown = sum(signals[name].unknown for name in simulated)
        stuck = [fields[1] for fields in nets if signals[fields[0]].value not in "01"]
        total = sum(sum(signals[name].toggles) for name in simulated)
        print(f"COUNT {run}: {total} transitions on {len(simulated)} nets in {args.clocks} clocks "
              f"({(edges[-1] - edges[0]) * 1e-4:.3f} ns), {instants / args.clocks:.1f} instants a clock; "
              f"{unknown} steps to or from unknown, {len(stuck)} nets unknown at the end")
        # an unknown net in the window has no activity to give, so the figures would be low
        if unknown or stuck:
            fail(f"{run} replay: {unknown} steps to or from unknown in the window, {len(stuck)} nets unknown at its end"
                 + (f", for example {stuck[0]}" if stuck else ""))
        if run == "delay" and instants < 20 * args.clocks:
            fail(f"delayed replay changes at only {instants / args.clocks:.1f} instants a clock; were its delays read?")

    with open(f"{args.out}/counts.tsv", "w") as table:
        table.write("net\tname\tdriver\tzero_toggles\tdelay_toggles\tzero_duty\tdelay_duty\n")
        for fields in nets:
            row = [fields[0], fields[1], fields[2]]
            row += [str(sum(runs[run][fields[0]].toggles)) for run in ("zero", "delay")]
            row += [f"{sum(runs[run][fields[0]].high) / (edges[-1] - edges[0]):.6f}" for run in ("zero", "delay")]
            table.write("\t".join(row) + "\n")

    # every pin on a net takes the net's activity; input ports are keyed by their own names
    spans = [(f"activity_{{run}}.tsv", 0, args.parts)]
    if args.parts > 1:
        spans += [(f"activity_{{run}}_part{part + 1}.tsv", part, part + 1) for part in range(args.parts)]
    for run, signals in runs.items():
        for name, low, high in spans:
            length = edges[high] - edges[low]
            seconds = length * 1e-13
            with open(f"{args.out}/{name.format(run=run)}", "w") as out:
                for fields in nets:
                    signal = signals[fields[0]]
                    density = sum(signal.toggles[low:high]) / seconds
                    duty = sum(signal.high[low:high]) / length
                    for key in fields[3:]:
                        out.write(f"{key}\t{density:.6g}\t{duty:.6f}\n")


if __name__ == "__main__":
    main()
