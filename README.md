# saimaa-sdm

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber central-office line card. It
takes eight baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each by a programmed number of
samples (0 to 256), upconverts each to its own frequency with an interpolating filter chain and an NCO, sums
them, and encodes the sum with a fourth-order one-bit loop as a 4.5 Gb/s stream, four bits per clock at
1.125 GHz. It is built as an ASAP7 hard macro in two levels: `sdm_tile` upconverts one carrier, and
`saimaa_sdm` holds eight tiles, eight 256x32 SRAMs, the ingress, the carrier sum, the modulator, the egress and
an APB register file.

![Routed top level](runs/saimaa_sdm_routed.png)

The routed top level (run top-3, attempt 5): the SRAM bank and ingress at the west edge, two rows of four
tiles either side of the spine, and the modulator at the east end.

## Status

Both levels are signed off. `signoff run signoff/sdm_tile.toml` gave SIGNOFF PASS on run tile-4, and
`signoff run signoff/saimaa_sdm.toml` gave SIGNOFF PASS on run top-3 (attempt 5), both modes at SS and FF;
figures in `runs/signoff.csv`, records in `runs/tile-4.rst` and `runs/top-3.rst`. `signoff/pending` is
empty. The RTL is frozen at commit fa1fb35. Run tile-4 built the tile from the inputs of commit 8883eff
(its LEF abstract rewritten at f6dd65a); run top-3 built the top from the inputs of commit 9763d76 (the
flow files as at 4e0280d, with the ECO stage's fix of 9763d76; synthesis from the frozen RTL). CI
(`bash .ci/run`) passed on a clean clone of 9763d76; later commits change only documents and run records.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock | `signoff run`, bench run `workload`, runs tile-4 and top-3 |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | `signoff run`, bench run `latency`, run top-3 |
| Mutants caught | the limits' bars | tile 30 of 30, 17 of 20 control; top passed | `signoff run`, runs tile-4 and top-3 |
| Coverage, lines and branches | at least 90% | top 99.8% and 99.3%, tile passed | `signoff --only coverage`, commit fa1fb35; passed again in run top-3 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run --record`, run tile-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run --record`, run top-3 |
| Tile setup and hold, SS and FF, 5% OCV | at least 0 | setup +25.0 ps, hold +7.1 ps | run tile-4 |
| Top setup and hold, SS and FF, both modes | at least 0 | setup +0.32 ps, hold +3.05 ps | run top-3 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup +1.7 ps; FF func hold +3.9 ps; FF shift hold -2.8 ps (open) | `scripts/flat_timing.sh`, run top-3 |
| Modulator loop paths, no exception (own script) | met | worst +48.8 ps of 385 endpoints | `scripts/loop_paths.tcl`, run top-3 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile passed; top VDD 1.66%, VSS 1.91% | `signoff run`, runs tile-4 and top-3 |
| DRC, LVS, antennas | clean | both levels clean (DRC on sampled windows; no ASAP7 LVS deck, metal traced; no antenna rules) | `signoff run`, runs tile-4 and top-3 |
| Tile outline | 3:2 at 56% | 120.096 x 79.968 um (9,603.8 um²) | run tile-4 |
| Top die | derived from the tile | 624.240 x 177.390 um (110,734 um²) | run top-3 |
| Tile cells | about 24,000 | 41,274 synthesized, 39,689 routed (5,057 um²) | run tile-4 |
| Top cells (own logic) | about 14,000 | 29,526 synthesized, 35,895 routed (4,948 um²) | run top-3 |
| SLVT share | at most 35% | tile 22.1%, top 22.4% | `scripts/check_vt_share.tcl` |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh` on the final netlists, run top-3 |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh` |
| Power at the workload | recorded | top 228.1 mW (tiles at 21.16 mW each) | `signoff run`, run top-3 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it. No function was padded or cut.

## Open

- Flat timing (the project's own check) misses hold by 2.8 ps at FF in shift mode on two input paths,
  `in_tag[0]` to `carrier[3].buffer/hold_pending` and `write_pending` (run top-3). Sign-off, which times
  the top against the tile's views with its own port budgets, passed.
- The top's setup slack at sign-off is +0.32 ps: no margin is left.
- The ECO stage (`make top-eco`) is not shown to converge: on attempt 4 two passes that route the whole top
  again ended at -32.3 ps of setup. Attempt 5 needed no pass. Routing only the touched nets again was
  stopped with 316,000 router violations (`runs/top-3.rst`).
- The clock-slew fix in the clock-tree hook recounted the same 86 pins over its limit after acting; a new
  session found none. Not explained.
- Three tile mutants and one top mutant survive (the top's run top-3 printed survivor 12, `status_crossing.take`
  inverted); `doc/verification.rst` (Known gaps) gives the reason that no test at the
  ports can see them.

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
| `make top-eco` | the top's ECO stage on its routed database (`flow/saimaa_sdm/eco.tcl`) |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run --record` on each, then `make own-checks` |

The test command is `bash .ci/run`, which installs what it needs and calls `make ci`. Flow runs take
`NUM_CORES` threads (4 by default); the tile run of tile-4 used 8 and took 42 minutes to GDS; the top of
run top-3 used 8 to detailed routing (44 minutes) and 12 for the ECO and final stages (5 minutes), and its
sign-off run 58 minutes at -j 8. Results repeat exactly only at the same thread counts.
