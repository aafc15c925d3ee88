signoff-5: the ECO brings the port registers to the clock's mean; both levels SIGNOFF PASS
==========================================================================================

Run signoff-4 left the top one sign-off item short: port skew at SS, 51.8 ps against 44.4 ps, with every
port register about 50 ps before the clk mean once the taps were balanced (``runs/signoff-4.rst``).
Commit 10669a3 added a step to the ECO stage (``flow/saimaa_sdm/eco_ports.tcl``) that gives every port
flip-flop more than 15 ps before the mean BUFx2 stages ahead of its clock pin, and removed the flat-timing
row from ``signoff/pending``.

make signoff at 10669a3
-----------------------

``make signoff`` was started at 14:22 UTC at commit 10669a3 on run signoff-4's build folder. The stages
whose inputs' content had not changed were not run again: the tile's flow (0 minutes) and the top's flow up
to detailed routing. The ECO stage and everything after it ran again, and both sign-off runs ran in full.
Commits 1d9e7a0 and 240057a (records and README only, inputs of no stage) landed while it ran, so the top's
sign-off run and the views name a later commit than the tile's. Every flow stage at 8 threads; a CI run
(``bash .ci/run`` on a clean clone of 1d9e7a0, passed in 1232 s) ran beside the ECO stage.

::

   tile flow              not run again (inputs unchanged since run signoff-4)
   tile signoff --record  SIGNOFF PASS, 27 checks, 29 minutes at -j 4 beside the top's ECO stage
   top flow               ECO stage, final and GDS: 68 minutes
   top signoff --record   SIGNOFF PASS, 29 checks, 38 minutes at -j 8
   own checks             flat timing FAIL (SS func setup -0.1 ps, below); four-state, scan shift, loop
                          paths, SLVT share, floorplan PASS
   views                  make views, 12 minutes, exit 0; manifest 29 files at 6d863bf (records only after
                          10669a3); make signoff ended SIGNOFF_ALL FAIL: own-checks

The ECO stage (``build/saimaa_sdm/results/5_4_eco.summary``), both passes routed clean in their first
session:

::

   goal setup 5.0 hold 5.0 ps, 2 passes at most
   routed  5_3_fillcell.odb       setup    -2.5 hold     4.0 slew 1 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup     4.3 hold     7.1 slew 1 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup     5.2 hold    10.2 slew 0 capacitance 0 clock_pins 0
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

The port step, from the passes' logs (slow corner, the new clock wires without parasitics until the next
extraction):

::

   eco_pass1: clk mean arrival 558.6 ps, 95 port registers, 63 more than 15 ps before it, 0 after
     stage 1: 63 port registers, earliest at 507.0 ps
     stage 2: 55 port registers, earliest at 523.2 ps
     stage 3: 4 port registers, earliest at 540.5 ps
   eco_pass1: port registers after, 543.9 to 562.5 ps against the mean 559.3 ps
   eco_pass2: clk mean arrival 559.6 ps, 95 port registers, 3 more than 15 ps before it, 0 after
     stage 1: 3 port registers, earliest at 544.0 ps
   eco_pass2: port registers after, 546.9 to 569.4 ps against the mean 559.6 ps

Holding the ingress registers back cost setup on the paths that they launch: pass 1 ended at +4.3 ps
against run signoff-4's +15.2 ps, and pass 2 repaired to +5.2 ps.

Figures
-------

Sign-off (``signoff run --record``):

::

   sdm_tile    SIGNOFF PASS, 27 checks: setup +25.0 ps, hold +7.1 ps, IR VDD 0.44% VSS 0.43%,
               clock slew 21.65 ps, port skew 21.9 ps, 22.92 mW (same database as run signoff-4)
   saimaa_sdm  SIGNOFF PASS, 29 checks: setup +12.4 ps, hold +6.4 ps, port skew 28.6 ps (at most 44.4),
               clock slew 38.02 ps, IR VDD 1.38% VSS 1.58%, 243.25 mW, cell area 4,963.5 um2,
               wire 271,870 um

Own checks (``make own-checks``):

::

   flat timing   SS func setup -0.1 ps on in_tag[0] to carrier[2].buffer/hold (1 endpoint, next +0.7 ps,
                 in_tag[0] to a clock gate's enable), hold +25.1 ps; FF func setup +194.7 ps, hold +8.3 ps;
                 SS shift setup +729.7 ps, hold +25.1 ps; FF shift hold +8.3 ps
   loop paths    worst +51.2 ps of 385 endpoints, no exception on the loop
   scan shift    tile and top chains shifted; four-state 599 clocks, none unknown
   SLVT share    PASS on both levels; floorplan 90 of 90

The flat miss is on an input port path. Its budget counts from the register nearest the clk mean
arrival; flat timing's mean includes the tiles' registers, which the top's sign-off run, timing the tile by
its view, leaves out, and the ECO's port step aims at sign-off's mean. That is the likely cause; it was not
confirmed in this session. Run signoff-4, without the port step, met this path (flat SS setup +15.9 ps
worst). The miss is listed in ``signoff/pending``.

``make signoff`` therefore ends FAIL on the own checks, although both sign-off runs passed.

What was not checked
--------------------

``signoff run --release`` was not run on these databases (about 90 minutes for both levels), so no
release is made from this run. DRC ran on sampled windows as in every run; the SRAM's typical-only view
makes its figures estimates. The run started from run signoff-4's build folder, not an empty one; its tile
and early top stages are those of run signoff-4, which started empty.
