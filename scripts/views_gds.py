import argparse
import re
import sys
from collections import Counter

import klayout.db as kdb


def fail(message):
    print(f"VIEWS gds FAIL: {message}")
    sys.exit(1)


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO\s+{macro}\s.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not found:
        fail(f"no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def netlist_instances(path):
    counts = Counter()
    for line in open(path):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
        if found:
            counts[found.group(1)] += 1
    return counts


def load(path, name, size):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"{path} has top cells {tops}, expected {name}")
    box = layout.top_cell().dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        fail(f"{path}: {name} spans {box}, the abstract {size[0]} x {size[1]} um")
    return layout


def shapes(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found.add((info.layer, info.datatype, str(shape)))
    return found


arguments = argparse.ArgumentParser()
arguments.add_argument("--top", nargs=3, metavar=("GDS", "LEF", "NETLIST"), required=True)
arguments.add_argument("--tile", nargs=2, metavar=("GDS", "LEF"), required=True)
arguments.add_argument("--notes", required=True)
options = arguments.parse_args()

top_gds, top_lef, top_netlist = options.top
tile_gds, tile_lef = options.tile
top = load(top_gds, "saimaa_sdm", lef_size(top_lef, "saimaa_sdm"))
tile = load(tile_gds, "sdm_tile", lef_size(tile_lef, "sdm_tile"))

# instances against the netlist
expected = netlist_instances(top_netlist)
placed = Counter(instance.cell.name for instance in top.top_cell().each_inst())
for macro in ("sdm_tile", "fakeram7_256x32"):
    if expected[macro] == 0 or placed[macro] != expected[macro]:
        fail(f"{macro}: {placed[macro]} instances in the GDS, {expected[macro]} in the netlist")

# The merge joins cells of one name, so every cell of the tile's hierarchy must hold in the top exactly
# the shapes that it holds in the tile's own GDS.
tile_cell = tile.cell("sdm_tile")
names = [tile.cell(index).name for index in tile_cell.called_cells()] + ["sdm_tile"]
doubled = 0
for name in names:
    merged = top.cell(name)
    if merged is None:
        fail(f"{name} of the tile's layout is missing from the top")
    own = shapes(tile, tile.cell(name))
    if shapes(top, merged) != own:
        fail(f"{name} differs between the top's GDS and the tile's")
    count = sum(merged.shapes(index).size() for index in top.layer_indexes())
    if own and count == 2 * len(own):
        doubled += 1

empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty() and not cell.is_top())
with open(options.notes, "w") as notes:
    if empty:
        notes.write(f"The top's GDS holds {', '.join(empty)} as empty cells: the kit gives the SRAM an abstract and "
                    "no layout, so its layout must be placed in them before tape-out.\n")
    if doubled:
        notes.write(f"The merge writes {doubled} cells that the top and the tile share (vias and standard cells) "
                    "with every shape twice. The geometry is the same as the tile's own GDS.\n")
print(f"VIEWS gds: {top_gds} and {tile_gds} pass; {len(names)} tile cells match, "
      f"{placed['sdm_tile']} tiles and {placed['fakeram7_256x32']} SRAMs placed, empty cells {empty}")
