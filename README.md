# saimaa-sdm

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber central-office line card. It
takes eight baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each by a programmed number of
samples (0 to 256), upconverts each to its own frequency with an interpolating filter chain and an NCO, sums
them, and encodes the sum with a fourth-order one-bit loop as a 4.5 Gb/s stream, four bits per clock at
1.125 GHz. It is built as an ASAP7 hard macro in two levels: `sdm_tile` upconverts one carrier, and
`saimaa_sdm` holds eight tiles, eight 256x32 SRAMs, the ingress, the carrier sum, the modulator, the egress and
an APB register file.

![Routed top level](runs/saimaa_sdm_routed.png)

The routed top level of run signoff-10 (final database, `make top-image TOP_STAGE=6_final`,
scaled to 1,200 pixels): the SRAM bank and ingress at the west edge, two rows of four tiles either side of
the spine, and the modulator at the east end.

## Status

Release 1.5 (commit c83f574, run signoff-10, `runs/signoff-10.rst`) was the release before it: `make signoff` ended `SIGNOFF_ALL PASS`, `make release` gave SIGNOFF PASS on both levels, and `signoff lock`
passed. A simulation at its ports then found four faults in the top's own logic, which the RTL on main
mends, each with a test in the bench that fails on release 1.5's RTL (run signoff-11, `runs/signoff-11.rst`):

- A restart's tag-0 word accepted in phase 14 was lost, and its slot counted an underrun for every carrier.
- After a restart, a source at one rotation a frame whose rotation crossed the read slot never recovered.
  F0 after a restart is now the frame in which the rotation begun by the tag-0 word is complete
  (specification, Resynchronization).
- A commit held as pending took programmable values written after it. It now keeps the values of its own
  write (interface, Registers).
- A core reset cleared the status snapshot at any moment, so the APB side could publish a torn value. The
  snapshot now changes only in the clock of a snapshot, and an assertion in `sdm_status_sync` checks that
  in every bench run.

Release 1.6, which carries these mends, is commit 155b820: its `make signoff` ended `SIGNOFF_ALL PASS`, and `make release` gave SIGNOFF PASS on both levels
(tile 28 checks, top 30), and `signoff lock` passed. In run
signoff-11 the tile, whose RTL and constraints are unchanged, was built again and gave SIGNOFF PASS (27
checks) with every figure of release 1.5. At 155b820 the top gave SIGNOFF PASS with `--record` (29 checks):
+14.8 ps of setup (`in_tag[0]` to the enable of `ingress/next_slot_gate`), +11.3 ps of hold, 177.29 mW at
the workload (177.17 in release 1.5), IR drop 1.01% on VDD and 1.21% on VSS, port skew 37.0 ps on `clk`. The
die is still 561.654 x 162.270 um (91,140 um²). Before that, at 56d2383, the top's sign-off had failed
`electrical` on one tile scan pin (103.4 ps against 100 ps); 155b820 buffers every tile chain link whose
driver lies across the tile row at the tile's pin, in the ECO's first pass.

What else changed on main since release 1.5:

- The tile's stages take only the tile's own RTL files as inputs, so a change to the top's RTL leaves the
  tile's layout as it is. The tile's flow at 2975d27 matched release 1.5 to the last digit.
- The links between the tile chains' ports on the north edge and the tiles' scan pins cross the north tile
  row, where no buffer can be placed, and now keep their buffers through the repair after global routing,
  which had split one over a tile (DPL-0036).
- The documents say where a reader from the ports had to guess, and were corrected where they were wrong.

CI (`bash .ci/run`, empty HOME) passed on clean clones of 581e679 (986 s) and 56d2383 (964 s). Commit
155b820 changes only the ECO stage, which CI does not run. The commits after 155b820 change only the
documents and the run records.

