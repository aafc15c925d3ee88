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

Release 1.1 is commit b733cb1 (tag `v1.1`): `signoff run --release` gave SIGNOFF PASS on both levels at
that commit. At that release the project's own flat timing missed setup by 3.1 ps on one feed path into a
tile (run signoff-3), which sign-off, timing the tile by its Liberty view, passed; run signoff-4 closed it
(below) but missed sign-off's port skew, and run signoff-5 passes sign-off on both levels but misses flat
timing by 0.1 ps on an input path, so no release comes from either. Release 1.0 (commit 1f79323, tag `v1.0`) was not signed off.

Run signoff-3 (`runs/signoff-3.rst`) was one `make signoff` at commit c2d225f, every flow stage at 8 threads,
on a new machine from an empty build folder. Against run signoff-2 the only change was the ECO stage: two
passes at a goal of 5 ps. Pass 1 repaired the hold endpoint and the clock pin that signoff-2 missed; pass 2
repaired the hold that pass 1's new clock buffer had cost. The tile's `signoff run --record` gave SIGNOFF PASS
(27 checks). The top's gave setup +18.9 ps, hold +12.0 ps, the worst register clock pin 46.48 ps against
60 ps, and every other check met, but it ended SIGNOFF FAIL: it was run with the two `signoff/pending` rows
of those misses still in place, and sign-off fails a pending row that nothing fails under. Commit b733cb1
removed the two rows and changed nothing else. The `--release` runs at b733cb1 on the same databases
gave SIGNOFF PASS on both levels (top 30 checks, tile 28 checks). `make signoff` as a whole
therefore exited FAIL at c2d225f (top record run and own checks); no single `make signoff` has yet passed
end to end. `runs/signoff.csv` holds run signoff-5's figures (commit 240057a for the top, 10669a3 for the tile); signoff-3's and signoff-4's are in their records. CI (`bash .ci/run`) passed in 1173 s on a clean clone of
c2d225f, in 1016 s on one of 87b50cb and in 1232 s on one of 1d9e7a0. The RTL is frozen at commit fa1fb35. To rebuild the release, check out `v1.1`, make `build/` a
link to an empty folder outside the checkout, and run `make signoff`; its flow stages are those of c2d225f,
and it has not been run as one command at v1.1.

Run signoff-4 (`runs/signoff-4.rst`) was one `make signoff` from an empty build folder, started at 522b632;
the two clock-tree commits 64dfb8e and 75ab421 landed before the top's flow began and touch no tile stage, so
every stage ran with the inputs of 75ab421. The tile gave SIGNOFF PASS and every own check passed, flat
timing included (SS func setup +15.9 ps, FF hold +8.3 ps), but the top's sign-off failed port skew (51.8 ps
against 44.4): with the taps balanced, the port registers came out about 50 ps before the clock's mean.

