#!/usr/bin/env python3
"""Power of a signed-off level by unit, group, component and threshold voltage.

Reads sign-off's power/instances.tsv and report.json of one level and the table that
scripts/power_groups.tcl writes from the same final database.
"""

import argparse
import json
import sys
import tomllib
from collections import defaultdict

TOP_UNITS = [
    ("ingress", ["ingress"]),
    ("delay buffers", ["carrier[*].buffer"]),
    ("feeders", ["carrier[*].feeder"]),
    ("SRAMs", ["carrier[*].sram"]),
    ("sum tree", ["sum_tree", "column[*].column_sum"]),
    ("modulator", ["modulator"]),
    ("egress", ["egress"]),
    ("APB and crossings", ["registers", "config_crossing", "status_crossing", "apb_reset", "apb_reset_sync"]),
    ("frame timer and resets", ["frame_timer", "core_reset", "core_reset_sync", "east_reset", "top"]),
    ("tiles", ["tile"]),
    ("buffers at tile pins", ["carrier[*].tile"]),
    ("ports", ["port"]),
    ("shared clock tree", ["shared clock tree"]),
    ("taps and fill", ["physical"]),
]

TILE_UNITS = [
    ("interpolators", ["path[*].interpolator"]),
    ("CIC", ["path[*].cic"]),
    ("NCO", ["nco"]),
    ("sine table", ["sine_table"]),
    ("mixer", ["mixer"]),
    ("control", ["control"]),
    ("ports, feed and output registers", ["port", "top"]),
    ("shared clock tree", ["shared clock tree"]),
    ("taps and fill", ["physical"]),
]

GROUPS = ["clock", "register", "combinational", "macro", "physical"]
COMPONENTS = ["internal", "switching", "leakage"]


def unit_label(unit, units):
    import fnmatch
    for label, patterns in units:
        for pattern in patterns:
            if fnmatch.fnmatchcase(unit, pattern.replace("[*]", "[[]*[]]")):
                return label
    return None


def load_table(path, key):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if key not in header:
            sys.exit(f"power_breakdown: {path} has no column {key}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: {path}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            rows[row[key]] = row
    return rows


def macro_mw(path):
    """[power] macro_mw of a configuration and of the files that it includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found.update(macro_mw(name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["saimaa_sdm", "sdm_tile"])
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--groups", required=True, help="table of scripts/power_groups.tcl")
    parser.add_argument("--tile-signoff", help="sign-off folder of the tile, whose power_mw each tile counts with")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for [power] macro_mw")
    args = parser.parse_args()

    power = load_table(f"{args.signoff}/power/instances.tsv", "instance")
    groups = load_table(args.groups, "instance")
    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    units = TOP_UNITS if args.level == "saimaa_sdm" else TILE_UNITS
    added = macro_mw(args.config)

    tile_watts = 0.0
    if args.level == "saimaa_sdm":
        if not args.tile_signoff:
            sys.exit("power_breakdown: the top needs --tile-signoff")
        tile_watts = json.load(open(f"{args.tile_signoff}/report.json"))["figures"]["power_mw"] / 1000

    missing = [name for name in power if name not in groups]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances without a group, first {missing[0]}")

    by_unit = defaultdict(lambda: defaultdict(float))
    by_group = defaultdict(lambda: defaultdict(float))
    by_vt = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    macro_notes = defaultdict(float)
    total = 0.0
    for name, row in power.items():
        info = groups[name]
        unit = "tile" if info["master"] == "sdm_tile" else info["unit"]
        label = unit_label(unit, units)
        if label is None:
            sys.exit(f"power_breakdown: unit {info['unit']} of {name} is not in the unit list")
        watts = {component: float(row[f"{component}_w"]) for component in COMPONENTS}
        cell_total = float(row["total_w"])
        if abs(sum(watts.values()) - cell_total) > 1e-12 + 1e-6 * abs(cell_total):
            sys.exit(f"power_breakdown: components of {name} do not add up to its total")
        group = info["group"]
        if info["master"] == "sdm_tile":
            cell_total = tile_watts
            watts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "tile": cell_total}
        extra = float(added.get(info["master"], 0.0)) / 1000
        if extra:
            watts["assumed"] = extra
            cell_total += extra
        for component, value in watts.items():
            by_unit[label][component] += value
            by_group[group][component] += value
            by_vt[info["vt"]][component] += value
        by_unit[label][group] += cell_total
        by_unit[label]["total"] += cell_total
        by_group[group]["total"] += cell_total
        by_vt[info["vt"]]["total"] += cell_total
        counts[label][group] += 1
        counts["all"][group] += 1
        counts["vt"][info["vt"]] += 1
        total += cell_total

    signed = figures["power_mw"]
    print(f"level {args.level}: sum of the table {total * 1000:.3f} mW, sign-off power_mw {signed:.3f} mW")
    if abs(total * 1000 - signed) > 0.01:
        sys.exit("power_breakdown: the table does not tie to sign-off's power_mw")

    columns = ["clock", "register", "combinational", "macro", "internal", "switching", "leakage"]
    if args.level == "saimaa_sdm":
        columns += ["tile", "assumed"]
    print()
    print("by unit (mW)")
    print(f"{'unit':24s} {'cells':>7s} {'regs':>6s} " + " ".join(f"{c:>13s}" for c in columns)
          + f" {'total':>9s} {'share':>6s}")
    for label, _ in units:
        values = by_unit.get(label)
        if not values:
            continue
        cells = sum(counts[label].values())
        line = f"{label:24s} {cells:7d} {counts[label]['register']:6d} "
        line += " ".join(f"{values.get(c, 0.0) * 1000:13.3f}" for c in columns)
        line += f" {values['total'] * 1000:9.3f} {100 * values['total'] / total:5.1f}%"
        print(line)
    print()
    print("by group (mW)")
    for group in GROUPS:
        values = by_group.get(group)
        if not values:
            continue
        parts = ", ".join(f"{c} {values.get(c, 0.0) * 1000:.3f}" for c in
                          COMPONENTS + (["tile", "assumed"] if args.level == "saimaa_sdm" else []))
        print(f"{group:14s} {counts['all'][group]:6d} cells {values['total'] * 1000:9.3f} mW "
              f"({100 * values['total'] / total:.1f}%): {parts}")
    print()
    print("sign-off's own figures (mW): " + ", ".join(
        f"{key[:-3]} {figures[key]:.3f}" for key in
        ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
         "internal_power_mw", "switching_power_mw", "leakage_power_mw"]))
    print()
    print("by threshold voltage (mW, standard cells)")
    for vt in ["L", "SL", "R"]:
        values = by_vt.get(vt)
        if not values:
            continue
        print(f"{vt:3s} {counts['vt'][vt]:6d} cells {values['total'] * 1000:9.3f} mW: "
              + ", ".join(f"{c} {values.get(c, 0.0) * 1000:.3f}" for c in COMPONENTS))


if __name__ == "__main__":
    main()
