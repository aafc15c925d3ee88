# saimaa-sdm

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber central-office line card. It
takes eight baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each by a programmed number of
samples (0 to 256), upconverts each to its own frequency with an interpolating filter chain and an NCO, sums
them, and encodes the sum with a fourth-order one-bit loop as a 4.5 Gb/s stream, four bits per clock at
1.125 GHz. It is built as an ASAP7 hard macro in two levels: `sdm_tile` upconverts one carrier, and
`saimaa_sdm` holds eight tiles, eight 256x32 SRAMs, the ingress, the carrier sum, the modulator, the egress and
an APB register file.

![Top level after the clock tree](runs/saimaa_sdm_placed.png)

The top level with the routed tile's views: the SRAM bank and ingress at the west edge, two rows of four
tiles either side of the spine, and the modulator's fence at the east end (run top-2).

## Status

The tile is signed off: `signoff run signoff/sdm_tile.toml` gave SIGNOFF PASS (run tile-4, figures in
`runs/signoff.csv`). The top is not signed off. It is placed and its clock tree is built against the tile's
real views, but its detailed routing has not finished in any run, so it has no routed database, GDS or
whole `signoff run`, and every check that needs one is open in `signoff/pending`. The RTL is frozen at
commit fa1fb35. Figures are from the runs named in the table, which are described in `runs/runs.rst`:
run tile-4 built the tile from the inputs of commit 8883eff (its LEF abstract rewritten at f6dd65a), and
the sixth attempt of run top-2 built the top from the inputs of commit f6dd65a. CI passed on a clean clone
of commit b9dc867; later commits change only documents, run records and `signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock | `signoff run`, bench run `workload`, run tile-4 |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | `signoff run`, bench run `latency`, run tile-4 |
| Bench on RTL | all runs pass | 11 of 11 | `signoff run`, run tile-4 |
| Mutants caught | the limits' bars | tile 30 of 30, 17 of 20 control; top 29 of 30, 20 of 20 control | `signoff --only mutants`, commit 2758107 |
| Coverage, lines and branches | at least 90% | top 99.8% and 99.3%, tile passed | `signoff --only coverage`, commit fa1fb35 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run --record`, run tile-4 |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 | setup +25.0 ps, hold +7.1 ps | `signoff run`, run tile-4 |
| Tile DRC, LVS, antennas | clean | clean (DRC on 36 of 104 windows; no LVS deck, metal traced) | `signoff run`, run tile-4 |
| Tile outline | 3:2 at 56% | 120.096 x 79.968 um (9,603.8 um²), 56% at the floorplan | run tile-4 |
| Tile cells | about 24,000 | 41,274 synthesized, 39,689 routed (5,057 um²) | run tile-4 |
| Tile SLVT share | at most 35% | 22.1% | `scripts/check_vt_share.tcl`, run tile-4 |
| Tile M6 reservation | a third of the tracks | open in the abstract, 0 overlaps | `check_floorplan_tile.tcl`, run tile-4 |
| Top setup slack after placement, SS | no worse than -44 ps | -32.4 ps before the placement repair, 0 after (third attempt); -128 and -333 ps before, 0 and -18 ps after, in the fourth and sixth | top flow `3_place`, run top-2 |
| Top setup and hold after the tree (estimate) | at least 0 | setup +0.8 ps, hold +10 ps after repair (third attempt); setup -163 ps in the sixth | top flow `4_cts`, run top-2 |
| Top die | derived from the tile | 624.240 x 177.390 um | run top-2 |
| Top cells (own logic) | about 14,000 | 29,542 synthesized, 31,074 placed | run top-2 |
| Top SLVT share | at most 35% | 25.4% placed | run top-2 |
| Top scan chains | every flop but the reset synchronizers' | 3,917 flops on 4 own chains (1045/1045/1046, 781) and 32 tile chains; shifted through all 36 in Verilator | `scripts/scan_shift.sh top` on the placed netlist |
| Tile scan chains | as above | 2,623 flops, 655/656/656/656, shifted | `scripts/scan_shift.sh tile`, run tile-4 |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh` |
| Top setup and hold at SS and FF, routed, both modes | met | not run (no routed top) | |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile passed; top not run | run tile-4 |
| Top DRC, LVS, antennas | clean | not run | |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it. No function was padded or cut.

## Open

- The top's routing: six attempts stopped (run top-2, `runs/top-2.rst`). The causes found so far are
  fixed (SRAM pins off the M4 tracks, an abstract of 1.2 million rectangles); the sixth attempt, with the
  simplified abstract, stopped in global routing with an overflow of 714, almost all in the modulator's
  fence, after its clock-tree stage had ended 163 ps short of setup on the modulator's loop. With a routed top come its GDS, its whole `signoff run`
  in both modes, flat timing on the routed netlists, the loop-path report and the scan shift simulation
  of the final top netlist.
- The top's placed setup before the placement repair varies widely between runs of the same RTL (-32 to
  -333 ps, always the modulator's loop): the modulator's fence is only 40% full and the loop spreads.
- `signoff/pending` lists every open sign-off item with its reason.
- Three tile mutants and one top mutant survive; `doc/verification.rst` (Known gaps) gives the reason that
  no test at the ports can see them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan (reStructuredText) |
| `model/` | Python reference model: loop and filter design, bit-exact arithmetic, cycle-level top model, vector generator |
| `rtl/` | SystemVerilog, one module per file; `sdm_coefficients_pkg.sv` and `sdm_sine_rom.svh` are generated by `model/` |
| `tb/`, `tests/cases/` | top-level testbench, scan shift and four-state benches, and the vectors that the model generates |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for each level, and their make targets |
| `scripts/` | the project's own checks: floorplan, SLVT share, scan shift, four-state, flat timing, loop paths |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the locked limits |
| `runs/` | table of runs, run records, sign-off figures, report excerpts and the layout pictures |

## Tools

The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and OpenSTA (`sta`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, and the sign-off command `signoff`,
which is the project's sign-off: only `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make check-model` | model self-tests, state bounds and the latency table |
| `make fourstate` | four-state simulation (Icarus) from reset: no control output may be unknown |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` the bench, the mutants, the coverage of both levels |
| `make tile-placed`, `make top-placed` | each level from synthesis through placement |
| `make ci` | the CI run: model, four-state, bench, mutants, coverage, both flows through placement, `signoff --early`, floorplan and SLVT checks |
| `make own-checks` | the project's own checks on the final databases of both levels |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run --record` on each, then `make own-checks` |

The test command is `bash .ci/run`, which installs what it needs and calls `make ci`. Flow runs take
`NUM_CORES` threads (4 by default); the tile run of tile-4 used 8 and took 42 minutes to GDS.
