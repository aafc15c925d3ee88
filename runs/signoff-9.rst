signoff-9: release 1.4, the top's setup margin held
====================================================

Run signoff-8 (6d5b9fd) met the power target and passed sign-off on both levels, but the top held +2.1 ps
of setup at sign-off, under the +5 ps that release 1.4 is to hold on both levels. Run signoff-9 is the
build of the fix, 0e14b55, which changes only the top's ECO stage. It is release 1.4; the build of run
signoff-8 is not.

Cause
-----

Sign-off's worst path in run signoff-8 ran from ``in_tag[2]`` through two hold buffers, the input buffer
``input1261`` (ten loads) and the ingress's slot decode to the enable of the clock gate
``carrier[0].buffer/count_gate``. The ECO had inserted both hold buffers between the port and its input
buffer, ahead of all ten loads: ``hold11878`` in pass 1 and ``hold12017`` in pass 2, about 22 ps each, for
the ingress registers among the loads, which the port step clocks up to 15 ps from the mean and which then
miss hold against an input that may change at the mean (minimum input delay 0). The clock gate's clock pin
sits about 150 ps ahead of the mean register, so its enable has the least setup of any input path.

The flow's own hold repairs (``repair_timing_helper``) keep ``SETUP_SLACK_MARGIN``; the ECO's hold repair had
no setup margin, so it could spend setup down to 0 ps in its own view. Pass 2, repeated on run signoff-8's
pass-1 database and its extraction, up to its repairs and without routing (``/var/cache`` scratch session,
4 threads):

::

   hold repair                             hold buffers   worst setup   in_tag[2] to count_gate   hold
   as in 6d5b9fd (no setup margin)                   22     +9.2 ps           +9.2 ps            +12.2 ps
   -setup_margin 10                                  22    +12.0 ps          +29.4 ps            +12.2 ps

With the margin, the repair left ``hold12017`` out and buffered the late loads further down. The same
experiment on pass 1 gave the same result either way, since there the margin did not bind.

Sign-off also reads the input paths lower than the flow's last extraction, because it counts the port
budgets from its own mean register (609.8 ps at SS in run signoff-8, 604 to 605 ps in the ECO's view):
by 4.3 ps in run signoff-8 and 5.3 ps in run signoff-6.

The fix (0e14b55)
-----------------

- The ECO's hold repair keeps the setup margin (``repair_timing -hold ... -setup_margin``).
- The ECO's setup margin is 15 ps (10 before), and its setup goal 10 ps (5 before): a pass whose last
  extraction reads less than 10 ps of setup gets another pass, to cover the 4 to 5 ps by which sign-off reads
  the input paths lower.

Nothing before the ECO changed, so the tile and the top up to its routed database are those of run
signoff-8.

Trial on run signoff-8's routed top
-----------------------------------

Before the clean build reached its ECO, the new ECO stage ran on a copy of run signoff-8's routed top
(``5_3_fillcell.odb``), then the flow's final stage and ``signoff run --only slack`` (4 threads):

::

   goal setup 10.0 hold 5.0 ps, 3 passes at most
   routed  5_3_fillcell.odb       setup    25.7 hold   -10.6 slew 1 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup    16.3 hold     3.7 slew 3 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    16.3 hold    11.9 slew 0 capacitance 0 clock_pins 0
   pass1: 5_4_eco_pass1 stopped with DRT-1231 on registers/carrier\[5\].frequency_value\[31\]$_DFF_P_/SE
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

   PASS  slack        42 of 42 items passed, 136 s
   figures: period_ns=0.8889 setup_slack_ns=0.011972 hold_slack_ns=0.010969

The worst setup paths were then ``in_valid`` to ``carrier[7].buffer/count_gate`` (+12.0 ps) and
``in_tag[2]`` to ``carrier[0].buffer/count_gate`` (+12.3 ps). A trial run is no sign-off; the figures of the
release are those of the clean build below.

make signoff at 0e14b55
-----------------------

A new clone at 0e14b55 with ``build/`` linked to an emptied folder; ``make signoff`` started at 20:05 UTC.
Every flow stage at 8 threads. The ECO trial above ran beside the tile's flow and the top's flow up to its
routed database (20:07 to 21:54), and a CI run on a clean clone of 0e14b55 beside the top's ECO (22:14 to
22:38, 1448 s, passed).

::

   tile flow, synthesis to abstract     20:05 to 20:52, 47 minutes
   tile signoff --record                SIGNOFF PASS, 27 checks, 32 minutes at -j 4, beside the top's flow
   top flow, synthesis to routing       20:52 to 21:52, 60 minutes
   top ECO                              21:52 to 23:26, 94 minutes, two passes, one retry after DRT-1231
   top final and GDS                    5 minutes; the top flow step 158 minutes in all
   top signoff --record                 SIGNOFF PASS, 29 checks, 31 minutes at -j 8 (23:31 to 00:02)
   own checks                           17 minutes, every check PASS
   views                                14 minutes, exit 0
   SIGNOFF_ALL PASS at 00:35 UTC; make signoff 4 hours 29 minutes

