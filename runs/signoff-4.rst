signoff-4: the clock trunk and tap balance close flat timing; the top misses sign-off's port skew
=================================================================================================

Run signoff-3 left the project's flat timing 3.1 ps short of setup on a feed path into a tile. The
commits after release 1.1 gave the tile views' inputs a 100 ps slew limit (5269042, 0c9fa99). A build of
the top with that limit (not kept; its figures are in the README's history of run signoff-3) then missed
flat SS setup by 10.1 ps from a column sum to the sum tree and flat FF hold by 6.0 ps at ``scan_in[3]`` into
``carrier[0].tile``. Reading those two paths gave two causes in the clock-tree hooks, changed before this
run:

- 64dfb8e: the trunk sorted its sinks to the nearest stop by instance origin. The first column's tiles
  (origin at the column's west edge, clock pin at its centre) went to the stop in the bank gap, 62 um from
  their pins; that wire arrived 43 ps late at FF with 131 ps of slew, which made the scan-input hold miss.
  Sinks are now sorted by their pin.
- 75ab421: one chain of equal length ahead of every tap left the groups of registers 461 to 595 ps (SS,
  estimated wires) against about 560 ps for the tiles' registers, since the two halves of the spine got
  different repeaters and the taps' subtrees differ in depth. The column-sum to sum-tree path lost 72 ps to
  skew. Each stop's driver is now held back to the latest stop and each tap gets a chain of its own.

make signoff, started at 522b632
--------------------------------

``make signoff`` was started at 09:10 UTC from an empty ``build/`` at commit 522b632. Commits 64dfb8e and
75ab421 changed only ``flow/saimaa_sdm/cts_pre.tcl``, ``flow/saimaa_sdm/cts_post.tcl`` and the specification,
which no tile stage reads, and landed before the top's flow began (09:51); the tile's sign-off run and the
views name commit 75ab421, at which every stage's inputs are those that ran. Every flow stage at 8 threads,
nothing else on the machine but short analysis sessions.

::

   tile flow              synthesis to views, 41 minutes; same figures as runs tile-4, signoff-2 and signoff-3
   tile signoff --record  SIGNOFF PASS, 27 checks, 25 minutes at -j 4 beside the top's flow
   top flow               synthesis to detailed route about 47 minutes, the ECO stage about 60 minutes,
                          final and GDS; 108 minutes in all
   top signoff --record   SIGNOFF FAIL: 28 passed, failed clocks (port skew, below), 33 minutes at -j 8
   own checks             all PASS: flat timing at SS and FF in both modes, four-state, scan shift (tile and
                          top), loop paths, SLVT share, floorplan; 16 minutes
   views                  make views, 11 minutes, manifest at 75ab421 with runs/signoff.csv changed by the run

The clock-tree hook (``build/saimaa_sdm/logs/4_1_cts.log``): every tile's clock pin went to its own column's
stop; the stops came out at 325.6 to 357.5 ps and got 0 to 2 stages; the taps' register groups came out at
445.7 to 549.1 ps and got 1 to 7 stages, after which they read 555.9 to 567.0 ps against 566.0 ps for the
tiles' registers. After the tree the flow's repair met setup at +21.3 ps and hold at +15.0 ps (its margins
20 and 15 ps), and after global routing +20.2 ps and +15.0 ps.

The ECO stage (``build/saimaa_sdm/results/5_4_eco.summary``), both passes routed clean in their first
session (no DRT-1231):

::

   goal setup 5.0 hold 5.0 ps, 2 passes at most
   routed  5_3_fillcell.odb       setup    -2.5 hold     4.0 slew 1 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup    15.2 hold    11.7 slew 1 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    15.4 hold    12.2 slew 0 capacitance 0 clock_pins 0
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

Flat timing on the routed database before the ECO (own script, routed top netlist and the ECO's SPEF):
SS func setup -3.7 ps on ``column[0].column_sum/column[47]`` to ``sum_tree/lane[3].west_pair[11]`` (next
+16.5 ps), FF func hold +3.7 ps. That path's adder sits at x = 302 um, between the column sums and its
register at x = 507 um: two long wires on one cycle, which the ECO buffered.

Figures
-------

Sign-off (``signoff run --record``):

::

   sdm_tile    SIGNOFF PASS, 27 checks: setup +25.0 ps, hold +7.1 ps, IR VDD 0.44% VSS 0.43%,
               clock slew 21.65 ps, port skew 21.9 ps, 22.92 mW
   saimaa_sdm  SIGNOFF FAIL, 28 passed, failed clocks: setup +15.4 ps, hold +8.5 ps, IR VDD 1.38%
               VSS 1.58%, clock slew 38.02 ps, 243.16 mW, cell area 4,954.3 um2, wire 271,551 um
               fail port_skew/func/SS/clk: 51.8 ps (at most 44.4), frame_timer/capture_window at 506.7 ps,
               mean 558.4 ps; 55 of 100 port registers over

Own checks (``make own-checks``):

::

   flat timing   SS func setup +15.9 ps, hold +25.1 ps; FF func setup +205.3 ps, hold +8.3 ps;
                 SS shift setup +730.2 ps, hold +25.1 ps; FF shift hold +8.3 ps; all registers clocked
   loop paths    worst +51.2 ps of 385 endpoints, no exception on the loop
   scan shift    tile and top chains shifted; four-state 599 clocks, none unknown
   SLVT share    tile 22.1%; top PASS; floorplan 90 of 90

The port-skew miss
------------------

The port budgets and sign-off's port skew count from the mean arrival of all the clk registers. With the
taps balanced, that mean is 558.4 ps, but the ingress registers sit in the shallow part of the bank tap's
subtree (1,812 registers, the widest spread of any tap), and the bank tap now has one stage ahead of it
where the equal chains had given it two; ``balance_egress`` then brings the egress registers to the
ingress registers' mean. Every port register thus came out about 50 ps early. Commit 10669a3 adds a step
to the ECO stage (``flow/saimaa_sdm/eco_ports.tcl``): every flip-flop on a clk data port more than 15 ps
before the mean gets BUFx2 stages ahead of its clock pin, at most four registers a buffer. Run on this
run's final database in a separate session, it found 95 port registers, 63 of them over 15 ps early, and
after three stages read 543.5 to 562.1 ps against a mean of 559.1 ps (estimate without the new wires'
parasitics). Two faults were found and fixed before the commit in that session: taking a clock gate on an
ingress path as a port register delayed the registers behind it (``ingress/next_slot`` from 554 to 609 ps),
and one buffer for a whole net's early registers made uneven stages.

What was not checked
--------------------

The run's own records are those listed; DRC ran on sampled windows as in every run; the SRAM's
typical-only view makes its figures estimates. The flat timing before the ECO is an analysis session, not
a check of the flow.
