# saimaa-sdm

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber central-office line card. It
takes eight baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each by a programmed number of
samples (0 to 256), upconverts each to its own frequency with an interpolating filter chain and an NCO, sums
them, and encodes the sum with a fourth-order one-bit loop as a 4.5 Gb/s stream, four bits per clock at
1.125 GHz. It is built as an ASAP7 hard macro in two levels: `sdm_tile` upconverts one carrier, and
`saimaa_sdm` holds eight tiles, eight 256x32 SRAMs, the ingress, the carrier sum, the modulator, the egress and
an APB register file.

![Routed top level](runs/saimaa_sdm_routed.png)

The routed top level of run signoff-9 (final database, `make top-image TOP_STAGE=6_final`, scaled to 1,200
pixels): the SRAM bank and ingress at the west edge, two rows of four tiles either side of the spine, and
the modulator at the east end.

## Status

Release 1.4 is commit 0e14b55, from run signoff-9 (`runs/signoff-9.rst`). `make signoff` at 0e14b55, in a
new clone with an emptied build folder, ended `SIGNOFF_ALL PASS`. Both levels gave SIGNOFF PASS with
`--record` (tile 27 checks, top 29 checks), every own check passed on the final netlists (flat timing, scan shift,
four-state, loop paths, SLVT share, floorplan), the views were built, and `signoff/pending` is empty.
`signoff run --release` at the same commit gave SIGNOFF PASS on both levels (tile 28 checks, top 30
checks). At sign-off the tile holds +29.4 ps of setup and +6.1 ps of hold, and the top +12.0 and +11.0 ps,
so both levels hold the +5 ps aimed at. The figures in the table below are those of run signoff-9 unless a
row names another run; `runs/signoff.csv` holds them.

Run signoff-8's build at 6d5b9fd reached the same power and passed sign-off on both levels, but held only
+2.1 ps of setup at the top: the ECO's hold repair, which had no setup margin, put a hold buffer between
`in_tag[2]` and its input buffer, ahead of the enable of a clock gate whose clock pin sits 150 ps ahead of
the mean register. 0e14b55 gives that hold repair the ECO's setup margin (now 15 ps) and raises the ECO's
setup goal to 10 ps; nothing before the ECO changed: the tile gave run signoff-8's sign-off figures to the
last digit, and the top's routed database before the ECO was byte for byte run signoff-8's. That build is
not the release.

