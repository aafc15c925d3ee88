signoff-8: release 1.4, power recovery
======================================

Release 1.3 read 243.34 mW for the top at the sustained workload. Run power-1 put 24.3 mW of it in the
SRAMs' clock pins, charged on every edge though each SRAM is enabled in 12% of cycles, and 16.3 of each
tile's 22.92 mW in combinational logic mapped with x1 as the smallest size. Release 1.4 gives each SRAM a
clock gate on its chip enable and downsizes the tile's logic after the tree (836d411), with the function,
clock, constraints, port budgets, outline, die and power set-up of release 1.3. The bench is locked at its
release-1.3 content and passed unchanged.

Attempt 1: make signoff at 836d411
----------------------------------

The build folder was empty, in a new clone. The tile's flow downsized 14,431 logic cells after the tree;
repair then inserted 551 buffers and resized 128 cells for slew and capacitance, and 626 hold buffers.
Global route's repair stopped at +0.8 ps of setup, and the tile's sign-off missed setup:

::

   FAIL  slack        29 of 30 items passed, 219 s
         fail setup/func/SS: -0.004144 ns (at least 0), nco/phase[30]$_SDFF_PP0_/QN to
         sine_table/cosine[54]$_SDFF_PP0_/D; 1 of 5266 endpoints miss, by 0.004144 ns in all

On that path a downsized ``INVxp67`` drove 19 loads at 205 ps of slew and a ``NOR2xp33`` 8 loads at 300 ps,
both inside the 320 ps limit, so slew repair left them. The same sign-off run read the tile at 20.85 mW
(internal 11.50, switching 9.25, leakage 0.093), against 22.92 mW in release 1.3. The run was stopped
after the tile's power check; the top's flow had reached global route.

The fix (6d5b9fd): the repair after the recovery holds slews to 60% of the limit
(``repair_design -slew_margin 40``), and the timing repairs after the tree and at global route leave 10 ps
of setup (``TILE_SETUP_MARGIN``); the floorplan's repair keeps the stock margin of 0.

make signoff at 6d5b9fd
-----------------------

A new clone at 6d5b9fd with ``build/`` linked to an emptied folder; ``make signoff`` started at 13:10 UTC.
Every flow stage at 8 threads. The top's flow shared the machine with the tile's ``signoff run --release``
(14:35 to 15:14), a CI run on a clean clone of 48de0fd (16:06 to 16:39) and the glitch replay (16:00 to
16:38), so its ECO stage ran slower than it would alone.

::

   tile flow, synthesis to abstract     13:10 to 13:57, 47 minutes
   tile signoff --record                SIGNOFF PASS, 27 checks, 30 minutes at -j 4, beside the top's flow
   top flow, synthesis to routing       13:57 to 14:53, 56 minutes (detailed route 37)
   top ECO                              14:53 to 16:47, 114 minutes, two passes, one retry after DRT-1231
   top final and GDS                    6 minutes; the top flow step 174 minutes in all
   top signoff --record                 SIGNOFF PASS, 29 checks, 49 minutes at -j 8 (16:55 to 17:44)

Sign-off
--------

Both levels gave SIGNOFF PASS (``build/logs/signoff_NAME.log`` and ``build/signoff/NAME/report.json``):

::

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4769.4 wire_length_um=1.4398e+05 power_mw=20.945 period_ns=0.888
   setup +29.4 ps (SS), hold +6.1 ps (FF); IR drop VDD 0.36%, VSS 0.42%; 41,016 placed cells

   SIGNOFF PASS saimaa_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5082.2 wire_length_um=2.7498e+05 power_mw=206.21 period_ns=0.8889
            setup_slack_ns=0.002069 hold_slack_ns=0.011079

In the tile, the repair after the recovery inserted 1,267 buffers and resized 394 cells for slew (551 and
128 in the first build), and 628 hold buffers; setup after the tree was +10.1 ps, at global route +7.1 ps,
and sign-off +29.4 ps. The tile's cell area fell from 5,056.8 to 4,769.4 um² with the outline unchanged.

The top's ECO (``5_4_eco.summary``):

::

   goal setup 5.0 hold 5.0 ps, 3 passes at most
   routed  5_3_fillcell.odb       setup    25.7 hold   -10.6 slew 1 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup    12.0 hold     3.7 slew 3 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup     6.4 hold    11.9 slew 0 capacitance 0 clock_pins 0
   pass1: 5_4_eco_pass1 stopped with DRT-1231 on registers/carrier\[5\].frequency_value\[31\]$_DFF_P_/SE
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

Sign-off read the top at +2.1 ps of setup, below the +5 ps aimed at, on an input path to a clock gate's
enable:

::

   setup/func/SS: 0.002069 ns (at least 0), in_tag[2] to carrier[0].buffer/count_gate/latch/ENA

The input budget counts from the register that sign-off takes as the clock's mean arrival
(``carrier[2].buffer/hold_data[21]``, 609.8 ps at SS), while the gate's clock pin sits ahead of its leaf
buffers at 460.2 ps, so the path from ``in_tag`` through the ingress's slot decode to the gate's enable has
150 ps less than a path to a register. The ECO's last extraction read +6.4 ps for the same database. Hold
is +11.1 ps (FF, ``in_tag[1]`` to ``ingress/numbering``). Release 1.3 read +10.9 ps of setup on the sum
tree's first stage. The margin was not closed in this release; the README lists it as open.

