signoff-6: the top's registers balanced against the tiles' on extracted wires
==============================================================================

Run signoff-5 passed sign-off on both levels but missed the project's flat timing by 0.1 ps at SS on an
input path (``in_tag[0]`` to ``carrier[2].buffer/hold``). Flat timing on its final netlists, at SS in the
functional mode, put the mean clock arrival of the top's 3,148 registers at 559.2 ps and that of the
tiles' 20,984 at 572.5 ps (tiles 6 and 7 at 562.8 ps, tiles 2 to 5 at 578 to 580 ps). The port budgets
count from the register nearest the mean clock arrival: in flat timing that mean (570.8 ps) is set by the
tiles' registers, in sign-off's top run by the top's own (a ``carrier[1].feeder`` register), so every input
path had about 12 ps less in flat timing than in sign-off; 12.4 ps of sign-off slack became -0.1 ps.

Two causes, both fixed:

- The tile's timing view session measured its registers' mean latency with an ideal edge at its clock pin
  (205.8 ps at SS). At 35 to 39 ps of slew, which the routed top gives the tile pins, it is 213.0 to
  213.7 ps (a session on run signoff-4's tile database, transitions of 0 to 60 ps). Commit 4f4baaa has the
  session write the latency for transitions of 0 to 80 ps (``sdm_tile_clock_latency_slow.txt``); the top's
  tree hook and ECO take each tile's pin arrival plus the latency for the slew at that pin. On run
  signoff-4's routed top this gave 574.1 ps against the 572.5 ps that flat timing measured on run
  signoff-5's.
- The tree hook balances the taps on estimated wires; once routed, the taps' registers came out up to
  20 ps earlier than estimated. Commit 46545de adds a step to each ECO pass, before the port step: a tap
  whose registers' mean is more than half a stage (8.25 ps) before the tiles' gets BUFx12f stages ahead
  of it, at most three.

Commit 86c194b changed only ``make signoff``'s flags (below).

make signoff at 86c194b
-----------------------

The build folder was emptied (a new folder, ``build`` linked to it) and ``make signoff`` started at 17:28 UTC
at commit 4f4baaa. The tile's flow ran, and the top's flow up to the clock tree. That invocation passed
``--record --release`` together to the sign-off runs, which signoff refuses ("write it in a run of your
own"): the tile's sign-off stopped at once, and the invocation was stopped during the top's detailed
routing. Commit 86c194b restored ``--record`` alone (the release bars stay in ``make release``) and changed
no stage input. ``make signoff`` at 86c194b then kept the stages whose inputs were unchanged (the whole
tile flow and the top's up to the clock tree, made by the earlier invocation from the empty folder) and ran
the top's routing, ECO and final stages and the tile's sign-off. The top's sign-off in that invocation was
killed by the kernel's out-of-memory handler after 10 minutes (exit 137): a flat-timing session run beside it
outside ``make signoff`` to look ahead at the final netlists took the memory that the sign-off run needed. That
invocation was stopped, and ``make signoff`` was started again at 86c194b at 21:22 UTC; every flow stage
was kept (inputs unchanged), and it ran both sign-off runs, the own checks and the views. Every flow stage
at 8 threads (``NUM_CORES`` in each level's configuration).

::

   tile flow              17:28 to 18:16 UTC (48 minutes), commit 4f4baaa, inputs as at 86c194b
   top flow to the tree   18:16 to 18:26 UTC, commit 4f4baaa, inputs as at 86c194b
   top route              41 minutes (detailed routing 34.5 minutes), at 86c194b
   top ECO                96 minutes, two passes, one retry after DRT-1231
   top final and GDS      4 minutes
   tile signoff --record  SIGNOFF PASS, 27 checks, 29 to 30 minutes at -j 4 (run twice at 86c194b, same
                          figures)
   tile signoff --release SIGNOFF PASS, 28 checks, at 86c194b beside the top's ECO stage
   top signoff --record   SIGNOFF PASS, 29 checks, 40 minutes at -j 8
   own checks             every check PASS, 21 minutes
   views                  make views, 13 minutes, exit 0, 29 files and a manifest; SIGNOFF_ALL PASS at 23:08 UTC
   top signoff --release  SIGNOFF PASS, 30 checks, 53 minutes at -j 8, after make signoff, with this run's
                          figures in runs/signoff.csv (uncommitted until this record)

The tree hook (``build/saimaa_sdm/logs/4_1_cts.log``, estimated wires, slow corner): the tiles' registers
at 572.8 ps by the new latency (against 566.0 ps with the ideal-edge figure in run signoff-4); after the
chains, the taps' registers at 562.1 to 573.2 ps against the tiles' 573.7 ps.

The ECO stage (``build/saimaa_sdm/results/5_4_eco.summary``):

::

   goal setup 5.0 hold 5.0 ps, 2 passes at most
   routed  5_3_fillcell.odb       setup    -2.9 hold     4.6 slew 1 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup    -2.3 hold     6.7 slew 3 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup     9.0 hold    12.0 slew 0 capacitance 0 clock_pins 0
   pass1: 5_4_eco_pass1 stopped with DRT-1231 on config_crossing/copy_frequency\[228\]$_SDFFE_PP0P_/SI
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

The tap and port steps, from the passes' logs (slow corner, extracted wires; new clock nets without
parasitics until the next extraction):

::

   eco_pass1: tiles' registers at 569.3 ps, 6 taps
   eco_pass1: clock_tap_0, 1812 registers at 548.1 ps, 1 stages, now 563.3 ps
   eco_pass1: clock_tap_1, 56 registers at 548.9 ps, 1 stages, now 564.0 ps
   eco_pass1: clock_tap_2, 244 registers at 572.1 ps, 0 stages, now 572.1 ps
   eco_pass1: clock_tap_3, 30 registers at 569.7 ps, 0 stages, now 569.7 ps
   eco_pass1: clock_tap_4, 217 registers at 551.6 ps, 1 stages, now 566.6 ps
   eco_pass1: clock_tap_5, 781 registers at 546.2 ps, 1 stages, now 561.4 ps
   eco_pass1: clk mean arrival 563.8 ps, 95 port registers, 66 more than 15 ps before it, 0 after
   eco_pass1: port registers after, 549.2 to 566.7 ps against the mean 564.7 ps
   eco_pass2: tiles' registers at 569.7 ps, 6 taps
   eco_pass2: taps' registers at 562.4 to 572.6 ps, 0 stages
   eco_pass2: clk mean arrival 566.0 ps, 95 port registers, 0 more than 15 ps before it, 0 after
   eco_pass2: port registers after, 551.2 to 574.7 ps against the mean 566.0 ps

The top's registers end 3.7 ps before the tiles' by the ECO's estimate, against 13.3 ps in run signoff-5.

Figures
-------

Sign-off (``signoff run --record``):

::

   sdm_tile    SIGNOFF PASS, 27 checks: setup +25.0 ps, hold +7.1 ps, 22.92 mW, die 9,603.8 um2
               (the same figures as runs signoff-4 and signoff-5; the tile's stages are unchanged)
   saimaa_sdm  SIGNOFF PASS, 29 checks: setup +3.7 ps (SS, in_tag[1] to carrier[5].buffer/hold),
               hold +10.5 ps (FF, scan_in[33] to status_crossing/held[37] SI), port skew clk 14.8 ps at
               SS (at most 44.4), clock slew 38.84 ps at TT (at most 60), IR VDD 1.38% VSS 1.58%
               (at most 2%), 243.3 mW, cell area 4,968.5 um2, wire 272,420 um, die 110,734 um2

Own checks (``make own-checks``):

::

   flat timing   SS func setup +0.6 ps (in_tag[1] to carrier[5].buffer/hold), hold +25.1 ps;
                 FF func setup +193.7 ps, hold +8.3 ps; SS shift setup +728.8 ps, hold +25.1 ps;
                 FF shift setup +801.7 ps, hold +8.3 ps: PASS
   loop paths    worst +45.1 ps of 385 endpoints at SS, none violating: PASS
   scan shift    tile and top PASS; four-state 599 clocks without an unknown control output: PASS
   SLVT share    tile 22.1%, top 22.2%: PASS; floorplan tile all passed, top 90 of 90

Flat timing and sign-off now agree on the input paths to within 3.1 ps (+0.6 against +3.7 ps), against
12.5 ps in run signoff-5. The worst setup path at both is an input path: ``in_tag[1]`` through the
ingress's slot decode to a delay buffer's ``hold`` register, with the 400 ps input budget counted from the
clk mean. The port step holds the early port registers back to within 15 ps of the mean, which costs input
hold at FF; the ECO's hold repair then buffers the ``in_tag`` stems, which the long decode path shares, and
that limits the setup margin on these paths. The top's setup margin is below the +5 ps aimed at; hold at
sign-off is +10.5 ps.

What was not checked
--------------------

DRC ran on sampled windows as in every run, and the SRAM's typical-only view makes the figures on paths
through it estimates. The run did not start from one command on an empty folder: the tile's flow and the
top's up to the clock tree were made by the invocation at 4f4baaa that started on the emptied folder; the
passing ``make signoff`` at 86c194b kept them, since their inputs' content was the same.