To rebuild release 1.6, run `git checkout 155b820` and the same commands; in run signoff-11 its `make
signoff` kept the tile's stages from 2975d27 and the top's up to routing from 581e679, whose inputs are the
same. To rebuild release 1.5, run `git checkout c83f574`, make `build/` a link to an empty folder outside the
checkout, and run `make signoff`, then `make release`. In run signoff-10 on this machine (15 cores, 48 GB)
`make signoff` took 4 hours 36 minutes: the tile's flow 64 minutes (beside a trial of the top), the top's
flow 148 (71 to its routed database, 74 for the ECO's two passes), the top's sign-off 32 minutes at -j 8, the
own checks 18 and the views 13, with the tile's sign-off (39 minutes at -j 4) beside the top's flow. No ECO
script or patch belongs to one layout: the ECO stage runs on each build.

Release 1.4 (0e14b55) was signed off on both levels at 206.2 mW for the top, with +12.0 ps of setup and
+11.0 ps of hold at the top and +29.4 and +6.1 ps in the tile (`runs/signoff-9.rst`). It stays rebuildable
the same way from 0e14b55; `make signoff` took 4 hours 29 minutes in run signoff-9. Earlier
releases: 1.3 (e59a6aa, signed off, 243.3 mW), 1.2 (86c194b, signed off, top setup +3.7 ps), 1.1 (b733cb1,
signed off by `signoff run --release`, but the project's flat timing missed setup by 3.1 ps) and 1.0
(1f79323, not signed off). The RTL was frozen at commit fa1fb35. The RTL changes since are the SRAM clock
gate of release 1.4, whose reason is the power breakdown (specification, Power), and the four mends above
(5229a8a, with 84b0ee1 for the assertion), whose reasons are their failing tests.

Sign-off's power takes its activity from a simulation without cell delays, so it holds no glitch power.
A delay-annotated replay of release 1.4's tile 0 over 1,024 clocks of the workload (`make glitch`, run
signoff-8) read about 8.7 mW a tile more with delays than without, 4.5 mW of it in the mixer's multipliers.

The table gives release 1.5's figures (run signoff-10) unless a row names another run; `runs/signoff.csv`
holds those of run signoff-11 (tile at 56d2383, top at 155b820).

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress throughput | 4 bits every clock | 4.000 bits per clock, 12,800 clocks, 51,200 bits compared, 0 mismatches | bench run `workload` (`runs/workload.rst`), run signoff-3; 4.000 again at 56d2383 (the tile's sign-off, run signoff-11) |
| Latency, worst arrival phase | at most 80 clocks | 59 clocks (phase 0) | bench run `latency`, run signoff-10; 59 again at 56d2383 (run signoff-11) |
| Resets in each cycle of a transfer | tested | configuration (`exchange`, `apb_resets`) and status (`status_resets`: 91 core and 14 APB resets, 931 counter reads, no torn value) | bench, run signoff-3 |
| Mutants caught | the limits' bars | tile 100%, control 85%; top 96.7%, control 100% (one survivor, see Open) | run signoff-10 |
| Coverage, lines and branches | at least 90% | tile 100% and 100%; top 99.8% and 99.3% | run signoff-10 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `make release` SIGNOFF PASS, 28 checks | run signoff-10 (c83f574) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, port skew at SS 37.5 ps on `clk` (at most 44.4) and 30.3 ps on `pclk` (at most 500); `make release` SIGNOFF PASS, 30 checks | run signoff-10 (c83f574) |
| Tile setup and hold, SS and FF, 5% OCV | at least +5 ps | setup +25.1 ps (SS), hold +7.0 ps (FF) | run signoff-10 |
| Top setup and hold, SS and FF, both modes | at least +5 ps | setup +24.0 ps (SS, `in_valid` to the enable of `ingress/next_slot_gate`), hold +12.1 ps (FF, `carrier[3].buffer/reach[7]` to `carrier[3].buffer/room` SI) | run signoff-10 |
| Flat timing across the hierarchy (own script) | met at SS and FF, both modes | SS func setup +24.1 ps, hold +24.3 ps; FF func hold +7.0 ps; SS shift hold +24.3 ps; FF shift hold +7.0 ps; all met | `scripts/flat_timing.sh`, run signoff-10 |
| Modulator loop paths, no exception (own script) | met | worst +35.1 ps of 385 endpoints, none violating (`runs/loop_paths.rpt`; +56.7 ps in release 1.4) | `scripts/loop_paths.tcl`, run signoff-10 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.41%, VSS 0.39%; top VDD 1.01%, VSS 1.21% | run signoff-10 |
| DRC, LVS, antennas | clean | both levels clean (DRC's 258 rules on sampled windows, 36 of 88 in the tile and 194 of 969 in the top; no ASAP7 LVS deck, metal traced; no antenna rules in the kit) | run signoff-10 |
| Tile outline | 3:2 at 56% of its own netlist, at most 9,604 um² | 108.486 x 72.416 um (7,856.1 um²; release 1.4: 120.096 x 79.968 um, 9,603.8 um²) | run signoff-10 |
| Top die | derived from the tile, at most 99,660 um² (release 1.4 less 10%) | 561.654 x 162.270 um (91,140 um², -17.7%); release 1.4: 624.240 x 177.390 um (110,734 um²) | run signoff-10 |
| Tile cells | about 24,000 planned; locked ceiling 48,000, checked at 1.5 times | 39,939 synthesized, 40,191 placed and routed (4,214 um²; 4,769 in release 1.4) | run signoff-10 |
| Top cells (own logic) | about 14,000 planned; locked ceiling 28,000, checked at 1.5 times | 29,534 synthesized, 38,594 in the final top (5,155.5 um²) | run signoff-10 |
| SLVT share | at most 35% | tile 0.8%, top 20.9% | `scripts/check_vt_share.tcl`, run signoff-10 |
| Scan chains | every flop but the reset synchronizers' | tile 655/656/656/656; top 1045/1045/1046 clk and 781 pclk, plus 32 tile chains, all shifted | `scripts/scan_shift.sh`, run signoff-10 |
| Control outputs known after reset (four-state) | none unknown | 599 clocks checked, none unknown | `scripts/fourstate.sh`, run signoff-10 |
| Power at the workload | top not above release 1.4's 206.2 mW | top 177.17 mW (206.21), tile 17.288 mW (20.945) | run signoff-10 |

The tile is 1.7 times its planned cell count at the smallest sine-table depth that the plan accepts (128).
The planned 24,000 cells assumed about 0.145 um² a cell; the eight mixer multipliers and the unrolled CIC
integrators alone exceed it, and the top's own logic grew the same way. The measured sizes are the planned
sizes, within the 1.5 times the locked ceilings that sign-off's size check allows. No function was padded or
cut.

## Open

- Release 1.6 (155b820): `make signoff` ended `SIGNOFF_ALL PASS` (both levels with `--record`, every own
  check, the views). `make release` at the same commit gave SIGNOFF PASS on both levels (tile 28 checks,
  top 30), run beside the end of `make signoff` rather than alone.
- The new realignment term compares `in_tag` with 7 in the enable of `ingress/next_slot_gate`, and that
  path is the top's worst at +14.8 ps, against +24.0 ps in release 1.5.

Closed in release 1.5: the area target (91,140 um² against at most 99,660), power not above release 1.4's
(177.17 mW), at least +5 ps of setup and hold on both levels, SIGNOFF PASS with `--record` on both levels,
SIGNOFF PASS from `make release` on both levels, every own check, IR drop, port skew, DRC, `signoff lock`, the
cause of the DRT-1231 stops, and the ECO reading the port budgets as sign-off does.

- Glitch power: sign-off's figure leaves it out. A delay-annotated replay of release 1.4's tile 0
  (`make glitch`, run signoff-8) read 8.7 mW a tile more with delays than without (28.8% of the delayed
  figure, 39% in the multipliers). No glitch fix is in either release, and none is claimed. The replay was
  not repeated on the new tile.
- The top keeps x1 as its smallest size: with the `xp` cells free, a port path from `in_tag` missed setup by
  7.0 ps at global route (run power-1). Not pursued further.
- The sum tree's first adder sits between the column sums and its register (run signoff-4: adder at
  x = 302 um, register at 507 um), so one cycle carries two long wires; the ECO buffers it. Scan flip-flops
  cannot be upsized by repair, since `SDF*` stays on the don't-use list (specification, Power). Not changed.
- The locked clock-gate model `tb/models/ICGx1_ASAP7_75t_L.v` latches its enable by a nonblocking
  assignment. Under Verilator, with the SRAMs behind clock gates, the workload then fails at clock 85, since
  the SRAMs sample their address after it has moved on. Sign-off's bench builds its own model from the
  Liberty and passes, and the project's Icarus benches (four-state, scan shift) pass with the locked model;
  the glitch replay compiles its own model (`scripts/glitch_clock_gate.v`). The bench is locked, so this
  stays.
- One top mutant (`status_crossing.take` inverted) and three tile mutants survive; `doc/verification.rst`
  (Known gaps) gives why no test at the ports can see them.
- The worst top setup paths are still inputs to clock-gate enables, whose clock pins sit about 150 ps ahead
  of the mean register. The ECO now reads them as sign-off does, so the margin no longer rests on a goal
  above sign-off's; the flow's repairs before the ECO still count the budgets from the register chosen for
  both corners.
- The clock-slew fix after the tree does not close the misses it finds. Run with the new count on release
  1.4's placed top, it moved 9 sinks over 45 ps to three new buffers, and the new estimate read the same 9
  pins over 45 ps, up to 88.0 ps, on the new buffers' nets (`runs/signoff-10.rst`). It did not act in run
  signoff-10, which had no miss, and in release 1.4 the ECO's clock step on extracted wires closed those
  pins. Reworking it, or taking it out, is left for a later release.
- The loop paths hold +35.1 ps, against +56.7 ps in release 1.4, since the modulator's region is now 136 um
  tall; the port registers on `clk` are clocked within 37.5 ps of the mean, against 14.3 ps in release 1.4
  and the bound of 44.4 ps.
- The four small cells with a pin of only two router access points (`OAI21xp5`, `MAJIxp5`, `O2A1O1Ixp5`,
  `OAI31xp67`) are allowed on that measurement and on release 1.4's routed tile; three of them had not been
  routed in this design before.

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
