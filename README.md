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

Release 1.0 is commit 1f79323 (tag `v1.0`). **It is not signed off.** The tile is signed off; the top misses
two items of its sign-off, one hold endpoint and one clock pin's slew, and the project's flat timing misses
setup on one endpoint. All three are listed in `signoff/pending` with their figures.

Run signoff-2 (`runs/signoff-2.rst`) was one `make signoff` at commit 1f79323, every flow stage at 8 threads,
on a new machine from an empty build folder (the stages built by the same run's first attempt at 71d39df
were kept where their inputs had not changed). The tile's `signoff run --record` gave SIGNOFF PASS (27 checks)
and its `signoff run --release` SIGNOFF PASS (28 checks) at 1f79323. The top's `signoff run --record` gave
SIGNOFF FAIL, 27 checks passed:

- hold at FF -5.4 ps (-0.6 ps at TT) on `scan_in[34]` to `ingress/ingress_data[19]/SI`, 1 of 8,555 endpoints;
- slew 68.16 ps against 60 ps at TT on the clock pin of `carrier[2].feeder/feed_data[12]`, 1 of 3,923.

The top's IR drop, which failed in run signoff-1 (VSS 2.07%), is closed: the top's M7 straps now feed the
tiles' M6 supply straps every 5.4 um instead of every 10.8 um, and the drop is VDD 1.38% and VSS 1.57%
against the top's 2% share. Setup at sign-off rose from +0.32 ps to +27.4 ps with the new routing. The
ECO stage's pass repaired both misses and, for the first time, routed incrementally (after a retry in a new
session), but its clock-leaf buffer moved another register's hold to -7.6 ps, so the pass was not taken.
The top's `--release` run was not made, since its sign-off fails. Figures are in `runs/signoff.csv`.
CI (`bash .ci/run`) passed in 999 s on a clean clone of 32dd5c4, whose code and configuration are those
of 1f79323. The RTL is frozen at commit
fa1fb35. To rebuild the release, check out `v1.0`, make `build/` a link to an empty folder outside the
checkout, and run `make signoff`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock, 12,800 clocks, 51,200 bits compared, 0 mismatches | bench run `workload` (`runs/workload.rst`), run signoff-2 |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, run signoff-2 |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value) | bench, run signoff-2 |
| Mutants caught | the limits' bars | tile passed; top 96.7%, control 100% (one survivor, see Open) | run signoff-2 |
| Coverage, lines and branches | at least 90% | tile passed; top 99.8% and 99.3% | run signoff-2 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | run signoff-2, commit 1f79323 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: hold -5.4 ps on 1 endpoint, 1 clock pin at 68.16 ps against 60 ps; 27 checks passed | run signoff-2, commit 1f79323 |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 | setup +25.0 ps, hold +7.1 ps | run signoff-2 |
| Top setup and hold, SS and FF, both modes | at least 0 | setup +27.4 ps; hold -5.4 ps (miss, open) | run signoff-2 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup -2.9 ps on 1 endpoint (miss, open), hold +18.6 ps; FF func hold +1.0 ps; SS and FF shift met; 24,915 of 24,915 registers clocked | `scripts/flat_timing.sh`, run signoff-2 |
| Modulator loop paths, no exception (own script) | met | worst +53.5 ps of 385 endpoints | `scripts/loop_paths.tcl`, run signoff-2 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.44%, VSS 0.43%; top VDD 1.38%, VSS 1.57% | run signoff-2 |
| DRC, LVS, antennas | clean | both levels clean (DRC on sampled windows, 227 of 1,134 in the top; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | run signoff-2 |
| Tile outline | 3:2 at 56%, at most 9,604 um² | 120.096 x 79.968 um (9,603.8 um²) | run signoff-2 |
| Top die | derived from the tile, at most 110,734 um² | 624.240 x 177.390 um (110,734 um²) | run signoff-2 |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 41,274 synthesized, 39,689 routed (5,057 um²) | run signoff-2 |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 29,526 synthesized, 35,947 placed (4,949 um²) | run signoff-2 |
| SLVT share | at most 35% | tile 22.1%, top 22.3% | `scripts/check_vt_share.tcl`, run signoff-2 |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh`, run signoff-2 |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh`, run signoff-2 |
| Power at the workload | recorded | top 243.06 mW (tiles at 22.92 mW each) | run signoff-2 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

- Top hold: -5.4 ps at FF on `scan_in[34]` to `ingress/ingress_data[19]/SI` (run signoff-2). The ECO pass
  fixed it and the clock pin below, but its clock fix put `carrier[2].feeder/feed_data[12]` on a buffer of
  its own, which delayed that register's clock, and its D input then missed hold by 7.6 ps in the flow's
  extraction; the hold repair had timed the new clock net without wires. A second pass on that database is
  the next step (the stage is set to one pass), or a clock fix that only resizes the leaf driver.
- Top clock slew: 68.16 ps at TT against 60 ps on `carrier[2].feeder/feed_data[12]/CLK` (run signoff-2),
  closed by the same pass.
- Flat timing: SS func setup -2.9 ps on `carrier[6].feeder/feed_data[12]` to
  `carrier[6].tile/feed_data_q[12]`. Sign-off times the tile by its slow Liberty view and passes that path.
- The ECO stage's first incremental route stops with DRT-1231 on two register pins whose nets it did not
  touch; the retry in a new session with those nets unrouted routed clean. The cause of the 431 spacing
  violations (clock nets against the M1 and M2 rails) that each incremental route starts with was not found.
- Margin: top setup is +27.4 ps at sign-off; hold is the miss above. The tile holds +25.0 ps and +7.1 ps.
- One top mutant (`status_crossing.take` inverted) and three tile mutants survive; `doc/verification.rst`
  (Known gaps) gives why no test at the ports can see them.
- The clock-slew fix in the clock-tree hook recounted the same 86 pins after acting in run top-3; a new
  session found none. Not explained.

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
redoes only what changed. From an empty `build/`, on this machine (15 cores, run signoff-2): the tile 47
minutes to its abstract, the top about 50 minutes to its routed database, the ECO stage about 55 minutes
when a pass runs (4 without one), the top's sign-off run 33 minutes at -j 8 (DRC most of it), the tile's 25
minutes beside the top's flow, the own checks and views about half an hour. Two sign-off runs at once, or
one beside CI, run the machine out of memory. Keep `build/` a
link to a folder outside the checkout.
