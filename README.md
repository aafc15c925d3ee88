# saimaa-sdm

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber central-office line card. It
takes eight baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each by a programmed number of
samples (0 to 256), upconverts each to its own frequency with an interpolating filter chain and an NCO, sums
them, and encodes the sum with a fourth-order one-bit loop as a 4.5 Gb/s stream, four bits per clock at
1.125 GHz. It is built as an ASAP7 hard macro in two levels: `sdm_tile` upconverts one carrier, and
`saimaa_sdm` holds eight tiles, eight 256x32 SRAMs, the ingress, the carrier sum, the modulator, the egress and
an APB register file.

![Routed top level](runs/saimaa_sdm_routed.png)

The routed top level of run signoff-12 (final database, `make top-image TOP_STAGE=6_final`,
scaled to 1,200 pixels): the SRAM bank and ingress at the west edge, two rows of four tiles either side of
the spine, and the modulator at the east end.

## Status

Release 1.7 is commit a0f1e28 (run signoff-12, `runs/signoff-12.rst`). At that commit `make signoff` ended
`SIGNOFF_ALL PASS`: both levels gave SIGNOFF PASS with `--record` (tile 27 checks, top 29), every
own check passed, and the views were built. `make release` at the same commit gave SIGNOFF PASS on both
levels (tile 28 checks, top 30; the tile's run beside the own checks and the views), and `signoff lock`
passed. The commits after a0f1e28 change only the documents and the run records.

The RTL was frozen at commit fa1fb35. Each RTL change since has its reason in its commit: the SRAM clock
gate (the power breakdown, specification, Power), and mends whose failing bench tests are named there
(5229a8a, 84b0ee1 and 01eadb4). The tile's RTL and constraints are those of release 1.5, and its layout,
built again in run signoff-11, gives release 1.5's sign-off figures to the last digit.

CI (`bash .ci/run`, empty HOME) passed on a clean clone of 01eadb4 in 1,268 s, beside the top's ECO; the
later commits change the ECO stage, which CI does not run, and the documents.

To rebuild release 1.7, run `git checkout a0f1e28`, make `build/` a link to an empty folder outside the
checkout, and run `make signoff`, then `make release`. From an empty folder on this machine (15 cores, 48 GB)
the tile's flow takes about 32 minutes and the top's about 60 minutes to its routed database, the ECO
about 40 minutes a pass (two passes in run signoff-12), the top's sign-off about 30 minutes at -j 8, the own checks and the views about 45 minutes together, and the
tile's sign-off (about 25 minutes at -j 4) runs beside the top's flow. Run signoff-12 kept the tile's stages
from run signoff-11, whose inputs are the same. The ECO stage runs on each build: no ECO script or patch
belongs to one layout.

Earlier releases: 1.6 (155b820, run signoff-11), 1.5 (c83f574, run signoff-10), 1.4 (0e14b55, run
signoff-9, 206.2 mW), 1.3 (e59a6aa, 243.3 mW), 1.2 (86c194b, top setup +3.7 ps), 1.1 (b733cb1, signed off by
`signoff run --release`, but the project's flat timing missed setup by 3.1 ps) and 1.0 (1f79323, not signed
off). Each rebuilds the same way from its commit.

Sign-off's power takes its activity from a simulation without cell delays, so it holds no glitch power.
A delay-annotated replay of release 1.4's tile 0 over 1,024 clocks of the workload (`make glitch`, run
signoff-8) read about 8.7 mW a tile more with delays than without, 4.5 mW of it in the mixer's multipliers.

