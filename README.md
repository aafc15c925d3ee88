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

Release 1.2 is commit 86c194b (tag `v1.2`), from run signoff-6 (`runs/signoff-6.rst`): one `make signoff`
at 86c194b ended `SIGNOFF_ALL PASS`. Both levels gave SIGNOFF PASS with `--record` (tile 27 checks, top 29
checks), every own check passed on the final netlists (flat timing met at SS and FF in both modes, scan
shift, four-state, loop paths, SLVT share, floorplan), the views were built, and `signoff/pending` is empty.
`signoff run --release` at the same commit gave SIGNOFF PASS on both levels (tile 28 checks, top 30). The figures in the table below
are those of run signoff-6 unless a row names another run; `runs/signoff.csv` holds them.

How run signoff-6 was made: the build folder was emptied and `make signoff` started at 4f4baaa. That
invocation passed `--record --release` together, which signoff refuses, so it was stopped; commit 86c194b
changed only those flags, and `make signoff` at 86c194b kept the stages that the first invocation had made
from the empty folder (the tile's flow and the top's up to the clock tree; their inputs' content is the same
at both commits) and ran the rest. Its top sign-off was killed once for memory by a flat-timing session run
beside it, outside `make signoff`, and `make signoff` was started again at 86c194b; that invocation kept every flow
stage and passed end to end. Every flow stage runs at 8 threads (`NUM_CORES` in each level's
configuration).

Against run signoff-5, which missed flat timing by 0.1 ps on an input path, two things changed: the tile's
clock latency is taken for the slew at each tile's clock pin (205.8 ps with an ideal edge, about 213.5 ps at
the routed top's 35 to 39 ps), and each ECO pass brings the top's taps to the tiles' registers on extracted
wires. The top's registers then ended 3.7 ps before the tiles' (13.3 ps in run signoff-5), and flat timing
and sign-off agree on the input paths to within 3.1 ps (12.5 ps before). Earlier releases: 1.1 (b733cb1,
tag `v1.1`, signed off by `signoff run --release`, but the project's flat timing missed setup by 3.1 ps) and
1.0 (1f79323, tag `v1.0`, not signed off).

CI (`bash .ci/run`, empty HOME) passed in 1137 s on a clean clone of e776d7e (records after the release commit 86c194b). The RTL is frozen at commit
fa1fb35. To rebuild the release, check out `v1.2`, make `build/` a link to an empty folder outside the
checkout, and run `make signoff`, then `make release`; about 4 hours 15 minutes on this machine (15 cores,
48 GB), the tile's sign-off beside the top's flow and nothing else beside the top's sign-off, which needs
about 34 GB.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock, 12,800 clocks, 51,200 bits compared, 0 mismatches | bench run `workload` (`runs/workload.rst`), run signoff-3 |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, run signoff-6 |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value) | bench, run signoff-3 |
| Mutants caught | the limits' bars | tile passed; top 96.7%, control 100% (one survivor, see Open) | runs signoff-6 (passed) and signoff-3 (figures) |
| Coverage, lines and branches | at least 90% | tile passed; top 99.8% and 99.3% | runs signoff-6 (passed) and signoff-3 (figures) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | run signoff-6 (86c194b) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, port skew 14.8 ps at SS (at most 44.4); `--release` SIGNOFF PASS, 30 checks | run signoff-6 (86c194b) |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 | setup +25.0 ps, hold +7.1 ps | run signoff-6 |
| Top setup and hold, SS and FF, both modes | at least 0 | setup +3.7 ps (SS, input path `in_tag[1]` to `carrier[5].buffer/hold`), hold +10.5 ps (FF) | run signoff-6 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup +0.6 ps, hold +25.1 ps; FF func hold +8.3 ps; SS shift hold +25.1 ps; FF shift hold +8.3 ps; all met | `scripts/flat_timing.sh`, run signoff-6 |
| Modulator loop paths, no exception (own script) | met | worst +45.1 ps of 385 endpoints, none violating (`runs/loop_paths.rpt`) | `scripts/loop_paths.tcl`, `make loop-report`, run signoff-6 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.44%, VSS 0.43%; top VDD 1.38%, VSS 1.58% | run signoff-6 |
| DRC, LVS, antennas | clean | both levels clean (DRC's 258 rules on sampled windows; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | run signoff-6 |
| Tile outline | 3:2 at 56%, at most 9,604 um² | 120.096 x 79.968 um (9,603.8 um²) | run signoff-3 |
| Top die | derived from the tile, at most 110,734 um² | 624.240 x 177.390 um (110,734 um²) | run signoff-3 |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 41,274 synthesized, 39,689 routed (5,057 um²) | run signoff-6 |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 29,526 synthesized, 36,062 in the final top (4,968.5 um²) | run signoff-6 |
| SLVT share | at most 35% | tile 22.1%, top 22.2% | `scripts/check_vt_share.tcl`, run signoff-6 |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh`, run signoff-6 (shift passed; top chain lengths from run signoff-3) |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh`, run signoff-6 |
| Power at the workload | recorded | top 243.3 mW (tiles at 22.92 mW each) | run signoff-6 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

- Margin: the top's setup at sign-off is +3.7 ps and flat timing's +0.6 ps, below the +5 ps aimed at, on the
  input paths from `in_tag` through the ingress's slot decode to the delay buffers' `hold` registers. The
  400 ps input budget counts from the clk mean; the port step holds the early port registers back to within
  15 ps of the mean, which costs input hold at FF, and the ECO's hold repair then buffers the `in_tag`
  stems that the long decode paths share. Not changed in this session. Hold is +10.5 ps (top) and +7.1 ps
  (tile); the tile's setup +25.0 ps.
- The sum tree's first adder sits between the column sums and its register (run signoff-4: adder at
  x = 302 um, register at 507 um), so one cycle carries two long wires; the ECO buffers it. Scan flip-flops
  cannot be upsized by repair, since SDF* is kept from synthesis by the don't-use list (a column-sum SDFHx1
  drove 12 fF at 160 ps of slew in the branch build). Not changed.
- The ECO stage's first incremental route of a pass stops now and then with DRT-1231 on an untouched
  register pin (runs signoff-2, signoff-3 and signoff-6, on `config_crossing/copy_frequency[228]` SI in
  signoff-6) and routes clean on the retry that unroutes that pin's net. The cause was not found.
- One top mutant (`status_crossing.take` inverted) and three tile mutants survive; `doc/verification.rst`
  (Known gaps) gives why no test at the ports can see them.
- The clock-slew fix in the clock-tree hook counts the same pins after acting as before (85 in run
  signoff-3), since the count is taken without a new estimate; the routed result is what the ECO checks.
- The layout picture above is of run signoff-2's routed top; it was not drawn again for run signoff-6,
  whose floorplan is the same.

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
redoes only what changed. From an empty `build/`, on this machine (15 cores, runs signoff-2 and signoff-3): the tile 45
to 47 minutes to its abstract, the top about 50 minutes to its routed database, the ECO stage 35 to 65
minutes a pass (104 minutes for two in signoff-3, beside other runs), the top's sign-off run 33 to 36 minutes
at -j 8 (DRC most of it), the tile's 25 to 30 minutes beside the top's flow, the own checks and views about half an hour. Two sign-off runs at once, or
one beside CI, run the machine out of memory. Keep `build/` a
link to a folder outside the checkout.
