Runs
====

Each row is one flow run. Timing is the flow's own report at SS with 5% OCV and 27 ps setup uncertainty, not
a sign-off figure. Hold is at FF. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Depth
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
   * - tile-1
     - ``sdm_tile``
     - 256
     - placement
     - -4.4
     - -4.7
     - not run
     - not run
     - not run
     - 41,252
     - 5,262
   * - tile-2
     - ``sdm_tile``
     - 256
     - detailed route, abstract
     - -2.66
     - -10
     - -2.66
     - 0
     - 0
     - 45,560 (synthesis)
     - 5,421 (synthesis)
   * - tile-3
     - ``sdm_tile``
     - 128
     - placement
     - 0.00
     - 0
     - not run
     - not run
     - not run
     - 39,647
     - 5,107
   * - top-1
     - ``saimaa_sdm``
     - 128
     - clock tree trial (placeholder tile views)
     - -52 placed, -3.7 after the tree
     - not recorded
     - -17
     - 0
     - not run
     - 31,411 placed
     - not recorded

   * - tile-4
     - ``sdm_tile``
     - 128
     - GDS, views, ``signoff run`` (SIGNOFF PASS)
     - +25.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 41,274 (synthesis), 39,689 routed
     - 5,057
   * - top-2
     - ``saimaa_sdm``
     - 128
     - six attempts, the furthest to detailed routing (real tile views)
     - placed -18 to 0 after the placement repair; +0.8 to -163 after the tree
     - not recorded
     - +10 after the hold repair
     - 0 (attempts 2 to 5), 714 (sixth)
     - not run
     - 31,074 placed
     - not recorded
   * - top-3
     - ``saimaa_sdm``
     - 128
     - GDS, sign-off (attempt 5): SIGNOFF PASS
     - +0.32
     - 0
     - +3.05
     - 0
     - 0
     - 35,895 routed
     - 4,948 (own cells)
   * - signoff-1
     - ``sdm_tile``
     - 128
     - GDS, sign-off: SIGNOFF PASS, release PASS (same database as tile-4)
     - +25.0
     - 0
     - +7.1
     - 0
     - 0
     - 39,689 routed
     - 5,057
   * - signoff-1
     - ``saimaa_sdm``
     - 128
     - GDS, sign-off: SIGNOFF FAIL on IR drop (VSS 2.07%), all else passed (same database as top-3)
     - +0.3
     - 0
     - +5.1
     - 0
     - 0
     - 35,895 routed
     - 4,948 (own cells)
   * - signoff-2
     - ``sdm_tile``
     - 128
     - GDS, sign-off: SIGNOFF PASS, release PASS (rebuilt on a new machine, same figures as tile-4)
     - +25.0
     - 0
     - +7.1
     - 0
     - 0
     - 39,689 routed
     - 5,057
   * - signoff-2
     - ``saimaa_sdm``
     - 128
     - GDS, sign-off: SIGNOFF FAIL on one hold endpoint (-5.4 ps) and one clock pin's slew; IR drop met
     - +27.4
     - 0
     - -3.4
     - 0
     - 0
     - 35,947 placed
     - 4,949 (own cells)
   * - signoff-3
     - ``sdm_tile``
     - 128
     - GDS, sign-off: SIGNOFF PASS (same database and figures as signoff-2)
     - +25.0
     - 0
     - +7.1
     - 0
     - 0
     - 39,689 routed
     - 5,057
   * - signoff-3
     - ``saimaa_sdm``
     - 128
     - GDS after two ECO passes; sign-off: every check met (the record run failed only on two stale pending rows)
     - +18.9
     - 0
     - +12.0
     - 0
     - 0
     - 35,969 routed
     - 4,951 (own cells)
   * - signoff-4
     - ``sdm_tile``
     - 128
     - GDS, sign-off: SIGNOFF PASS (same figures as signoff-3)
     - +25.0
     - 0
     - +7.1
     - 0
     - 0
     - 39,689 routed
     - 5,057
   * - signoff-4
     - ``saimaa_sdm``
     - 128
     - GDS after two ECO passes; sign-off: SIGNOFF FAIL on port skew (51.8 ps against 44.4), every other check met; flat timing met
     - +15.4
     - 0
     - +8.5
     - 0
     - 0
     - not counted
     - 4,954 (own cells)
   * - signoff-5
     - ``saimaa_sdm``
     - 128
     - GDS after two ECO passes with the port step; sign-off: SIGNOFF PASS; flat SS setup -0.1 ps
     - +12.4
     - 0
     - +6.4
     - 0
     - 0
     - not counted
     - 4,964 (own cells)
   * - signoff-6
     - ``saimaa_sdm``
     - 128
     - GDS after two ECO passes with the tap and port steps; sign-off: SIGNOFF PASS; flat timing met (SS setup +0.6 ps)
     - +3.7
     - 0
     - +10.5
     - 0
     - 0
     - 36,062 final
     - 4,969 (own cells)
   * - signoff-7
     - ``saimaa_sdm``
     - 128
     - GDS after three ECO passes with the port budgets counted again on extracted wires; sign-off: SIGNOFF PASS; flat timing met (SS setup +9.6 ps)
     - +10.9
     - 0
     - +12.0
     - 0
     - 0
     - 36,067 final
     - 4,969 (own cells)
   * - signoff-8 (836d411)
     - ``sdm_tile``
     - 128
     - GDS with the power recovery after the tree; sign-off: FAIL, setup -4.1 ps; stopped after the power check (20.85 mW)
     - -4.1
     - -4.1
     - not read
     - 0
     - 0
     - 40,271 after the tree
     - not read
   * - signoff-8
     - ``sdm_tile``
     - 128
     - GDS with the power recovery, slew bound and 10 ps setup margin; sign-off: SIGNOFF PASS, 20.945 mW
     - +29.4
     - 0
     - +6.1
     - 0
     - 0
     - 41,016 placed
     - 4,769
   * - signoff-8
     - ``saimaa_sdm``
     - 128
     - GDS after two ECO passes, with the SRAM clock gates; sign-off: SIGNOFF PASS, 206.21 mW; flat timing met (SS setup +3.3 ps)
     - +2.1
     - 0
     - +11.1
     - 0
     - 0
     - 37,643 final
     - 5,082 (own cells)
   * - signoff-9
     - ``sdm_tile``
     - 128
     - GDS, the same as run signoff-8's tile; sign-off: SIGNOFF PASS, 20.945 mW
     - +29.4
     - 0
     - +6.1
     - 0
     - 0
     - 41,016 placed
     - 4,769
   * - signoff-9
     - ``saimaa_sdm``
     - 128
     - GDS after two ECO passes whose hold repair keeps the setup margin; sign-off: SIGNOFF PASS, 206.21 mW; flat timing met (SS setup +13.2 ps)
     - +12.0
     - 0
     - +11.0
     - 0
     - 0
     - 37,649 final
     - 5,083 (own cells)
   * - signoff-10
     - ``sdm_tile``
     - 128
     - GDS; every size in synthesis, LVT only; outline 108.486 x 72.416 um; sign-off: SIGNOFF PASS, 17.288 mW
     - +25.1
     - 0
     - +7.0
     - 0
     - 0
     - 40,191 placed
     - 4,214
   * - signoff-10
     - ``saimaa_sdm``
     - 128
     - GDS after two ECO passes; die 561.654 x 162.270 um; sign-off: SIGNOFF PASS, 177.17 mW; flat timing met (SS setup +24.1 ps)
     - +24.0
     - 0
     - +12.1
     - 0
     - 0
     - 38,594 final
     - 5,155 (own cells)
   * - signoff-11
     - ``sdm_tile``
     - 128
     - GDS at 2975d27 (tile inputs as at 56d2383); sign-off at 56d2383: SIGNOFF PASS, 17.288 mW
     - +25.1
     - 0
     - +7.0
     - 0
     - 0
     - 40,191 placed
     - 4,214
   * - signoff-11
     - ``saimaa_sdm``
     - 128
     - GDS at 56d2383 after three ECO passes; sign-off stopped after 16 checks, ``electrical`` failed (one tile
       scan pin at 103.4 ps against 100 ps)
     - +15.1
     - 0
     - +12.1
     - 0
     - not run
     - not counted
     - not counted
   * - signoff-11
     - ``saimaa_sdm``
     - 128
     - GDS at 155b820 after two ECO passes; sign-off: SIGNOFF PASS, 177.29 mW
     - +14.8
     - 0
     - +11.3
     - 0
     - 0
     - not counted
     - 5,350 (own cells)
   * - signoff-12
     - ``sdm_tile``
     - 128
     - GDS kept from run signoff-11 (inputs unchanged); sign-off at a0f1e28: SIGNOFF PASS, 17.288 mW
     - +25.1
     - 0
     - +7.0
     - 0
     - 0
     - 40,191 placed
     - 4,214
   * - signoff-12
     - ``saimaa_sdm``
     - 128
     - GDS at a0f1e28 after two ECO passes, from synthesis at 01eadb4; sign-off: SIGNOFF PASS, 177.58 mW
     - +18.1
     - 0
     - +11.9
     - 0
     - 0
     - 41,011 final
     - 5,489 (own cells)
   * - area-1, tile A
     - ``sdm_tile``
     - 128
     - global route; every size, LVT and SLVT in synthesis; rejected at 37.5% SLVT
     - +10.3
     - 0
     - +10.0
     - 0
     - not run
     - 39,905
     - 4,047 (placed)
   * - area-1, tile B
     - ``sdm_tile``
     - 128
     - GDS and views; every size, LVT only in synthesis
     - +10.1 (global route), +25.1 (final report)
     - 0
     - +10.0
     - 0
     - 0
     - 40,191
     - 4,052 (placed)
   * - area-1, top A
     - ``saimaa_sdm``
     - 128
     - global route; placeholder tile views; modulator region 51.84 um wide
     - +17.0
     - 0
     - +15.0
     - 0
     - not run
     - 38,078
     - not taken
   * - area-1, top B
     - ``saimaa_sdm``
     - 128
     - global route; placeholder tile views; modulator region 34.56 um wide
     - +19.5
     - 0
     - +15.0
     - 0
     - not run
     - 38,433
     - not taken
   * - area-1, top C
     - ``saimaa_sdm``
     - 128
     - ECO pass 1, then stopped; tile B's views, chains by region
     - +15.0 (ECO extraction)
     - 0
     - +4.8
     - 0
     - 0
     - 38,355 (global route)
     - not taken

