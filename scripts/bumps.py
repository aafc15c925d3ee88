import argparse
import re
import sys

# The M9 mesh of flow/saimaa_sdm/pdn.tcl: a VDD strap every 12 um from x = 10 um, each VSS strap 6 um after.
STRAP_PITCH = 12.0
VDD_STRAP = 10.0
VSS_STRAP = 16.0

# A bump pad of 16 um is taken as three points 6 um apart along its column.
PAD = 16.0
POINT_SPACING = 6.0
PER_LINE = 5


def sources(width, height, pitch):
    # Columns start on the first VDD strap and alternate VDD and VSS. The lowest point of the first row lies one
    # point spacing above the die's edge. A bump is kept while its pad lies inside the die.
    found = {"VDD": [], "VSS": []}
    column = 0
    x = VDD_STRAP
    while x + PAD / 2 <= width:
        net = "VDD" if column % 2 == 0 else "VSS"
        strap = VDD_STRAP if net == "VDD" else VSS_STRAP
        if abs((x - strap) / STRAP_PITCH - round((x - strap) / STRAP_PITCH)) > 1e-9:
            sys.exit(f"bumps: the {net} column at x = {x} um misses the {net} straps of the M9 mesh")
        y = 2 * POINT_SPACING
        while y + PAD / 2 <= height:
            for point in (y - POINT_SPACING, y, y + POINT_SPACING):
                found[net].append(("M9", x, point))
            y += pitch
        column += 1
        x = VDD_STRAP + column * pitch
    return found


def toml(found):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        points = [f'["{layer}", {x!r}, {y!r}]' for layer, x, y in found[net]]
        for start in range(0, len(points), PER_LINE):
            lines.append("  " + ", ".join(points[start:start + PER_LINE]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def block(path):
    text = open(path).read()
    found = re.search(r"^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]\n", text, re.S | re.M)
    if not found:
        sys.exit(f"bumps: no sources.VDD and sources.VSS lists in {path}")
    return text, found


arguments = argparse.ArgumentParser(description="power sources of the top's IR-drop run, from the die and the bump pitch")
arguments.add_argument("--die", nargs="+", type=float, required=True,
                       help="WIDTH HEIGHT in um, or the four numbers of 'tclsh flow/saimaa_sdm/geometry.tcl die'")
arguments.add_argument("--pitch", type=float, default=30.0, help="bump pitch in um")
arguments.add_argument("--check", metavar="TOML", help="compare with the lists in a sign-off configuration")
arguments.add_argument("--update", metavar="TOML", help="replace the lists in a sign-off configuration")
options = arguments.parse_args()

if len(options.die) == 4:
    width, height = options.die[2] - options.die[0], options.die[3] - options.die[1]
elif len(options.die) == 2:
    width, height = options.die
else:
    sys.exit("bumps: --die takes WIDTH HEIGHT or X0 Y0 X1 Y1")
made = sources(width, height, options.pitch)
text = toml(made)
counts = f"VDD {len(made['VDD'])} points, VSS {len(made['VSS'])} points"

if options.check:
    current = block(options.check)[1].group(0)
    if current != text:
        old = current.splitlines()
        new = text.splitlines()
        first = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        print(f"BUMPS FAIL: {options.check} differs from the lists for a die of {width} x {height} um at "
              f"{options.pitch} um pitch ({counts}), from line {first + 1} of the lists:")
        print(f"  file: {old[first] if first < len(old) else '(end)'}")
        print(f"  made: {new[first] if first < len(new) else '(end)'}")
        sys.exit(1)
    print(f"BUMPS PASS: {options.check} holds the lists for a die of {width} x {height} um at {options.pitch} um pitch ({counts})")
elif options.update:
    whole, found = block(options.update)
    with open(options.update, "w") as target:
        target.write(whole[:found.start()] + text + whole[found.end():])
    print(f"BUMPS {options.update}: lists replaced ({counts})")
else:
    sys.stdout.write(text)
