#!/usr/bin/env python3
"""Switching and internal power of the tile by unit, from the zero-delay and the delayed activity."""

import argparse
import json
import re
import sys

UNITS = [
    ("mixer multipliers", r"mixer/sample\[\d+\]\.(in_phase|quadrature)_multiplier/"),
    ("mixer sum", r"mixer/"),
    ("CIC", r"path\[\d+\]\.cic/"),
    ("interpolators", r"path\[\d+\]\.interpolator/"),
    ("rest", r""),
]
ADDER_TREES = ["CIC", "interpolators", "mixer sum"]


def fail(message):
    sys.exit(f"glitch_report: FAIL {message}")


def read_power(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no power table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = [float(field) for field in fields[2:6]]
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def unit_of(name):
    for unit, prefix in UNITS:
        if re.match(prefix, name):
            return unit
    return "rest"


def by_unit(rows):
    """mW of switching plus internal power, and of leakage, per unit."""
    dynamic = {unit: 0.0 for unit, _ in UNITS}
    leakage = {unit: 0.0 for unit, _ in UNITS}
    for name, (internal, switching, leak, _) in rows.items():
        unit = unit_of(name)
        dynamic[unit] += (internal + switching) * 1e3
        leakage[unit] += leak * 1e3
    return dynamic, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="output folder holding power_zero.tsv and power_delay.tsv")
    parser.add_argument("--parts", type=int, default=2)
    parser.add_argument("--signoff-power", required=True, help="sign-off's power/instances.tsv of the tile")
    parser.add_argument("--signoff", help="sign-off's report.json of the tile, once its run has ended")
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--clocks", type=int, required=True)
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()


    zero = read_power(f"{args.folder}/power_zero.tsv")
    delay = read_power(f"{args.folder}/power_delay.tsv")
    whole = read_power(args.signoff_power)
    if zero.keys() != delay.keys() or zero.keys() != whole.keys():
        fail("the power tables list different instances")
    zero_dynamic, zero_leakage = by_unit(zero)
    delay_dynamic, _ = by_unit(delay)
    whole_dynamic, whole_leakage = by_unit(whole)

    # sign-off's power_mw is the sum of its instance table, which stands in until its report is written
    signed = sum(whole_dynamic.values()) + sum(whole_leakage.values())
    source = "the sum of its instance table"
    if args.signoff:
        try:
            reported = json.load(open(args.signoff))["figures"]["power_mw"]
        except (OSError, ValueError, KeyError, TypeError):
            fail(f"{args.signoff} gives no power_mw")
        if abs(reported - signed) > 0.01:
            fail(f"sign-off's instance table adds up to {signed:.3f} mW, its power_mw is {reported:.3f} mW")
        source = "its power_mw"
    # taps and fill draw nothing and are not counted
    count = {unit: 0 for unit, _ in UNITS}
    for name, parts in zero.items():
        if any(parts):
            count[unit_of(name)] += 1

    rows = [(unit, [unit]) for unit in ("mixer multipliers",)]
    rows += [("adder trees", ADDER_TREES)] + [(f"  {unit}", [unit]) for unit in ADDER_TREES]
    rows += [("rest", ["rest"]), ("tile", [unit for unit, _ in UNITS])]

    last = args.first + args.clocks
    print(f"WINDOW clocks {args.first} to {last} of the workload, {args.clocks} clocks, "
          f"{args.clocks * args.period:.1f} ns at {args.period} ns")
    print("switching and internal power at TT with the tile's own parasitics, in mW; glitch share of the "
          "delayed figure; sign-off's zero-delay figure over the whole workload run beside them")
    print(f"{'unit':22s} {'cells':>6s} {'zero-delay':>11s} {'delayed':>9s} {'glitch':>8s} {'share':>7s} {'sign-off':>9s}")
    for label, units in rows:
        cells = sum(count[unit] for unit in units)
        low = sum(zero_dynamic[unit] for unit in units)
        high = sum(delay_dynamic[unit] for unit in units)
        share = 100 * (high - low) / high if high else 0.0
        signoff = sum(whole_dynamic[unit] for unit in units)
        print(f"{label:22s} {cells:6d} {low:11.3f} {high:9.3f} {high - low:8.3f} {share:6.1f}% {signoff:9.3f}")

    leakage = sum(zero_leakage.values())
    total = sum(zero_dynamic.values()) + leakage
    print(f"TILE zero-delay {total:.3f} mW with {leakage:.3f} mW leakage in the window; "
          f"sign-off {signed:.3f} mW over the whole workload run ({source})")

    # the same figures for each part of the window, to show that the window holds a steady state
    for part in range(1, args.parts + 1 if args.parts > 1 else 1):
        zero = by_unit(read_power(f"{args.folder}/power_zero_part{part}.tsv"))[0]
        delay = by_unit(read_power(f"{args.folder}/power_delay_part{part}.tsv"))[0]
        words = []
        for label, units in rows:
            if label.startswith(" "):
                continue
            low = sum(zero[unit] for unit in units)
            high = sum(delay[unit] for unit in units)
            words.append(f"{label} {low:.3f}/{high:.3f} ({100 * (high - low) / high if high else 0:.1f}%)")
        step = args.clocks // args.parts
        print(f"PART {part} clocks {args.first + (part - 1) * step} to {args.first + part * step}: " + ", ".join(words))


if __name__ == "__main__":
    main()
