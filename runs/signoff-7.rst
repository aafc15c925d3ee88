signoff-7: the ECO counts the port budgets as sign-off does
============================================================

Run signoff-6 was signed off with +3.7 ps of setup at the top, below the +5 ps aimed at, on
``in_tag[1]`` through the ingress's slot decode to ``carrier[5].buffer/hold``; the ECO stage had read the
same database at +9.0 ps of setup and +12.0 ps of hold, sign-off at +3.7 and +10.5 ps.

Cause
-----

Sessions on run signoff-6's final database (sign-off's parasitics and the ECO's own, and an ECO-style session
with the flow's SDC) showed that the ECO's extraction gives the same data and clock delays on that path as
sign-off's, and the same clk mean (566.0 ps at SS). The difference is the register that the port budgets
count from. Every ECO session loaded ``5_route.sdc``, which the flow writes after the tree: it holds the
``-reference_pin`` that the project's ``at_mean_arrival`` chose on estimated wires
(``column[1].column_sum/column[0]``, 599.9 ps late at SS on the final database). Sign-off evaluates the SDC
again on the extracted layout and chose ``modulator/input_stage/term[0][165]`` (605.2 ps). Every input path
so had about 5 ps more in the ECO than at sign-off, and the ECO stopped at its goal while sign-off's margin
was 3.7 ps. With the project's SDC read again in the same session, the ECO's view gave +2.2 ps of setup and
+10.5 ps of hold (both corners loaded, so the register is chosen for both; sign-off chooses at each corner
alone).

Changes at e59a6aa
------------------

- ``flow/saimaa_sdm/eco_budgets.tcl``: each ECO extraction session and each pass reads the project's SDC
  again once the parasitics are in, and a pass reads it again after its tap step and after its port step,
  so that the repairs count the port budgets from the register that sign-off would choose.
- ``balance_ports``: a port flip-flop that captures an input path with less setup slack than the pass's
  margin (10 ps) is brought to within 8 ps of the mean instead of 15, where its outputs have at least 40 ps
  of setup and its D pin at least 40 ps of hold. In this run the step found no such register in any pass
  (``carrier[5].buffer/hold`` and ``carrier[4].buffer/hold`` had 33.6 and 37.8 ps of hold at their D pins
  after pass 1), so it changed nothing; the setup repair closed those paths.
- ``ECO_PASSES`` 3: a third pass runs only while the goal is unmet.

make signoff at e59a6aa
-----------------------

The build folder was a copy of run signoff-6's (its stages' inputs have the same content at e59a6aa), linked
as ``build``. ``make signoff`` started at 01:16 UTC kept every stage up to the top's routed database and ran
the top's ECO and final stages, both sign-off runs, the own checks and the views. Every flow stage at 8
threads.

::

   tile flow, top to routing   kept (inputs unchanged; made in run signoff-6 from an emptied folder)
   top ECO                     01:16 to 03:23 UTC (127 minutes), three passes, one retry after DRT-1231
   top final and GDS           4 minutes; the top flow step 130 minutes in all
   tile signoff --record       SIGNOFF PASS, 27 checks, 29 minutes at -j 4, beside the ECO
   tile signoff --release      SIGNOFF PASS, 28 checks, at e59a6aa, beside the ECO's third pass and the first
                               minutes of the top's sign-off
   top signoff --record        SIGNOFF PASS, 29 checks, 35 minutes at -j 8
   own checks                  every check PASS
   views                       make views, 12 minutes, exit 0, 29 files and a manifest; SIGNOFF_ALL PASS at
                               04:35 UTC
   top signoff --release       SIGNOFF PASS, 30 checks, about 36 minutes at -j 8, 04:36 to 05:12 UTC, after
                               make signoff, with this run's figures in runs/signoff.csv (uncommitted until
                               this record)

The ECO stage (``build/saimaa_sdm/results/5_4_eco.summary``), every figure now with the budgets counted
again on the extracted wires:

