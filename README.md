# saimaa-sdm

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber central-office line card. It
takes eight baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each by a programmed number of
samples (0 to 256), upconverts each to its own frequency with an interpolating filter chain and an NCO, sums
them, and encodes the sum with a fourth-order one-bit loop as a 4.5 Gb/s stream, four bits per clock at
1.125 GHz. It is built as an ASAP7 hard macro in two levels: `sdm_tile` upconverts one carrier, and
`saimaa_sdm` holds eight tiles, eight 256x32 SRAMs, the ingress, the carrier sum, the modulator, the egress and
an APB register file.

![Routed top level](runs/saimaa_sdm_routed.png)

The routed top level of run signoff-7 (final database, `make top-image TOP_STAGE=6_final`, scaled to 1,200
pixels): the SRAM bank and ingress at the west edge, two rows of four tiles either side of the spine, and
the modulator at the east end.

## Status

Release 1.3 is commit e59a6aa (tag `v1.3`), from run signoff-7 (`runs/signoff-7.rst`): `make signoff` at
e59a6aa ended `SIGNOFF_ALL PASS`. Both levels gave SIGNOFF PASS with `--record` (tile 27 checks, top 29
checks), every own check passed on the final netlists (flat timing met at SS and FF in both modes, scan
shift, four-state, loop paths, SLVT share, floorplan), the views were built, and `signoff/pending` is empty.
`signoff run --release` at the same commit gave SIGNOFF PASS on both levels (tile 28 checks, top 30). Both
levels now hold at least +5 ps of setup and hold at sign-off: tile +25.0 and +7.1 ps, top +10.9 and
+12.0 ps. The figures in the table below are those of run signoff-7 unless a row names another run;
`runs/signoff.csv` holds them.

How run signoff-7 was made: its build folder was a copy of run signoff-6's, whose stages were made from an
emptied folder. `make signoff` at e59a6aa kept every stage up to the top's routed database (their inputs'
content is the same at e59a6aa and at 86c194b) and ran the top's ECO and final stages, both sign-off runs,
the own checks and the views. Every flow stage runs at 8 threads (`NUM_CORES` in each level's
configuration).

Against run signoff-6 (setup +3.7 ps at the top), one cause was fixed: every ECO session had read the SDC
that the flow writes after the tree, which keeps the register that the port budgets count from as chosen on
estimated wires, while sign-off chooses it again on the extracted layout. The ECO read run signoff-6's
database at +9.0 ps of setup where sign-off read +3.7 ps. Each ECO session now reads the project's SDC again
on the extracted wires, and the ECO's last figures and sign-off's agree to 0.2 ps (setup +10.7 against
+10.9, hold +12.0 against +12.0). Earlier releases: 1.2 (86c194b, tag `v1.2`, signed off, top setup
+3.7 ps), 1.1 (b733cb1, tag `v1.1`, signed off by `signoff run --release`, but the project's flat timing
missed setup by 3.1 ps) and 1.0 (1f79323, tag `v1.0`, not signed off).

