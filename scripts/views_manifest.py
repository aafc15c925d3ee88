import argparse
import hashlib
import os
import subprocess
import sys
import time

TOP = "build/saimaa_sdm/results"
TILE = "build/sdm_tile/results"

VIEWS = [
    ("saimaa_sdm.gds", "top-final", f"{TOP}/6_final.gds, the tile's layout merged in"),
    ("sdm_tile.gds", "tile-final", f"{TILE}/6_final.gds"),
    ("saimaa_sdm.lef", "views", f"write_abstract_lef on {TOP}/6_final.odb, supply pins from the M8 and M9 straps"),
    ("sdm_tile.lef", "tile-abstract", f"{TILE}/sdm_tile.lef"),
    ("saimaa_sdm_slow.lib", "views", f"write_timing_model on {TOP}/6_final.odb, func, SS (estimate)"),
    ("saimaa_sdm_typical.lib", "views", f"write_timing_model on {TOP}/6_final.odb, func, TT"),
    ("saimaa_sdm_fast.lib", "views", f"write_timing_model on {TOP}/6_final.odb, func, FF (estimate)"),
    ("sdm_tile_slow.lib", "tile-abstract", f"{TILE}/sdm_tile_slow.lib, func, SS"),
    ("sdm_tile_typical.lib", "tile-abstract", f"{TILE}/sdm_tile_typical.lib, func, TT"),
    ("sdm_tile_fast.lib", "tile-abstract", f"{TILE}/sdm_tile_fast.lib, func, FF"),
    ("saimaa_sdm.v", "top-final", f"{TOP}/6_final.v, then the module sdm_tile from {TILE}/6_final.v"),
    ("sdm_tile.v", "tile-final", f"{TILE}/6_final.v"),
    ("saimaa_sdm.spef", "top-final", f"{TOP}/6_final.spef"),
    ("sdm_tile.spef", "tile-final", f"{TILE}/6_final.spef"),
] + [
    (f"{design}.{mode}.{corner}.sdc", "views", f"constraints/{design}.{mode}.sdc at {label}, port delays as numbers")
    for design in ("saimaa_sdm", "sdm_tile")
    for mode in ("func", "shift")
    for corner, label in (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
] + [
    ("saimaa_sdm_pins.rst", "views", f"signal pins of {TOP}/6_final.odb (scripts/views_pins.tcl)"),
    ("sdm_tile_pins.rst", "views", f"signal pins of {TILE}/6_final.odb (scripts/views_pins.tcl)"),
    ("loop_paths.rpt", "loop-report", f"loop paths of {TOP}/6_final.odb at SS (scripts/loop_report.tcl)"),
]

NOTES = [
    "The SRAM fakeram7_256x32 has a typical timing view only. The top's slow and fast Liberty models, and every "
    "top figure at SS or FF, rest on it with 10% cell derates either way, so they are estimates.",
    "The Liberty models are written in func mode, one openroad session a corner, from the standalone SDC with "
    "its set_driving_cell lines left out, because write_timing_model counts a port's driving cell into every "
    "arc from that port.",
    "The standalone SDCs give port delays as plain numbers against the clock port, one file a mode and corner. "
    "Each is the specification's budget counted from the mean clock arrival at the registers, which sign-off's "
    "mean_clock_arrival measured on the final database at that corner, so a file holds at its own corner only. "
    "They need no sign-off installation.",
    "The flow extracts one parasitic corner (OpenRCX with the kit's one rule set), used at every timing corner. "
    "The top's SPEF covers its own nets. Each tile instance takes sdm_tile.spef.",
    "saimaa_sdm.v holds the top and the module sdm_tile, so that the tile instances are bound. fakeram7_256x32 "
    "stays a leaf.",
]


def fail(message):
    print(f"VIEWS manifest FAIL: {message}")
    sys.exit(1)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


arguments = argparse.ArgumentParser()
arguments.add_argument("views")
arguments.add_argument("work")
options = arguments.parse_args()

commit = git("rev-parse", "--short", "HEAD")
changes = git("status", "--porcelain")
if changes:
    commit += f", working tree dirty ({len(changes.splitlines())} paths changed or untracked)"

present = set(os.listdir(options.views)) - {"MANIFEST"}
listed = {name for name, stage, source in VIEWS}
if present - listed:
    fail(f"files not in the list: {sorted(present - listed)}")
lines = []
for name, stage, source in VIEWS:
    path = os.path.join(options.views, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name} is missing or empty")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{name:24} {stage:14} {digest.hexdigest()[:16]}  {source}")

notes = list(NOTES)
committed = int(git("log", "-1", "--format=%ct"))
for database in (f"{TOP}/6_final.odb", f"{TILE}/6_final.odb"):
    written = os.path.getmtime(database)
    if written < committed:
        stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(written))
        notes.append(f"{database} was written at {stamp}, before commit {commit.split(',')[0]} was made, "
                     "so the views come from an earlier commit's build; the run records name it.")
# registers in the mean arrival, by design, clock and mode, at SS
counted = {}
for name in sorted(os.listdir(options.work)):
    if name.endswith(".slow.arrival"):
        design, mode = name.split(".")[:2]
        for line in open(os.path.join(options.work, name)):
            clock, mean, early, late, offset, registers = line.split()
            counted.setdefault((design, clock), {})[mode] = (int(registers), float(mean))
for (design, clock), modes in sorted(counted.items()):
    if "func" in modes and "shift" in modes and modes["func"][0] != modes["shift"][0]:
        notes.append(f"In shift mode the mean arrival of {clock} in {design} counts {modes['shift'][0]} of the "
                     f"{modes['func'][0]} registers that it counts in func ({modes['shift'][1]} against "
                     f"{modes['func'][1]} ps at SS): with scan_en held at 1, the registers behind clock gates get "
                     "no clock arrival in OpenSTA. The shift SDCs carry the figures that the committed shift "
                     "constraints give in OpenSTA.")

for name in sorted(os.listdir(options.work)):
    if name.endswith(".notes"):
        notes += [line.strip() for line in open(os.path.join(options.work, name)) if line.strip()]

with open(os.path.join(options.views, "MANIFEST.part"), "w") as manifest:
    manifest.write("saimaa-sdm hand-off views, written by scripts/views_manifest.py (make views)\n")
    manifest.write(f"commit {commit}\n")
    manifest.write("stages are the make targets that wrote the source files; views is make views itself\n\n")
    manifest.write(f"{'file':24} {'stage':14} {'sha256':16}  source\n")
    manifest.write("\n".join(lines) + "\n\nNotes\n\n")
    for note in notes:
        manifest.write(f"- {note}\n")
os.replace(os.path.join(options.views, "MANIFEST.part"), os.path.join(options.views, "MANIFEST"))
print(f"VIEWS manifest: {len(lines)} files, commit {commit}")