Run signoff-5 (`runs/signoff-5.rst`) is `make signoff` at 10669a3, which adds an ECO step that brings the
port registers to the mean; it reran the ECO stage and what follows on signoff-4's build folder (the earlier
stages' inputs were unchanged). Both levels gave SIGNOFF PASS with `--record`: the top with setup +12.4 ps,
hold +6.4 ps and port skew 28.6 ps (29 checks), the tile with 27 checks. The own checks passed except flat
timing, which misses SS func setup by 0.1 ps on one input path (`in_tag[0]` to `carrier[2].buffer/hold`),
listed in `signoff/pending` with its likely cause; so `make signoff` still has not passed end to end.
`signoff run --release` was not run on these databases, and no release comes from them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock, 12,800 clocks, 51,200 bits compared, 0 mismatches | bench run `workload` (`runs/workload.rst`), run signoff-3 |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, run signoff-3 |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value) | bench, run signoff-3 |
| Mutants caught | the limits' bars | tile passed; top 96.7%, control 100% (one survivor, see Open) | run signoff-3 |
| Coverage, lines and branches | at least 90% | tile passed; top 99.8% and 99.3% | run signoff-3 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS at release 1.1 | runs signoff-5 (10669a3), signoff-4 (75ab421), signoff-3 (c2d225f, release b733cb1) |
| Top sign-off | SIGNOFF PASS | run signoff-5: SIGNOFF PASS, 29 checks, port skew 28.6 ps (commit 240057a, flow inputs of 10669a3); release 1.1: `--release` SIGNOFF PASS (b733cb1) | runs signoff-5 and signoff-3 |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 | setup +25.0 ps, hold +7.1 ps | run signoff-3 |
| Top setup and hold, SS and FF, both modes | at least 0 | run signoff-5: setup +12.4 ps (SS), hold +6.4 ps (FF); release 1.1: +18.9 ps and +12.0 ps | runs signoff-5 and signoff-3 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | run signoff-5: SS func setup -0.1 ps on 1 input path (miss, listed), hold +25.1 ps; FF func hold +8.3 ps; shift met. Run signoff-4: all met (SS setup +15.9 ps). Release 1.1: SS setup -3.1 ps | `scripts/flat_timing.sh`, runs signoff-5, signoff-4, signoff-3 |
| Modulator loop paths, no exception (own script) | met | worst +53.5 ps of 385 endpoints (signoff-3); +51.2 ps (signoff-4) | `scripts/loop_paths.tcl`, runs signoff-3 and signoff-4 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.44%, VSS 0.43%; top VDD 1.38%, VSS 1.58% (signoff-5) | runs signoff-5 and signoff-3 |
| DRC, LVS, antennas | clean | both levels clean (DRC on sampled windows, 227 of 1,134 in the top; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | run signoff-3 |
| Tile outline | 3:2 at 56%, at most 9,604 um² | 120.096 x 79.968 um (9,603.8 um²) | run signoff-3 |
| Top die | derived from the tile, at most 110,734 um² | 624.240 x 177.390 um (110,734 um²) | run signoff-3 |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 41,274 synthesized, 39,689 routed (5,057 um²) | run signoff-3 |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 29,526 synthesized, 35,969 placed (4,951 um²) | run signoff-3 |
| SLVT share | at most 35% | tile 22.1%, top 22.3% | `scripts/check_vt_share.tcl`, run signoff-3 |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh`, run signoff-3 |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh`, run signoff-3 |
| Power at the workload | recorded | top 243.07 mW (tiles at 22.92 mW each) | run signoff-3 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

- Flat timing, run signoff-5: SS func setup -0.1 ps on `in_tag[0]` to `carrier[2].buffer/hold` (listed in
  `signoff/pending`). Likely cause, not confirmed: flat timing's clk mean, from which the input budgets
  count, includes the tiles' registers, which the top's sign-off leaves out, and the ECO's port step aims at
  sign-off's mean. Run signoff-4, without that step, met flat timing but failed sign-off's port skew
  (51.8 ps against 44.4).
- Top hold at sign-off is +6.4 ps and setup +12.4 ps in run signoff-5: the port step's clock stages cost
  setup on the ingress registers' paths (ECO pass 1 at +4.3 ps, pass 2 at +5.2 ps in the flow's extraction).
- Release 1.1's flat-timing miss (SS setup -3.1 ps, run signoff-3) is closed in run signoff-4 by the tile
  views' slew limit and the clock-tree changes; no release has been made from those commits.
- The sum tree's first adder sits between the column sums and its register (run signoff-4: adder at
  x = 302 um, register at 507 um), so one cycle carries two long wires; the flow's routed setup was -2.5 ps
  before the ECO, which buffered it to +15.4 ps. Scan flip-flops cannot be upsized by repair, since SDF* is
  kept from synthesis by the don't-use list (a column-sum SDFHx1 drove 12 fF at 160 ps of slew in the branch
  build). Not changed.
- The ECO stage's first incremental route of a pass stopped with DRT-1231 on untouched register pins in runs
  signoff-2 and signoff-3, and routed clean on a retry; both passes of run signoff-4 routed clean at once.
  The cause was not found.
- Margin: top setup +12.4 ps and hold +6.4 ps at sign-off in run signoff-5; the tile +25.0 ps and +7.1 ps.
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
minutes a pass (104 minutes for two in signoff-3, beside other runs), the top's sign-off run 33 to 36 minutes
at -j 8 (DRC most of it), the tile's 25 to 30 minutes beside the top's flow, the own checks and views about half an hour. Two sign-off runs at once, or
one beside CI, run the machine out of memory. Keep `build/` a
link to a folder outside the checkout.
