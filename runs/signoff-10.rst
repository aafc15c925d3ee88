signoff-10: release 1.5, the tile at the outline its smallest netlist needs
==========================================================================

Release 1.4 took its tile outline from the netlist mapped with x1 as the smallest size, as at RTL freeze, and
its die from that outline. Run signoff-10 is the clean build of commit c83f574, where the tile is mapped with
every cell size and to LVT only, the die is derived from the new outline, and the ECO reads the port budgets
as sign-off does. The trials that chose these are in run area-1.

make signoff at c83f574
-----------------------

A new clone at c83f574 with ``build/`` linked to an emptied folder. ``make signoff`` started at 04:38 UTC,
every flow stage at 8 threads. Two earlier starts of the same build were stopped in the tile's flow, one
because the top's IR-drop sources still held release 1.4's die (f5d433c), and one because the trial top
ahead of it stopped in detailed placement on a scan link over the south tiles (c381855, run area-1). Beside
this run: a trial top of the same inputs up to the ECO's first pass (04:16 to 06:43), and a CI run on a
clean clone of c83f574 (06:43 to 07:08, 1478 s, passed).

::

   tile flow, synthesis to abstract     04:38 to 05:42, 64 minutes, beside the trial top
   tile signoff --record                SIGNOFF PASS, 27 checks, 39 minutes at -j 4, beside the top's flow
   top flow, synthesis to routing       05:42 to 06:53, 71 minutes, the CI run beside its last ten minutes
   top ECO                              06:53 to 08:07, 74 minutes, two passes, no DRT-1231
   top final and GDS                    08:07 to 08:11; the top flow step 148 minutes in all
   top signoff --record                 SIGNOFF PASS, 29 checks, 32 minutes at -j 8
   own checks                           18 minutes, every check PASS
   views                                13 minutes, exit 0
   SIGNOFF_ALL PASS at 09:14 UTC; make signoff 4 hours 36 minutes

The tile's flow and the top's up to the ECO's first pass gave the trial's figures to the last digit (run
area-1). The top's ECO (``5_4_eco.summary``):

::

   goal setup 5.0 hold 5.0 ps, 3 passes at most
   routed  5_3_fillcell.odb       setup    22.7 hold     4.7 slew 3 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup    15.0 hold     4.8 slew 0 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    24.0 hold    12.1 slew 0 capacitance 0 clock_pins 0
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

Pass 1 unrouted 683 nets whose own wire ran along one of their pins across a gcell line, besides the 146
that its edits touched, and routed with no DRT-1231 and no violation. The ECO's last extraction read
+24.0 ps of setup and +12.1 ps of hold, and sign-off +23.96 and +12.14 ps: the per-corner reference register
closed the gap of runs signoff-6 to signoff-9, where sign-off read the input paths 4.3 to 5.3 ps lower.

Sign-off
--------

::

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=39939 die_area_um2=7856.1 cell_area_um2=4214.1 wire_length_um=1.2764e+05
            power_mw=17.288 setup_slack_ns=0.025104 hold_slack_ns=0.006974
   setup/func/SS   +25.1 ps, nco/phase[31] to sine_table/sine[54]
   hold/func/FF    +7.0 ps, sine_table/sine[13] to mixer/sample[0].quadrature_multiplier/product_carry[9] SI
   IR drop         VDD 0.41%, VSS 0.39% (at most 1%); DRC 0 judged markers on 36 of 88 windows; 40,191 placed cells

   SIGNOFF PASS saimaa_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=29534 die_area_um2=91140 cell_area_um2=5155.5 wire_length_um=2.7948e+05
            power_mw=177.17 setup_slack_ns=0.023956 hold_slack_ns=0.01214
   setup/func/SS   +24.0 ps, in_valid to ingress/next_slot_gate/latch/ENA
   hold/func/FF    +12.1 ps, carrier[3].buffer/reach[7] to carrier[3].buffer/room SI
   port_skew SS    clk 37.5 ps (at most 44.4), pclk 30.3 ps (at most 500)
   IR drop         VDD 1.01%, VSS 1.21% (at most 2%); DRC 0 judged markers on 194 of 969 windows; 38,594 placed cells

Both levels hold more than the +5 ps of setup and hold asked for.

Own checks (``build/logs/own_checks.log``):

::

   four-state      599 clocks without an unknown control output
   scan shift      tile 655/656/656/656; top 1045/1045/1046 on clk and 781 on pclk, and the 32 tile chains
   flat timing     SS func setup +24.1 ps, hold +24.3 ps; FF func hold +7.0 ps; SS and FF shift hold +24.3
                   and +7.0 ps; 24,915 registers clocked
   loop paths      worst +35.1 ps of 385 endpoints (decision to out_bits[3]), 0 exceptions on the loop
   SLVT share      tile 309 of 40,191 cells (0.8%), top 8,080 of 38,594 (20.9%)
   floorplan       tile all passed, top 90 passed, 0 failed

The loop paths kept +35.1 ps against +56.7 ps in release 1.4. The modulator's region is now 136 um tall
instead of 91, so the decision fan-out spans more of it; at global route the same region had read 2.5 ps
better than the wide one (run area-1), and the routed figure was not compared between the two. The worst top setup path is still an input
into a clock gate's enable, now ``ingress/next_slot_gate``. The port registers on ``clk`` are clocked within
37.5 ps of the mean at SS, against 14.3 ps in release 1.4 and a bound of 44.4 ps; the nearest,
``carrier[1].buffer/reach[5]``, is 37.5 ps early.