::

   goal setup 5.0 hold 5.0 ps, 3 passes at most
   routed  5_3_fillcell.odb       setup    -2.9 hold    -0.3 slew 1 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup    -8.4 hold     6.7 slew 3 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup     4.0 hold    12.0 slew 0 capacitance 0 clock_pins 0
   pass3   5_4_eco_pass3.odb      setup    10.7 hold    12.0 slew 0 capacitance 0 clock_pins 0
   pass1: 5_4_eco_pass1 stopped with DRT-1231 on config_crossing/copy_frequency\[228\]$_SDFFE_PP0P_/SI
   result pass3 (5_4_eco_pass3.odb) as 5_route.odb

Pass 1 brought four taps to the tiles' registers (one BUFx12f stage each) and 66 port registers to within
15 ps of the mean, as in run signoff-6, inserted 79 hold buffers and left ``in_tag[1]`` to
``carrier[5].buffer/hold`` at -8.4 ps. Pass 2's setup repair resized 14 cells for its 7 violating endpoints, the
worst ``carrier[5].buffer/hold`` (6 up, 8 to a faster threshold voltage; its buffering moves failed on
``ingress/_472_``), and reached +10.8 ps in its own view before the hold repair (16 buffers) and routing;
extracted, pass 2 read +4.0 ps. Pass 3 resized two cells, cloned one and inserted one hold buffer.

Figures
-------

Sign-off (``signoff run --record``):

::

   sdm_tile    SIGNOFF PASS, 27 checks: setup +25.0 ps, hold +7.1 ps, IR 0.44%, 22.92 mW, die 9,603.8 um2
               (the tile's stages are those of run signoff-6)
   saimaa_sdm  SIGNOFF PASS, 29 checks: setup +10.9 ps (SS, column[0].column_sum/column[48] to
               sum_tree/lane[3].west_pair[11]), hold +12.0 ps (FF, carrier[0].feeder/feed_valid to
               carrier[2].feeder/feed_data[21] SI), output setup +151.0 ps, output hold +39.7 ps,
               port skew clk 14.8 ps at SS (at most 44.4), pclk 28.9 ps (at most 500), clock slew
               38.84 ps at TT (at most 60), IR VDD 1.38% VSS 1.58% (at most 2%), 243.3 mW,
               cell area 4,969.0 um2, 36,067 placed cells, wire 272,438 um, die 110,734 um2

Own checks (``make own-checks``):

::

   flat timing   SS func setup +9.6 ps (in_tag[1] to carrier[5].buffer/hold, and the sum-tree path
                 above), hold +25.1 ps; FF func setup +195.9 ps, hold +8.3 ps; SS shift setup
                 +728.8 ps, hold +25.1 ps; FF shift setup +801.7 ps, hold +8.3 ps: PASS
   loop paths    worst +45.1 ps of 385 endpoints at SS, none violating: PASS
   scan shift    tile and top PASS; four-state 599 clocks without an unknown control output: PASS
   SLVT share    tile 22.1%, top 22.2%: PASS; floorplan tile all passed, top 90 of 90

The ECO's last extraction and sign-off now agree: setup +10.7 against +10.9 ps, hold +12.0 against
+12.0 ps (run signoff-6: +9.0 against +3.7, +12.0 against +10.5).

Against run signoff-6, the top's setup at sign-off went from +3.7 to +10.9 ps and flat timing's from +0.6
to +9.6 ps; hold from +10.5 to +12.0 ps at sign-off. Both levels are now at +5 ps or more of setup and hold at
sign-off (tile +25.0 and +7.1 ps). The worst setup path at sign-off is now the sum tree's, which the ECO
had read at +10.8 to +11.1 ps in every pass; the in_tag paths are at +9.6 ps and more in flat timing.

What was not checked
--------------------

DRC ran on sampled windows as in every run, and the SRAM's typical-only view makes the figures on paths
through it estimates. The run did not start on an empty folder: the stages up to the top's routed database
are run signoff-6's, made from an emptied folder and kept because their inputs' content is the same. The
views' manifest and the loop-path report name e59a6aa with a changed working tree: the one changed path was
``runs/signoff.csv``, which the top's record run had just written. The
port step's rule for registers that capture an input path with little setup was not exercised in this run.