Power at the sustained workload is 206.2 mW for the top, against the target of at most 219.0 mW (10% below
release 1.3's 243.3 mW), with each tile counted at its own run's 20.945 mW (22.921 mW in release 1.3);
run signoff-9 read 206.21 mW, as run signoff-8 did.
Run power-1 (`runs/power-1.rst`) found where release 1.3's power went, and two changes followed, both in
836d411 and 6d5b9fd:

- Each SRAM is clocked through a clock gate on its chip enable. The SRAM's Liberty model charges every clock
  edge whether the SRAM is enabled or not, and at the workload each SRAM is enabled in 12% of cycles.
- The tile's flow downsizes every logic cell after the tree, the sizes below x1 included, and repair gives
  drive back where slew (60% of the limit) and timing (10 ps of setup) need it.

| Top, mW | Release 1.3 | Release 1.4 |
|---|---|---|
| Clock network | 3.639 | 3.455 |
| Registers | 3.731 | 3.718 |
| Combinational | 11.224 | 11.460 |
| Tiles (eight, each at its own run's figure) | 183.37 | 167.56 |
| SRAMs (2 mW each assumed, plus Liberty pin power) | 41.38 | 20.02 |
| Total (`power_mw`) | 243.34 | 206.21 |

The breakdown by unit, component and threshold voltage is in `runs/signoff-8.rst` (run signoff-9's differs
by at most 0.002 mW a group) and the integration notes; `make power-report` writes it from a build.

Sign-off's power takes its activity from a simulation without cell delays, so it holds no glitch power.
A delay-annotated replay of tile 0 over 1,024 clocks of the workload (`make glitch` on run signoff-8's
tile) read 21.44 mW of switching and internal power without delays and 30.13 mW with them, so glitching adds
about 8.7 mW to each tile (28.8% of the delayed figure), 4.5 mW of it in the mixer's multipliers. Counted
for eight tiles from tile 0 alone, that is about 70 mW that the sign-off figure does not hold.

Run signoff-9 is the third build of release 1.4. The first, at 836d411, failed the tile's sign-off by
4.1 ps of setup on a path through two downsized cells with slow slews, and was stopped; 6d5b9fd bounds the
slew after the recovery and leaves 10 ps of setup in the tile's repairs; the second, at 6d5b9fd (run
signoff-8), is described above. Earlier releases: 1.3 (e59a6aa,
signed off, 243.3 mW), 1.2 (86c194b, signed off, top setup +3.7 ps), 1.1 (b733cb1, signed off by
`signoff run --release`, but the project's flat timing missed setup by 3.1 ps) and 1.0 (1f79323, not signed
off).

CI (`bash .ci/run`, empty HOME) passed in 1448 s on a clean clone of 0e14b55, beside the top's ECO stage;
the commits after it change only the README, the documents and the run records. A second CI run, on
8aa9674, also passed, in 4616 s: it shared the machine with a `make release` run that ran it out of memory
(`runs/signoff-9.rst`). That release run was stopped without a verdict; the release runs that count are
the two above.
The RTL was frozen at commit fa1fb35; release 1.4's one RTL change since, the SRAM clock gate, has the
breakdown as its reason (specification, Power). To rebuild the release, run `git checkout 0e14b55`, make
`build/` a link to an empty folder outside the checkout, and run `make signoff`, then `make release`. In run
signoff-9 on this machine (15 cores, 48 GB) `make signoff` took 4 hours 29 minutes: the tile's flow 47 minutes,
the top's flow 158 (60 to its routed database, 94 for the ECO's two passes and one retry, with a CI run
beside the ECO; a trial of the new ECO stage on run signoff-8's routed top ran beside the tile's flow and the
top's first hour), the top's sign-off 31 minutes
at -j 8, the own checks 17 and the views 14, with the tile's sign-off (32 minutes at -j 4) beside the top's
flow. The release runs took 27 minutes for the tile (at -j 4, beside the own checks and views) and 36 minutes
at -j 8 for the top (its first three minutes beside the tile's).

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock, 12,800 clocks, 51,200 bits compared, 0 mismatches | bench run `workload` (`runs/workload.rst`), run signoff-3 |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, run signoff-9 |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value) | bench, run signoff-3 |
| Mutants caught | the limits' bars | tile 100%, control 85%; top 96.7%, control 100% (one survivor, see Open) | run signoff-9 |
| Coverage, lines and branches | at least 90% | tile 100% and 100%; top 99.8% and 99.3% | run signoff-9 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | run signoff-9 (0e14b55) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, port skew at SS 14.3 ps on `clk` (at most 44.4) and 28.2 ps on `pclk` (at most 500); `--release` SIGNOFF PASS, 30 checks | run signoff-9 (0e14b55) |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 (+5 aimed at) | setup +29.4 ps (SS), hold +6.1 ps (FF) | run signoff-9 |
| Top setup and hold, SS and FF, both modes | at least 0 (+5 aimed at) | setup +12.0 ps (SS, `in_valid` to the enable of `carrier[7].buffer/count_gate`), hold +11.0 ps (FF, `in_tag[1]` to `ingress/numbering`) | run signoff-9 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup +13.2 ps, hold +26.4 ps; FF func hold +7.9 ps; SS shift hold +26.4 ps; FF shift hold +7.9 ps; all met | `scripts/flat_timing.sh`, run signoff-9 |
| Modulator loop paths, no exception (own script) | met | worst +56.7 ps of 385 endpoints, none violating (`runs/loop_paths.rpt`) | `scripts/loop_paths.tcl`, `make loop-report`, run signoff-9 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.36%, VSS 0.42%; top VDD 1.07%, VSS 1.25% | run signoff-9 |
| DRC, LVS, antennas | clean | both levels clean (DRC's 258 rules on sampled windows; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | run signoff-9 |
| Tile outline | 3:2 at 56%, at most 9,604 um² | 120.096 x 79.968 um (9,603.8 um²) | run signoff-3 |
| Top die | derived from the tile, at most 110,734 um² | 624.240 x 177.390 um (110,734 um²) | run signoff-3 |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 41,274 synthesized, 41,016 placed and routed (4,769 um², 5,057 in release 1.3) | run signoff-9 |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 29,534 synthesized, 37,649 in the final top (5,082.6 um²) | run signoff-9 |
| SLVT share | at most 35% | tile 21.2%, top 21.5% | `scripts/check_vt_share.tcl`, run signoff-9 |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh`, run signoff-9 |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh`, run signoff-9 |
| Power at the workload | top at most 219.0 mW | top 206.2 mW (release 1.3: 243.3), tile 20.945 mW (22.921) | run signoff-9 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

Closed in release 1.4: the power target (206.2 mW against 219.0), the +5 ps of setup and hold on both
levels (tile +29.4 and +6.1 ps, top +12.0 and +11.0 ps, run signoff-9), SIGNOFF PASS with and without
`--release` on both levels, every own check, `signoff lock`.

- Glitch power: sign-off's figure leaves it out. A delay-annotated replay of tile 0 (`make glitch`, run
  signoff-8, whose tile is the same as run signoff-9's: same sign-off figures, cells and wire length) read
  8.7 mW a tile more with delays than without (28.8% of the delayed figure, 39% in the
  multipliers). The mixer's multipliers and the interpolators' adder trees glitch most. No glitch fix is in
  release 1.4, and none is claimed.
- Synthesis with the sizes below x1 allowed (ABC) read 17.40 mW for the tile after the tree (run power-1),
  against 20.69 mW for the downsizing that was adopted, but the smaller netlist sizes a smaller outline at the
  56% utilization that the floorplan holds, and the outline and die stay as in release 1.3. Not adopted.
- The top keeps x1 as its smallest size: with the `xp` cells free, a port path from `in_tag` missed setup by
  7.0 ps at global route (run power-1). Not pursued further.
- The sum tree's first adder sits between the column sums and its register (run signoff-4: adder at
  x = 302 um, register at 507 um), so one cycle carries two long wires; the ECO buffers it. Scan flip-flops
  cannot be upsized by repair, since `SDF*` stays on the don't-use list (specification, Power); a column-sum
  SDFHx1 drove 12 fF at 160 ps of slew in the branch build. Not changed.
- The ECO stage's first incremental route of a pass stops now and then with DRT-1231 on an untouched
  register pin (runs signoff-2, signoff-3, signoff-6, signoff-7, signoff-8 and signoff-9, in the last two on
  `registers/carrier[5].frequency_value[31]` SE) and routes clean on the retry that unroutes that pin's net.
  The cause was not found.
- The locked clock-gate model `tb/models/ICGx1_ASAP7_75t_L.v` latches its enable by a nonblocking
  assignment. Under Verilator, with the SRAMs behind clock gates, the workload then fails at clock 85, since
  the SRAMs sample their address after it has moved on. Sign-off's bench builds its own model from the
  Liberty and passes, and the project's Icarus benches (four-state, scan shift) pass with the locked model;
  the glitch replay compiles its own model (`scripts/glitch_clock_gate.v`).
- One top mutant (`status_crossing.take` inverted) and three tile mutants survive; `doc/verification.rst`
  (Known gaps) gives why no test at the ports can see them.
- The top's setup margin rests on the ECO's goal covering the 4 to 5 ps by which sign-off read the input
  paths below the flow's last extraction (runs signoff-6 and signoff-8); the flow does not count the port
  budgets from sign-off's own mean register. The worst setup paths are still inputs to clock gates' enables
  (`in_valid` and `in_tag[2]` to `count_gate`, +12.0 and +12.3 ps, run signoff-9).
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
| `make power-report` | power by unit, group, component and threshold voltage of both levels, and the clock gates' enable rates, into `build/power/` |
| `make glitch` | the tile's glitch power: tile 0's workload ports replayed into the signed-off tile netlist with and without its TT delays |
| `make check-model`, `make vectors` | model self-tests and latency table; regenerates `tests/cases/` |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` the bench, the mutants, the coverage |
| `make tile-placed`, `make top-placed` | each level from synthesis through placement |
| `make ci` | the CI run: model, four-state, bench, mutants, coverage, both flows through placement, `signoff --early`, floorplan and SLVT checks |

The test command is `bash .ci/run`, which installs what it needs and calls `make ci`. Every flow stage runs
at 8 threads, set in `flow/*/config.mk`; results repeat exactly only at that count. A stage runs again only
when the content of its inputs (or of an earlier stage's) has changed, so `make signoff` on a built folder
redoes only what changed. From an empty `build/`, on this machine (15 cores, runs signoff-8 and signoff-9):
the tile 47 minutes to its abstract, the top 56 to 60 minutes to its routed database, the ECO stage 35 to
65 minutes a pass, the top's sign-off run 31 to 49 minutes at -j 8 (DRC and mutants most of it), the tile's
about 30 minutes beside the top's flow, the own checks and views about 30 to 40 minutes. Two sign-off runs at once, or
one beside CI, run the machine out of memory. Keep `build/` a
link to a folder outside the checkout.