Area
----

.. list-table::
   :header-rows: 1

   * - Level or region
     - Release 1.4 (run signoff-9)
     - Release 1.5 (run signoff-10)
   * - tile outline
     - 120.096 x 79.968 um, 9,603.8 um²
     - 108.486 x 72.416 um, 7,856.1 um² (-18.2%)
   * - tile cells, synthesized
     - 41,274, 4,942 um²
     - 39,939, 3,987 um²
   * - tile cells, routed
     - 41,016, 4,769 um²
     - 40,191, 4,214 um²
   * - top die
     - 624.240 x 177.390 um, 110,734 um²
     - 561.654 x 162.270 um, 91,140 um² (-17.7%)
   * - west region (SRAM bank, ingress, APB)
     - 63.936 x 173.070 um, cells 2,308 um², 28.0% of the area outside the SRAMs
     - 63.936 x 157.950 um, cells 2,307 um², 31.6%
   * - tile columns, both rows
     - 493.344 um wide, 80,568 um² with 76,831 um² of tiles
     - 448.038 um wide, 66,395 um² with 62,849 um² of tiles
   * - spine
     - 493.344 x 9.760 um, cells 726 um², 15.1%
     - 448.038 x 9.760 um, cells 742 um², 17.0%
   * - east region (sum band, modulator, egress)
     - 62.640 x 173.070 um, cells 2,038 um², 18.8%
     - 45.360 x 157.950 um, cells 2,078 um², 29.0%
   * - modulator region
     - 51.84 x 90.72 um, 42.3%
     - 34.56 x 135.81 um, 43.1%

The region figures come from ``scripts/region_use.tcl`` on each run's routed top (release 1.4's final
database, this run's routed database before the ECO); the cells are standard cells without fill and taps.
The die is 8.6% under the target of 99,660 um². The west region keeps its width, since it is set by the four
SRAM columns and their pin gaps.

Power
-----

.. list-table::
   :header-rows: 1

   * - mW at the workload (TT)
     - Release 1.4
     - Release 1.5
   * - tile
     - 20.945
     - 17.288
   * - tile: internal, switching, leakage
     - 11.55, 9.31, 0.09
     - 8.53, 8.73, 0.03
   * - top: clock network
     - 3.455
     - 3.338
   * - top: registers
     - 3.718
     - 3.732
   * - top: combinational
     - 11.460
     - 11.785
   * - top: macros (eight tiles at their own figure, eight SRAMs)
     - 187.576
     - 158.317
   * - top, ``power_mw``
     - 206.21
     - 177.17

The tile's leakage fell to a third with the SLVT share (21.2% to 0.8%). Sign-off's figure holds no glitch
power; the glitch replay was not repeated on the new tile.

Routing over the tile rows
--------------------------

The feeder and sum buses cross the tile columns in the spine. Global routing of this run (``5_1_grt.odb``)
put no guide on M6 over either tile row at eight cuts between the tile columns and at their ends, so the
reserved third of the tiles' M6 tracks (376 of 1,132 over each tile) was left free, and the spine carried
200 to 314 nets at a cut on M2, M4 and M6. The global route had no overflow on any layer:

::

   cut x (um)   spine M2   spine M4   spine M6   over the tile rows, M2, M4 and M6
        120        108         88         67     0
        180        123        116         75     1 (M6, north)
        290        105         87         36     1 (M6, south)
        460        109         87          7     0

   layer  resource  demand  usage   overflow
   M2      702710   159613  22.71%  0
   M6      830933    36562   4.40%  0
   M7     1122895      846   0.08%  0

The clock-slew fix after the tree
---------------------------------

This run's tree left no register clock pin over 45 ps at SS on estimated wires, so the fix did not act. Run
again with the new count on release 1.4's placed top (``3_place.odb`` of run signoff-9, 4 threads), it found
9 pins over 45 ps on one leaf, gave the leaf a stronger driver and moved the 9 sinks to three new buffers, and
the new estimate then read 9 pins over 45 ps on the three new nets, up to 88.0 ps
(``column[0].column_sum/column[59]``). The count without a new estimate had read 9 after as before. In
release 1.4 the ECO's clock step on extracted wires closed those pins. The fix as it stands does not close
the misses it finds.

make release at c83f574
-----------------------

``make release`` itself, in the run's clone, right after ``make signoff`` ended and alone on the machine:

::

   09:18  signoff run signoff/sdm_tile.toml -j 4 --release --out build/signoff/sdm_tile.release
          PASS  record       16 of 16 items passed
          SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   09:45  signoff run signoff/saimaa_sdm.toml -j 8 --release --out build/signoff/saimaa_sdm.release
          figures: ... die_area_um2=91140 ... power_mw=177.17 ... setup_slack_ns=0.023956 hold_slack_ns=0.01214
          PASS  record       17 of 17 items passed
          SIGNOFF PASS saimaa_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   10:14  make release exit 0 (56 minutes)

``signoff lock`` passed in the run's clone afterwards (0 of 19 locked files missing or changed).

Not done in this run: a glitch replay of the new tile.