Power before and after
----------------------

Both tables tie to sign-off's ``power_mw`` (``make power-report``; release 1.3's from run power-1).

==========================  ============  ============  ==========
Top, mW                     Release 1.3   Release 1.4   Change
==========================  ============  ============  ==========
Clock network                      3.639         3.455      -0.184
Registers                          3.731         3.718      -0.013
Combinational                     11.224        11.458      +0.234
Tiles (8 x own run)              183.37        167.56      -15.81
SRAMs                             41.38         20.02      -21.36
Total                            243.34        206.21      -37.13
==========================  ============  ============  ==========

==========================  ============  ============  ==========
Tile, mW                    Release 1.3   Release 1.4   Change
==========================  ============  ============  ==========
Clock network                      2.714         2.714       0.000
Registers                          3.921         3.871      -0.050
Combinational                     16.285        14.360      -1.925
Total                             22.921        20.945      -1.976
Internal                          12.76         11.545      -1.215
Switching                         10.05          9.306      -0.744
Leakage                            0.113         0.094      -0.019
==========================  ============  ============  ==========

By unit, the tile's mixer fell from 9.03 to 8.04 mW, the CIC from 4.93 to 4.50, the interpolators from 3.81
to 3.50, the sine table from 3.41 to 3.30 and the NCO from 0.76 to 0.63. The SRAMs' Liberty power fell from
25.4 to 4.0 mW; with the 2 mW a macro that the set-up assumes, they read 20.02 mW. The top's own logic
is 18.6 mW, as before (modulator 9.97, sum tree 3.11, shared clock tree 2.04, feeders 1.19, delay buffers
0.97, ingress 0.39). LVT cells take 14.73 mW of the top's standard-cell power and SLVT 3.90; in the tile
16.74 and 4.21.

Glitch power in the tile
------------------------

Sign-off's activity comes from a simulation without cell delays. ``make glitch`` (``scripts/glitch.sh``)
replayed tile 0's ports, recorded from the workload, into release 1.4's signed-off tile netlist twice, once
without delays and once with the TT delays that OpenSTA wrote from sign-off's database and SPEF (Icarus),
over clocks 2001 to 3025 of the workload (64 frames of 16 clocks, in the steady state), and took power at TT
from each run's toggles. Both replays gave the same outputs at every clock. Switching and internal power,
in mW:

::

   unit                    cells  zero-delay   delayed   glitch   share  sign-off
   mixer multipliers       12772       6.896    11.359    4.462   39.3%     6.639
   adder trees             19681       7.788    10.797    3.009   27.9%     7.562
     CIC                   11202       3.814     4.874    1.060   21.7%     3.706
     interpolators          6270       3.119     4.722    1.603   34.0%     3.040
     mixer sum              2209       0.855     1.201    0.346   28.8%     0.817
   rest                     8563       6.758     7.978    1.219   15.3%     6.649
   tile                    41016      21.443    30.133    8.690   28.8%    20.851

The two halves of the window agree within 0.1 point (tile 28.9% and 28.8%). Glitching adds about 8.7 mW
to each tile, 40% of sign-off's figure, most of it in the mixer's multipliers and the interpolators'
adders. The replay filters pulses shorter than a cell's delay (Icarus's inertial delays), and OpenSTA
charges every remaining transition as a full swing; which way the two errors add was not measured. Each
delay is the mean of OpenSTA's minimum and maximum, and wire delays are folded into the load cells' arcs.
Only tile 0, the TT corner and one window of 1,024 clocks (7.6% of the workload) were replayed. The first
build's tile (836d411) read 9.09 mW (29.9%) in the same replay. No glitch fix is in release 1.4.

Own checks, views and release
-----------------------------

::

   own checks      24 minutes, every check PASS (four-state 599 clocks; scan shift on both levels; flat timing
                   SS func setup +3.3 ps, hold +26.4; FF func hold +7.9; SS and FF shift hold +26.4 and +7.9;
                   loop paths +56.7 ps over 385 endpoints; SLVT tile 21.2%, top 21.5%; floorplan 90 of 90)
   views           14 minutes, exit 0
   SIGNOFF_ALL PASS at 18:20 UTC; make signoff 5 hours 10 minutes (wall clock of /usr/bin/time)
   tile --release  SIGNOFF PASS, 28 checks, 39 minutes at -j 4, 14:35 to 15:14, after the tile's --record run
                   and beside the top's ECO
   top --release   SIGNOFF PASS, 30 checks, 37 minutes at -j 8, 18:22 to 18:59, after make signoff

The flat timing's worst setup paths are the same kind as sign-off's: inputs to clock gates' enables
(``in_tag[2]`` to ``carrier[0].buffer/count_gate`` +3.3 ps, to ``ingress/next_slot_gate`` +7.8 ps).
``runs/signoff.csv`` and ``runs/loop_paths.rpt`` are this run's.

Not done in this run: a glitch fix, and any change for the top's setup margin.
