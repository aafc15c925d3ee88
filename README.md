# saimaa-sdm

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber central-office line card. It
takes eight baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each by a programmed number of
samples (0 to 256), upconverts each to its own frequency with an interpolating filter chain and an NCO, sums
them, and encodes the sum with a fourth-order one-bit loop as a 4.5 Gb/s stream, four bits per clock at
1.125 GHz. It is built as an ASAP7 hard macro in two levels: `sdm_tile` upconverts one carrier, and
`saimaa_sdm` holds eight tiles, eight 256x32 SRAMs, the ingress, the carrier sum, the modulator, the egress and
an APB register file.

![Routed top level](runs/saimaa_sdm_routed.png)

The routed top level: the SRAM bank and ingress at the west edge, two rows of four tiles either side of the
spine, and the modulator at the east end.

## Status

The tile is signed off; the top is not. Run signoff-1 (`runs/signoff-1.rst`) was one `make signoff` at
commit ec21f47 from an empty build folder, every flow stage at 8 threads. `signoff run
signoff/sdm_tile.toml --record` gave SIGNOFF PASS (27 checks) inside it, and `signoff run --release` on the
tile gave SIGNOFF PASS (28 checks) at the same commit. The top's `signoff run --record` inside the same `make
signoff` was killed by the machine running out of memory, because the tile's release run had been started
beside it by hand. Run again alone at the same commit on the same databases, it gave SIGNOFF FAIL on one
item: static IR drop on VSS is 2.07% against the top's 2% share (28 checks passed, ir failed, 33 minutes at -j 8).
Every other check passed, timing included. The drop rose from run top-3's 1.91% because the sustained workload, now 12,800 clocks with
delays over 0 to 256, draws 22.92 mW a tile against 21.16 mW. The miss is listed in `signoff/pending`. The
project's own checks passed on the final netlists, and `make views` built the hand-off views. No release is
tagged. Figures are in `runs/signoff.csv`. CI (`bash .ci/run`) passed in 964 s on a clean clone of ec21f47, and in 1,144 s on 24d1270.
The RTL is frozen at commit fa1fb35.

The databases of run signoff-1 are those of run tile-4 and run top-3, built again from the same inputs: the
routed timing, cells, wire length and flat-timing figures came out the same, which shows that the build
repeats.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock, 12,800 clocks, 51,200 bits compared, 0 mismatches | bench run `workload`, run signoff-1 (`runs/workload.rst`) |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, run signoff-1 |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value) | bench, run signoff-1 |
| Mutants caught | the limits' bars | tile 30 of 30, 17 of 20 control; top passed (one survivor, see Open) | run signoff-1 |
| Coverage, lines and branches | at least 90% | tile 100% and 100%; top passed | run signoff-1 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | run signoff-1, commit ec21f47 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir drop/VSS 2.07% against 2%; every other check passed (rerun alone after an out-of-memory kill) | run signoff-1, commit ec21f47 |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 | setup +25.0 ps, hold +7.1 ps | run signoff-1 |
| Top setup and hold, SS and FF, both modes | at least 0 | setup +0.32 ps, hold +3.05 ps | run signoff-1 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup +1.7 ps, hold +24.9 ps; FF func hold +3.9 ps; SS shift hold +24.9 ps; FF shift hold +3.9 ps; 24,915 of 24,915 registers clocked in each | `scripts/flat_timing.sh`, run signoff-1 |
| Modulator loop paths, no exception (own script) | met | worst +48.8 ps of 385 endpoints | `scripts/loop_paths.tcl` and `make loop-report` (`runs/loop_paths.rpt`), run signoff-1 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.44%, VSS 0.43%; top VDD 1.80%, VSS 2.07% (miss, open) | run signoff-1 |
| DRC, LVS, antennas | clean | both levels clean (DRC on sampled windows; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | run signoff-1 |
| Tile outline | 3:2 at 56%, at most 9,604 um² | 120.096 x 79.968 um (9,603.8 um²) | run signoff-1 |
| Top die | derived from the tile, at most 110,734 um² | 624.240 x 177.390 um (110,734 um²) | run signoff-1 |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 41,274 synthesized, 39,689 routed (5,057 um²) | run signoff-1 |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 29,526 synthesized, 35,895 routed (4,948 um²) | run signoff-1 |
| SLVT share | at most 35% | tile 22.1%, top 22.4% | `scripts/check_vt_share.tcl`, run signoff-1 |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh`, run signoff-1 |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh`, run signoff-1 |
| Power at the workload | recorded | top 243.1 mW (tiles at 22.92 mW each) | run signoff-1 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

- Top IR drop: VSS 2.07% against the top's 2% share on the sustained workload (run signoff-1); VDD 1.80%.
  Added to the tile's 0.43%, the sum is 2.50% against the 3% limit. The top's M8 and M9 VSS straps or its
  VSS bumps must be strengthened; that was not attempted.
- Release 1.0: `signoff run --release` passed on the tile at ec21f47. The top's release run was not run,
  since its sign-off fails, so no release is tagged.
- Margin: the top holds setup +0.32 ps and hold +3.05 ps at sign-off, short of the +5 ps aimed at. The
  worst paths cross the spine, and their capture clock arrives up to 107 ps before their launch clock at
  SS, because the trunk's west half is slower than its east half and the taps' subtrees differ in depth.
  Balancing the trunk on estimated wires (attempt 1) gave +12.8 ps of setup and +8.8 ps of hold after an
  ECO pass but failed sign-off's port skew (55.0 ps against 44.4 ps), since the routed trunk differed from
  its estimate by up to 80 ps; a port-register fix in the ECO (attempt 2) made it worse. Balancing on
  routed wires was not tried. `runs/signoff-1.rst` gives the figures.
- The ECO stage's incremental route did not complete on any database it was tried on: the detailed router
  stopped with DRT-1231 on a `config_crossing` scan pin, and the pass then routed the whole top again along
  its guides (attempt 1, before and after in `runs/signoff-1.rst`). Run signoff-1 needed no pass.
- `make signoff` runs the top's sign-off while the tile's may still run; with both at once the machine ran
  out of memory. The driver now waits for the tile's run first (commit after ec21f47).
- One top mutant (`status_crossing.take` inverted) and three tile mutants survive; `doc/verification.rst`
  (Known gaps) gives why no test at the ports can see them.
- The clock-slew fix in the clock-tree hook recounted the same 86 pins after acting; a new session found
  none. Not explained.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan (reStructuredText) |
| `model/` | Python reference model: loop and filter design, bit-exact arithmetic, cycle-level top model, vector generator |
| `rtl/` | SystemVerilog, one module per file; `sdm_coefficients_pkg.sv` and `sdm_sine_rom.svh` are generated by `model/` |
| `tb/`, `tests/cases/` | top-level testbench, scan shift and four-state benches, and the vectors that the model generates |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for each level, and their make targets |
| `scripts/` | stage stamps, the sign-off driver, the project's own checks and the hand-off view generators |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the locked limits |
| `runs/` | table of runs, run records, sign-off figures, the loop-path report and the layout pictures |

## Tools

The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and OpenSTA (`sta`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and the
sign-off command `signoff`, which is the project's sign-off: only `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make signoff` | both levels from committed files to GDS, `signoff run --record` on each (the tile's beside the top's flow, the top's after it), `make own-checks`, `make views`; fails if any of them fails |
| `make release` | `signoff run --release` on both levels, after `make signoff` at the same commit |
| `make views` | hand-off views of both levels into `build/views/`, with a manifest, and the loop-path report |
| `make loop-report` | the modulator's loop paths at SS from the final top, with the check that no exception covers them |
| `make own-checks` | four-state, scan shift, flat timing, loop paths, SLVT share and floorplan checks on the final databases |
| `make top-eco` | the top's ECO stage on its routed database |
| `make check-model`, `make vectors` | model self-tests and latency table; regenerates `tests/cases/` |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` the bench, the mutants, the coverage |
| `make tile-placed`, `make top-placed` | each level from synthesis through placement |
| `make ci` | the CI run: model, four-state, bench, mutants, coverage, both flows through placement, `signoff --early`, floorplan and SLVT checks |

The test command is `bash .ci/run`, which installs what it needs and calls `make ci`. Every flow stage runs
at 8 threads, set in `flow/*/config.mk`; results repeat exactly only at that count. A stage runs again only
when the content of its inputs (or of an earlier stage's) has changed, so `make signoff` on a built folder
redoes only what changed. From an empty `build/`, on this machine (15 cores): the tile 44 minutes to its
abstract, the top 39 minutes to GDS with no ECO pass, the top's sign-off run 33 minutes at -j 8 (DRC most of it),
the tile's 25 minutes beside the top's flow, the own checks and views about half an hour. Keep `build/` a
link to a folder outside the checkout.