Records
-------

.. toctree::

   tile-1
   tile-2
   tile-3
   tile-4
   top-1
   top-2
   top-3
   signoff-1
   signoff-2
   signoff-3
   signoff-4
   signoff-5
   signoff-6
   signoff-7
   power-1
   signoff-8
   signoff-9
   area-1
   signoff-10
   signoff-11
   signoff-12
   workload
   sine-depth
   mutants

Own checks seen failing
-----------------------

``scripts/fourstate.sh`` was run on a copy of the RTL whose egress valid register had lost its reset and held
its value: it reported ``FOURSTATE FAIL: 128 unknown control outputs`` and exited 1. On the RTL it reports
``FOURSTATE PASS: 599 clocks without an unknown control output``. The floorplan checks were seen failing on a
tile configuration with ``MAX_ROUTING_LAYER = M7`` and 3 reserved tracks of 12 (2 failures), a tile database
with one M6 stripe and one scan connection removed (5 failures), and a top with one south tile and one SRAM
in R0 and ``MAX_ROUTING_LAYER = M8`` (6 failures).

``scripts/scan_shift.sh`` was run on a copy of the final tile netlist in which the SI pin of
``path[0].interpolator/even_sum[10]$_DFF_P_`` (chain 1) had been moved onto the QN net of
``path[1].interpolator/even_sum[24]$_DFF_P_`` (chain 2), with
``SCAN_SHIFT_RUN=tile_si_moved scripts/scan_shift.sh tile build/scan_shift/bad/sdm_tile_si_moved.v``. It stopped
before the simulation and exited 1:

.. code-block:: text

   error: chain 1: broken after path[0].interpolator/odd_sum[10]$_DFF_P_, net \path[0].interpolator/_0326_ reaches no SI pin or scan output
   error: chain 2: forks after path[1].interpolator/even_sum[24]$_DFF_P_ to path[0].interpolator/even_sum[10]$_DFF_P_, path[1].interpolator/odd_sum[24]$_DFF_P_
   error: 911 scan flops are on no chain, such as control.accumulate_start$_SDFF_PP0_
   SCAN_SHIFT FAIL: 3 scan errors, first: chain 1: broken after path[0].interpolator/odd_sum[10]$_DFF_P_, net \path[0].interpolator/_0326_ reaches no SI pin or scan output

On the final tile netlist it reports ``SCAN_SHIFT PASS`` with chains of 655, 656, 656 and 656 flops.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Command
     - Failing line
   * - ``scripts/flat_timing.sh``
     - final tile netlist with one ``INVx1_ASAP7_75t_L`` renamed ``INVx1_ASAP7_75t_Q``, top netlist and
       SPEF written from the top's CTS database with estimated parasitics
     - ``FLAT_MODES=func FLAT_CORNERS=ss FLAT_TILE_NETLIST=build/flat_timing/bad/tile_unknown_cell.v
       FLAT_TOP_NETLIST=build/flat_timing/dev/top_cts3.v FLAT_TOP_SPEF=build/flat_timing/dev/top_cts3.spef
       scripts/flat_timing.sh``
     - ``FLAT_TIMING ss func FAIL: cells without Liberty: INVx1_ASAP7_75t_Q 8``, exit 1
   * - ``scripts/loop_paths.tcl``
     - functional SDC with ``set_multicycle_path 2 -setup -to [get_cells {modulator/held_4*}]`` added, top
       netlist and SPEF written from the top's global route database with estimated parasitics (whose
       clock trunk nets are partly annotated, hence the raised tolerance)
     - ``LOOP_SDC=build/flat_timing/bad/saimaa_sdm.func.multicycle.sdc LOOP_NETLIST=build/flat_timing/dev/top_grt.v
       LOOP_SPEF=build/flat_timing/dev/top_grt.spef LOOP_ANNOTATION_TOLERANCE=40
       sta -no_init -exit scripts/loop_paths.tcl``
     - ``LOOP_PATHS FAIL: 1 exceptions touch the loop paths``, exit 1 (the multicycle also hid a -1.7 ps
       loop path)
   * - ``scripts/check_vt_share.tcl``
     - copy of the top's floorplan database with every LVT cell swapped for its SLVT twin
     - ``ODB=build/owncheck/all_slvt.odb openroad -exit -no_init scripts/check_vt_share.tcl``
     - ``VT_SHARE FAIL: SLVT share 100.0% is above 35%``, exit 1
   * - ``scripts/check_floorplan_top.tcl`` (SRAM pins on the M4 tracks)
     - copy of the top's floorplan database with ``carrier[2].sram`` moved up by 0.024 um
     - ``TOP_ODB=build/owncheck/sram_off_track.odb openroad -exit -no_init scripts/check_floorplan_top.tcl``
     - ``FAIL carrier\[2\].sram/memory (R180): 74 signal pins off the M4 tracks``, exit 1

