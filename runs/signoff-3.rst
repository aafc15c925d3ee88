signoff-3: a second ECO pass closes the top's sign-off, and the cause of the flat-timing miss
==========================================================================================

Run signoff-2 left the top two items short of sign-off (one hold endpoint at -5.4 ps and one register clock
pin at 68.16 ps of slew) and the project's flat timing 2.9 ps short of setup on one feed path into a tile.
Its ECO pass had repaired both sign-off misses, but the buffer of its own that the clock fix gave
``carrier[2].feeder/feed_data[12]`` moved that register's D input to -7.6 ps of hold, so the pass was not
taken. This run made the ECO stage take two passes at a goal of 5 ps (commit c2d225f) and ran one
``make signoff`` at that commit on a new machine from an empty ``build/``.

make signoff at c2d225f
-----------------------

Every flow stage at 8 threads. A CI run (``bash .ci/run``, 1173 s, passed) and, from 03:42 on, a second top
flow on another branch (below) ran beside it, so the stage times are longer than on an idle machine.

::

   tile flow              synthesis to views, 45 minutes; figures as runs tile-4 and signoff-2
   tile signoff --record  SIGNOFF PASS, 27 checks, 30 minutes at -j 4 beside the top's flow
   top flow               synthesis to detailed route 55 minutes, the ECO stage 104 minutes, final and GDS
   top signoff --record   SIGNOFF FAIL, 27 passed, failed slack and clocks (below), 36 minutes at -j 8
   own checks             flat timing FAIL (below); four-state, scan shift, loop paths, SLVT, floorplan PASS
   views                  make views, 13 minutes; they and runs/loop_paths.rpt name commit b733cb1 with a
                          dirty tree (runs/signoff.csv and this record, inputs of no view); flow inputs as c2d225f

The top's flow repeated run signoff-2 exactly up to the routed database (setup +27.4 ps, hold -3.4 ps, one
clock pin over 55 ps at SS in the flow's extraction). The ECO stage (``build/saimaa_sdm/results/5_4_eco.summary``):

::

   goal setup 5.0 hold 5.0 ps, 2 passes at most
   routed  5_3_fillcell.odb       setup    27.4 hold    -3.4 slew 0 capacitance 0 clock_pins 1
   pass1   5_4_eco_pass1.odb      setup    26.7 hold    -7.6 slew 0 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    18.9 hold    12.0 slew 0 capacitance 0 clock_pins 0
   pass1: 5_4_eco_pass1 stopped with DRT-1231 on carrier\[1\].buffer/write_address\[6\]$_SDFF_PP0_/SI,
          carrier\[6\].feeder/middle_data\[31\]$_SDFF_PP0_/D
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

Pass 1 repeated run signoff-2's pass (13 hold buffers, the clock leaf's driver to BUFx16f and a buffer of
its own for ``feed_data[12]``, 16 cells, 31 nets touched; the first session stopped with DRT-1231 on the same
two pins, and the retry with their nets unrouted routed clean). Pass 2 found no clock pin over its limit and
repaired hold on pass 1's extraction: 7 cells, 14 nets touched, and its incremental route ended with 0
violations in its first session (249, 227, 225, 2, 0). It took 35 minutes.

The top's ``signoff run --record`` on that database:

::

   slack       setup +18.9 ps, hold +12.0 ps; failed only on the pending row saimaa_sdm:slack:hold/*
               ("nothing fails under the pending row: remove the row")
   clocks      worst register clock pin 46.48 ps at TT against 60 ps, port skew 38.6 ps;
               failed only on the pending row saimaa_sdm:clocks:slew/*
   ir          VDD 1.38% (9.64 mV), VSS 1.57% (11.0 mV), against 2%
   power       243.07 mW, each tile at the 22.92 mW of its own run
   cells, wire 4,951.3 um2 of own cells, 272,062 um
   drc         passed on 227 of 1,134 windows; LVS by tracing metal to the cells' pins
   all other checks passed: 27

Both rows were removed from ``signoff/pending`` (commit b733cb1), and the top's ``signoff run --release``
was made at that commit (below). The record run itself stays a SIGNOFF FAIL: it was run with the two rows
in place.

The project's own checks on the final netlists:

::

   flat timing    SS func setup -3.1 ps, carrier[6].feeder/feed_data[12] to carrier[6].tile/feed_data_q[12]
                  (1 endpoint), hold +24.8 ps; FF func setup +204.3, hold +1.0 ps; SS shift and FF shift met;
                  24,915 of 24,915 registers clocked in each
   loop paths     PASS, worst +53.5 ps of 385 endpoints at SS, no exception
   scan shift     tile and top PASS
   four-state     PASS, 599 clocks
   SLVT share     tile 22.1%, top 22.3%
   floorplan      tile all passed; top 90 of 90

Cause of the flat-timing miss
-----------------------------

The flat session's worst path (``build/flat_timing/ss_func/setup.rpt`` of this run, and the same path in a
flat session on the routed database before the ECO) runs from ``carrier[6].feeder/feed_data[12]``, placed at
x = 61 um beside the SRAM bank, to the tile's pin at x = 470 um. A BUFx3 drives the whole 410 um: 48.8 fF,
250.7 ps of wire delay, and 762.5 ps of slew at the tile's first input buffer, which then takes 106 ps.
Sign-off times the tile by its slow Liberty view, in which every input's setup and hold are scalars taken
with an ideal edge (no driving cell, so that the model counts no driver into its arcs) and no input has a
slew limit. The top's repair therefore saw neither the slew nor its cost: at the top's clock-tree stage the
placement estimate gave 376 to 401 ps at all of ``carrier[6].tile``'s ``feed_data`` pins sampled, and
sign-off passed the path by about 30 ps more than flat timing.

The same estimate on the clock-slew miss of run signoff-2: the leaf ``cts_clock_split_5`` was a buffer that
the clock-tree hook had placed at the centre of seven sinks, six of them 96 to 121 um east of the seventh
(``carrier[2].feeder/feed_data[12]``), which routed to 73.6 ps at SS.

Both causes are changed on the branch below.

Tile views with an input slew limit (not yet signed off)
-------------------------------------------------------

Commits 5269042 and 0c9fa99 (after release 1.1; first made on a branch from c2d225f, where the run below used them):

- ``flow/sdm_tile/abstract.tcl`` gives every input of the tile's flow views but ``clk`` a ``max_transition``
  of 100 ps (44 pins, the supply pins included), so that the top's repair buffers long wires into the tiles;
- ``flow/saimaa_sdm/clock_fix.tcl`` gives each group of sinks within 20 um of one another a buffer of its own,
  in place of one buffer at the centre of all of a leaf's misses;
- ``scripts/views_liberty.tcl`` gives the hand-off Liberty views the same limit, and the specification and
  integration notes say so.

With the new views the top was run again from synthesis in a second checkout (its own build folder; the tile
build copied, since the tile's flow inputs did not change). At the clock-tree stage the placement estimate
at ``carrier[6].tile``'s ``feed_data`` pins fell from 376 to 401 ps to 21 to 30 ps, and at
``carrier[2].tile``'s stayed at 29 to 49 ps. The feeders' registers still sit by the SRAM bank; the wires
are now buffered. The tile's ``signoff run --record`` in that checkout gave SIGNOFF PASS, 27 checks. The first
detailed route was killed by the machine running out of memory (beside this run's ECO stage and the tile's
sign-off) and was started again.

The ECO stage on that build: routed and extracted, setup -8.9 ps, hold +5.0 ps, 2 slew misses, no clock pin
over its limit. The worst setup paths there were not read. Its pass 1 (42 cells new or resized, 87 nets
touched) stopped with DRT-1231 on ``config_crossing/frequency[98]`` (SE), then in the retry on
``status_crossing/held[7]`` (D), and the second retry was killed by the machine running out of memory beside
the release runs below, so the stage kept the routed database. The branch's top therefore misses setup in the
flow's own extraction and was not signed off.

The project's flat timing on that build's final netlists (the routed database, no ECO; run by hand with
``scripts/flat_timing.sh``, functional mode only): SS setup -10.1 ps on
``column[0].column_sum/column[19]`` to ``sum_tree/lane[1].west_pair[14]`` (the sum tree across the spine), the
next path at 0.0 ps; FF hold -6.0 ps on ``scan_in[3]`` to a register in ``carrier[0].tile``. The feed path of
``carrier[6]`` no longer shows among the worst. Shift mode was not run there.

Release 1.1
-----------

After commit b733cb1 removed the two pending rows, ``signoff run --release`` ran on each level at that
commit on run signoff-3's databases, at -j 4 (the top's and the tile's beside each other and beside the
branch's ECO stage):

::

   saimaa_sdm   SIGNOFF PASS, 30 checks, 61 minutes at -j 4
   sdm_tile     SIGNOFF PASS, 28 checks, 25 minutes at -j 4

Not run: a ``make signoff`` at b733cb1 itself (its flow stages would be those of c2d225f, whose inputs are
unchanged); DRC beyond the sampled windows; an LVS deck for ASAP7 (none exists).