The table gives release 1.7's figures, from run signoff-12 at a0f1e28, and `runs/signoff.csv` holds the same
run's recorded figures. The tile's rows come from the tile's sign-off in that run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock over the workload's 12,800 clocks, every bit compared with the model, 0 mismatches | bench run `workload` (`runs/workload.rst`), top sign-off |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, top sign-off |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value, then scan shift after traffic and both resets) | bench, top sign-off |
| Mutants caught | the limits' bars | tile 100%, control 85%; top 96.7%, control 100% (one survivor, see Open) | both sign-offs |
| Coverage, lines and branches | at least 90% | tile 100% and 100%; top 99.8% and 99.3% | both sign-offs |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `make release` SIGNOFF PASS, 28 checks | tile sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, port skew at SS 27.6 ps on `clk` (at most 44.4) and 51.6 ps on `pclk` (at most 500); `make release` SIGNOFF PASS, 30 checks | top sign-off |
| Tile setup and hold, SS and FF, 5% OCV | at least +5 ps | setup +25.1 ps (SS), hold +7.0 ps (FF) | tile sign-off |
| Top setup and hold, SS and FF, both modes | at least +5 ps | setup +18.1 ps (SS, `in_valid` to the enable of `ingress/next_slot_gate`), hold +11.9 ps (FF, `carrier[0].buffer/write_address[6]` to `carrier[0].buffer/hold_pending` SI) | top sign-off |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup +19.8 ps, hold +24.3 ps; FF func hold +5.7 ps (`in_data[7]` to `ingress/ingress_data[7]`); SS shift hold +24.3 ps; FF shift hold +5.7 ps; all met | `scripts/flat_timing.sh` |
| Modulator loop paths, no exception (own script) | met | worst +30.9 ps of 385 endpoints, none violating (`runs/loop_paths.rpt`) | `scripts/loop_paths.tcl` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.41%, VSS 0.39%; top VDD 1.02%, VSS 1.21% | both sign-offs |
| DRC, LVS, antennas | clean | both levels clean (DRC's 258 rules on sampled windows, 36 of 88 in the tile and 194 of 969 in the top; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | both sign-offs |
| Tile outline | 3:2 at 56% of its own netlist, at most 9,604 um² | 108.486 x 72.416 um (7,856.1 um²) | tile sign-off |
| Top die | derived from the tile, at most 99,660 um² (release 1.4 less 10%) | 561.654 x 162.270 um (91,140 um², release 1.4 less 17.7%) | top sign-off |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 39,939 synthesized, 40,191 placed and routed (4,214 um²) | tile sign-off |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 31,142 synthesized (29,742 without buffers and ties, the size check's count), 41,011 in the final top (5,488.6 um²) | top sign-off |
| SLVT share | at most 35% | tile 0.8% (309 of 40,191 cells), top 20.9% (8,589 of 41,011) | `scripts/check_vt_share.tcl` |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1075/1075/1076 on `clk` and 1117 on `pclk`, plus the 32 tile chains, all shifted | `scripts/scan_shift.sh` |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh` |
| Power at the workload | top not above release 1.4's 206.2 mW | top 177.58 mW, tile 17.288 mW | both sign-offs |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

- The top's worst setup path is an input to a clock-gate enable: `in_valid` to `ingress/next_slot_gate` at
  +18.1 ps. The enable compares `in_tag` with 7 for the realignment after a restart, and the gate's clock pin
  sits ahead of the mean register. The ECO reads the port budgets as sign-off does; the flow's repairs before
  it count them from the register chosen for both corners.
- Glitch power: sign-off's figure leaves it out. The delay-annotated replay (`make glitch`) was taken on
  release 1.4's tile 0 (run signoff-8: 8.7 mW a tile more with delays, 28.8% of the delayed figure, 39% in
  the multipliers) and not on the current tile. No glitch fix is in the design, and none is claimed.
- The power split by unit (`make power-report`) was taken on release 1.4 and not on the current release.
- The top keeps x1 as its smallest size: with the `xp` cells free, a port path from `in_tag` missed setup by
  7.0 ps at global route (run power-1).
- The sum tree's first adder sits between the column sums and its register (run signoff-4: adder at
  x = 302 um, register at 507 um), so one cycle carries two long wires; the ECO buffers it. Scan flip-flops
  cannot be upsized by repair, since `SDF*` stays on the don't-use list (specification, Power).
- The locked clock-gate model `tb/models/ICGx1_ASAP7_75t_L.v` latches its enable by a nonblocking
  assignment. Under Verilator, with the SRAMs behind clock gates, the workload then fails at clock 85, since
  the SRAMs sample their address after it has moved on. Sign-off's bench builds its own model from the
  Liberty and passes, the project's Icarus benches (four-state, scan shift) pass with the locked model, and
  the glitch replay compiles its own model (`scripts/glitch_clock_gate.v`). The model is locked, so this
  stays.
- One top mutant (`status_crossing.take` inverted) and three tile mutants survive; `doc/verification.rst`
  (Known gaps) gives why no test at the ports can see them.
- The clock-slew fix after the tree does not close the misses it finds: on release 1.4's placed top it moved
  9 sinks over 45 ps to three new buffers, and the new estimate read the same 9 pins over 45 ps, up to
  88.0 ps, on the new buffers' nets (`runs/signoff-10.rst`). The ECO's clock step on extracted wires closes
  such pins. Reworking the fix, or taking it out, is left for a later release.
- The scan input ports' buffers for the west tiles' chains are placed in the spine, beside their loads, and
  the ECO buffers each of their links beside the port (`runs/signoff-12.rst`). Constraining them to the rows
  under the north edge before placement was not tried.
- The flows' `config.mk` take the RTL file lists from `$(PYTHON_EXE)`, which the machine's environment sets.
  Run with an empty environment (`env -i`), the tile's synthesis received no files and stopped; `.ci/run`
  keeps the environment and empties only HOME.
- The four small cells with a pin of only two router access points (`OAI21xp5`, `MAJIxp5`, `O2A1O1Ixp5`,
  `OAI31xp67`) are allowed on that measurement and on release 1.4's routed tile.

Closed in release 1.7: the first slot after a restart reads with the delay from before a capture in the same
phase 14, and the status snapshot assertion holds in scan shift (`errors` segments 12 and 13 and the scan
shift of `status_resets`, each failing on release 1.6's RTL), with both levels signed off again at the same
limits.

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