Checks added for run signoff-1, each seen failing once:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/flat_timing.sh``, register clocks
     - run top-3's netlists in shift mode at FF, with the ``scan_en`` case on the port as before (a copy of
       the script with the redirection to the scan registers' SE pins switched off)
     - ``FLAT_TIMING ff shift FAIL: 22528 register clock pins have no clock arrival`` (2,387 of 24,915
       clocked), exit 1
   * - ``+test=status_resets``
     - a copy of the status crossing whose take loads only the underrun field, the others every ``pclk``
     - ``BENCH FAIL status_resets``, ``UNDERRUN_COUNT`` read at its old value after a counter had read its
       new one; the other eleven runs pass on that copy
   * - ``scripts/loop_report.tcl``
     - the functional SDC with a ``set_multicycle_path`` on ``modulator/held_2[5]``, and again with a
       ``set_false_path -through`` a net between loop registers
     - both exceptions flagged and no report written, exit 1; two exceptions off the loop in the same file
       were not flagged
   * - ``scripts/views_constraints.tcl``, standalone SDC
     - a standalone SDC with the ``out_bits[0]`` output delay changed
     - the port's slack 10.0 ps against 20.3 ps under the committed SDC, outside the tolerance, exit 1
   * - ``scripts/bumps.py --check``
     - a wrong die size, and a wrong pitch
     - the lists differ from the configuration's, exit 1
   * - ``scripts/stage.py``
     - an input that does not exist, a stage whose upstream stage has not run, a JSON key that does not exist
     - ``stage: input missing is missing``, ``stage: s3 runs after nope, which has not run``, ``stage: input
       d.json has no key nokey``, exit 1 each
   * - ``scripts/power_breakdown.py``
     - copy of the tile's sign-off power folder of run signoff-8 with ``instances.tsv`` cut to its first
       20,000 lines
     - ``python3 scripts/power_breakdown.py --level sdm_tile --config signoff/sdm_tile.toml --signoff
       BAD/sdm_tile --groups build/power/sdm_tile.groups.tsv``
     - ``power_breakdown: the table does not tie to sign-off's power_mw``, exit 1
   * - ``scripts/glitch.sh``
     - tile 0's recorded ports cut to 2,499 clocks, and a copy with the line of clock 40 corrupted
     - ``scripts/glitch.sh --ports BAD/ports_cut.txt build OUT``
     - ``FAIL glitch: .../ports_cut.txt holds 2499 clocks, the window ends at clock 3025``, exit 1; with the
       corrupted line ``FAIL glitch: the zero-delay replay ends in an error`` (``glitch_replay: stimulus line
       for clock 40 is missing or malformed``), exit 1

Scripts added for run area-1, each seen failing once:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Command
     - Result
   * - ``scripts/pin_access.tcl``
     - a master that the kit does not have
     - ``PIN_ACCESS_MASTERS="NAND2xp5_ASAP7_75t_L NAND2xp25_ASAP7_75t_L" openroad -no_init -exit
       scripts/pin_access.tcl``
     - ``FAIL master NAND2xp25_ASAP7_75t_L not found``, exit 1
   * - ``scripts/region_use.tcl``
     - release 1.4's final top database with the new tile's LEF, so the die is not the geometry's
     - ``ODB=.../6_final.odb TILE_LEF=.../sdm_tile.lef SRAM_LEF=.../fakeram7_256x32.lef openroad -exit -no_init
       scripts/region_use.tcl``
     - ``REGION_USE FAIL: die 624.240 x 177.390 um is not the geometry's 561.654 x 162.270 um``, exit 1