The tile's sign-off figures are those of run signoff-8 to the last digit (power 20.945 mW, setup +29.4 ps,
hold +6.1 ps, 41,016 placed cells, 143,984 um of wire), and the top's routed database before the ECO is
byte for byte that of run signoff-8 (``5_3_fillcell.odb``). The ECO stage's result (``5_route.odb``) is byte
for byte the trial's.

The top's ECO (``5_4_eco.summary``):

::

   goal setup 10.0 hold 5.0 ps, 3 passes at most
   routed  5_3_fillcell.odb       setup    25.7 hold   -10.6 slew 1 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup    16.3 hold     3.7 slew 3 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    16.3 hold    11.9 slew 0 capacitance 0 clock_pins 0
   pass1: 5_4_eco_pass1 stopped with DRT-1231 on registers/carrier\[5\].frequency_value\[31\]$_DFF_P_/SE
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

Pass 1 inserted 129 hold buffers (143 in run signoff-8) and pass 2 23 (22). Pass 1's own view read +16.3 ps
where run signoff-8's read +12.0, and pass 2 kept it.

Sign-off
--------

Both levels gave SIGNOFF PASS (``build/logs/signoff_NAME.log`` and ``build/signoff/NAME/report.json``):

::

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4769.4 wire_length_um=1.4398e+05 power_mw=20.945 period_ns=0.888
   setup +29.4 ps (SS), hold +6.1 ps (FF); IR drop VDD 0.36%, VSS 0.42%; 41,016 placed cells

   SIGNOFF PASS saimaa_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5082.6 wire_length_um=2.7501e+05 power_mw=206.21 period_ns=0.8889
            setup_slack_ns=0.011972 hold_slack_ns=0.010969

   setup/func/SS   +12.0 ps, in_valid to carrier[7].buffer/count_gate/latch/ENA
   hold/func/FF    +11.0 ps, in_tag[1] to ingress/numbering$_SDFFE_PP0P_/D
   port_skew SS    clk 14.3 ps (at most 44.4), pclk 28.2 ps (at most 500)
   IR drop         VDD 1.07%, VSS 1.25%; DRC 0 on 227 of 1,134 windows; 37,649 placed cells

``in_tag[2]`` to ``carrier[0].buffer/count_gate`` is now +12.3 ps (+2.1 in run signoff-8). Both levels hold
the +5 ps of setup and hold aimed at. The README of release 1.4 at run signoff-8 gave the top's port skew as
28.2 ps against 44.4 ps; 28.2 ps was ``pclk``'s figure, whose bound is 500 ps, and ``clk``'s was 14.3 ps.

Power
-----

Top 206.209 mW (run signoff-8: 206.206): clock network 3.455, registers 3.718, combinational 11.460, tiles
167.558, SRAMs 20.018 plus their share of the top's cells (``make power-report`` on this run's build; the
table's sum equals sign-off's ``power_mw``). Internal 13.335, switching 8.153, leakage 1.163 mW; LVT cells
14.73 mW and SLVT 3.90. The tile is unchanged at 20.945 mW.

Own checks, views and release
-----------------------------

::

   own checks      17 minutes, every check PASS (four-state 599 clocks; scan shift on both levels; flat timing
                   SS func setup +13.2 ps, hold +26.4; FF func hold +7.9; SS and FF shift hold +26.4 and +7.9;
                   loop paths +56.7 ps over 385 endpoints; SLVT tile 21.2%, top 21.5%; floorplan 90 of 90)
   tile --release  SIGNOFF PASS, 28 checks, 27 minutes at -j 4, 00:11 to 00:39, beside the own checks and views
   top --release   SIGNOFF PASS, 30 checks, 36 minutes at -j 8, 00:36 to 01:12, the first three beside the tile's

``runs/signoff.csv`` and ``runs/loop_paths.rpt`` are this run's. The two ``--release`` runs were started by
hand with the commands of the Makefile's ``release`` target, the tile's as soon as its ``--record`` run had
ended and the top's after ``make signoff``. ``signoff lock`` passed in the run's clone.

``make release`` itself, at the same commit, was started afterwards (01:17) in the run's clone while a CI run
on a clean clone of 8aa9674 (a commit of run records only) was running. Its tile run overlapped the CI run's
Verilator builds; at the top's start the machine ran out of memory (46 of 47 GB used), the tile run's IR
check stopped with ``verilator had not finished after 60 minutes``, and the ``make release`` run was stopped
at 02:10 without a verdict. It emptied ``build/signoff/sdm_tile.release`` first, so the tile's passing
release report of 00:39 is kept only in that run's log. The CI run on 8aa9674 was slowed by the same
shortage and passed in 4616 s. Sign-off runs beside CI had run the machine out of memory before,
and the README says so.

Not done in this run: a glitch fix.