CI (`bash .ci/run`, empty HOME) passed in 1075 s on a clean clone of a0a7f5f (the records after the
release commit e59a6aa). The RTL is frozen at commit fa1fb35. To rebuild the release, check out `v1.3`, make `build/` a link
to an empty folder outside the checkout, and run `make signoff`, then `make release`: about 5 hours 10
minutes for `make signoff` on this machine (15 cores, 48 GB; run signoff-6's stage times with run
signoff-7's ECO stage of 127 minutes) and about 1 hour 10 minutes for `make release` (tile about 31 and top 36 minutes in run signoff-7), with the tile's
sign-off beside the top's flow and nothing else beside the top's sign-off, which needs about 34 GB.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock, 12,800 clocks, 51,200 bits compared, 0 mismatches | bench run `workload` (`runs/workload.rst`), run signoff-3 |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, run signoff-7 |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value) | bench, run signoff-3 |
| Mutants caught | the limits' bars | tile passed; top 96.7%, control 100% (one survivor, see Open) | run signoff-7 |
| Coverage, lines and branches | at least 90% | tile passed; top 99.8% and 99.3% | run signoff-7 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | run signoff-7 (e59a6aa) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, port skew 14.8 ps at SS (at most 44.4); `--release` SIGNOFF PASS, 30 checks | run signoff-7 (e59a6aa) |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 | setup +25.0 ps, hold +7.1 ps | run signoff-7 |
| Top setup and hold, SS and FF, both modes | at least 0 | setup +10.9 ps (SS, `column[0].column_sum` to the sum tree), hold +12.0 ps (FF) | run signoff-7 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup +9.6 ps, hold +25.1 ps; FF func hold +8.3 ps; SS shift hold +25.1 ps; FF shift hold +8.3 ps; all met | `scripts/flat_timing.sh`, run signoff-7 |
| Modulator loop paths, no exception (own script) | met | worst +45.1 ps of 385 endpoints, none violating (`runs/loop_paths.rpt`) | `scripts/loop_paths.tcl`, `make loop-report`, run signoff-7 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.44%, VSS 0.43%; top VDD 1.38%, VSS 1.58% | run signoff-7 |
| DRC, LVS, antennas | clean | both levels clean (DRC's 258 rules on sampled windows; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | run signoff-7 |
| Tile outline | 3:2 at 56%, at most 9,604 um² | 120.096 x 79.968 um (9,603.8 um²) | run signoff-3 |
| Top die | derived from the tile, at most 110,734 um² | 624.240 x 177.390 um (110,734 um²) | run signoff-3 |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 41,274 synthesized, 39,689 routed (5,057 um²) | run signoff-7 |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 29,526 synthesized, 36,067 in the final top (4,969.0 um²) | run signoff-7 |
| SLVT share | at most 35% | tile 22.1%, top 22.2% | `scripts/check_vt_share.tcl`, run signoff-7 |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh`, run signoff-7 (shift passed; top chain lengths from run signoff-3) |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh`, run signoff-7 |
| Power at the workload | recorded | top 243.3 mW (tiles at 22.92 mW each) | run signoff-7 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

- Margin: the +5 ps aimed at is met on both levels at sign-off (run signoff-7). The tightest are the tile's
  hold (+7.1 ps) and the top's FF flat hold (+8.3 ps); the top's worst setup is the sum tree's first stage
  (+10.9 ps), then the input paths from `in_tag` through the ingress's slot decode (+9.6 ps in flat
  timing), whose `in_tag` stems carry hold buffers that the long decode paths share.
- The port step's rule that brings a register capturing an input path with little setup to the mean (within
  8 ps) found no register in run signoff-7: it asks for 40 ps of hold at the register's D pin, and
  `carrier[5].buffer/hold` and `carrier[4].buffer/hold` had 33.6 and 37.8 ps after pass 1. The setup repair
  closed those paths instead. The rule has not been exercised.
- The sum tree's first adder sits between the column sums and its register (run signoff-4: adder at
  x = 302 um, register at 507 um), so one cycle carries two long wires; the ECO buffers it. Scan flip-flops
  cannot be upsized by repair, since SDF* is kept from synthesis by the don't-use list (a column-sum SDFHx1
  drove 12 fF at 160 ps of slew in the branch build). Not changed.
- The ECO stage's first incremental route of a pass stops now and then with DRT-1231 on an untouched
  register pin (runs signoff-2, signoff-3, signoff-6 and signoff-7, on `config_crossing/copy_frequency[228]`
  SI in the last two) and routes clean on the retry that unroutes that pin's net. The cause was not found.
- One top mutant (`status_crossing.take` inverted) and three tile mutants survive; `doc/verification.rst`
  (Known gaps) gives why no test at the ports can see them.
- The clock-slew fix in the clock-tree hook counts the same pins after acting as before (85 in run
  signoff-3), since the count is taken without a new estimate; the routed result is what the ECO checks.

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
minutes a pass (104 minutes for two in signoff-3, beside other runs; 127 minutes for three, one retry
included, in signoff-7), the top's sign-off run 33 to 36 minutes
at -j 8 (DRC most of it), the tile's 25 to 30 minutes beside the top's flow, the own checks and views about half an hour. Two sign-off runs at once, or
one beside CI, run the machine out of memory. Keep `build/` a
link to a folder outside the checkout.
