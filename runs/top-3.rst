top-3: the top routed, to GDS and sign-off
==========================================

The top with the views of run tile-4, from the sixth attempt of run top-2 onwards, in five attempts. Place
and clock-tree stages ran at 8 threads, detailed routing at 12 (attempt 3) or 8 (attempts 4 and 5).

The modulator's fence
---------------------

The sixth attempt of run top-2 had placed the modulator's loop 333 ps short and left its fence congested.
Its databases showed two causes.

* The scan swap in the floorplan hook destroyed every flop and created its scan twin outside the flop's
  placement group. None of the modulator's 1,266 registers was fenced: global placement put its loop
  registers 10 to 50 um outside the fence, above and below it. The twin now joins the flop's group.
* The detailed placer legalizes a group whose cell finds no place near its own by packing the whole group
  into its region's corners. After the placement repair, the fence's four corners held 85 to 96% of their
  area in cells and its middle under 10%; global routing's 591 congested regions lay there. The fence now
  holds the modulator during global placement only; the hook then dissolves it, moves the modulator's
  cells that global placement left outside (the timing-driven placer's buffers, which join no group) to the
  mean position of the cells they connect to, and keeps the fence's box as a block property for the
  floorplan check.

Attempts 1 and 2 tried the second fix alone (placement only). Attempt 1 also kept the timing-driven placer's
buffers out (``GPL_KEEP_OVERFLOW = 0``): the reset tree then missed by 477 ps before repair and 218 ps after,
so that setting was dropped. Attempt 2 placed at -165 ps before repair and -17.6 ps after, with 343 of the
396 loop registers outside the fence (the floorplan check failed on it). With both fixes (attempt 3):

::

   placement, before / after the placement repair   -34.8 ps (out_valid) / +0.4 ps
   modulator density in its fence, 5 x 13 um bins   40 to 50%, 0.1% of its cell area outside
   clock tree, after repair                         setup +0.95 ps, 671 hold buffers (1,700 to 2,800 before)
   global route                                     overflow 0, 324,881 um (821,189 um and 714 in top-2)
   detailed route, 12 threads                       21 min 51 s, 0 violations after 5 iterations

First sign-off run
------------------

Attempt 3 went on to the final stage and its GDS (the tile's layout merged in once the configuration named
it) and ``signoff run signoff/saimaa_sdm.toml -j 8 --record`` (35 minutes, most of it DRC). Besides the
pending rows that nothing failed under any more, it missed:

::

   slack        setup -23.7 ps, column[0].column_sum/column[32] to sum_tree/lane[2].west_pair[11], 10 endpoints
                hold -2.1 ps at FF, carrier[4].feeder/feed_valid to feed_config/SI, 2 endpoints
   electrical   slew: 16 pins over 320 ps at SS, worst place4814/Y 436 ps (the reset tree's placement buffers)
   clocks       port_skew: egress/valid_q clocked at 0.4933 ns against a mean of 0.5575 ns (at most 0.0444), 5 registers
                slew at TT: 13 register clock pins over 60 ps, worst 76.6 ps (carrier[6].feeder/feed_data[13])
   ir           VDD 2.30% at carrier[5].sram, VSS 3.13% at carrier[0].sram; the tiles at 15 to 18 mV (against 2%)
   crossings    397 crossings with no [[crossing]] entry

DRC (all windows), LVS, equivalence, gate simulation, bench, coverage, mutants, placement, routing and the
SDC checks passed. The project's own scripts on the same netlists: scan shift through all 36 chains PASS,
loop paths PASS (worst +35.4 ps of 385 endpoints), SLVT share 23.3% PASS, floorplan check 90 of 90, flat
timing FAIL (SS func setup -24.8 ps on the same sum-tree paths; FF func hold -8.7 ps on egress to
``out_bits[0]`` and -5.4 ps on ``carrier[3].feeder/feed_config`` to the tile's ``feed_config_q``).

The ECO stage and the clock fixes
---------------------------------

The misses went into two places. ``flow/saimaa_sdm/clock_fix.tcl`` holds the clock fixes that sign-off asks
for and the tree builder does not make: register clock pins over a slew limit get a stronger leaf driver,
and sinks still over it a buffer of their own among them; the egress registers get BUFx2 stages ahead of
their clock pins until they are within 15 ps of the ingress registers' mean arrival. ``cts_post.tcl`` runs
both on estimated wires (45 ps at SS), and the configuration gives the flow's repairs margins taken from
attempt 3 (``SETUP_SLACK_MARGIN = 20``, ``HOLD_SLACK_MARGIN = 15``, ``SLEW_MARGIN = 30``).
``flow/saimaa_sdm/eco.tcl`` (``make top-eco``) extracts the routed parasitics, reads them for each corner,
and, if anything misses, repeats the clock fixes (55 ps at SS) and the slew, setup and hold repairs on them,
moves only new and resized cells, and routes again; at most two passes.

What was tried on the ECO stage, on attempts 3 and 4:

* Routing only the touched nets again, with the other nets' wires kept: the detailed router's first pass
  counted 316,000 to 318,000 violations at 40% and was stopped, twice. The stage removes every signal wire
  and routes the whole top again (22 to 29 minutes).
* Two passes that route from a new global route (attempt 4, with the widened M8 and M9 straps): -20.9 /
  -3.1 ps before, -17.5 / -13.4 ps after the first pass, -32.3 / +3.9 ps after the second (setup / hold),
  the second pass's setup miss on one endpoint (``sum_tree/lane[2].west_pair[15]``). The nets that a pass
  changes are timed without wires (no estimate can be loaded beside the extracted parasitics: insert_buffer
  then stops with EST-0104), and clock buffers added that way moved hold by more than the margin. The
  stage is not shown to converge; attempt 5 did not need it.
* A database written after an extraction had lost the router's patches: sign-off's routing check found
  21,767 M2 minimum-area markers and gds/wires 10 missing shapes on attempt 5's first final database. The
  stage now keeps the last database written before an extraction.

The clock-slew fix in ``cts_post.tcl`` printed 86 pins over 45 ps both before and after it acted on attempt 5
(10 leaves given stronger drivers, then buffers); a new session on the tree's database, with the same
estimate, found none over 45 ps. Why the hook's own recount did not change was not found.

Attempt 5
---------

From the floorplan, with the M8 and M9 straps of attempt 4 and the margins and clock fixes above; 8 threads
to detailed routing, 12 for the ECO and final stages.

::

   placement, before / after the placement repair   -35.0 ps (out_bits[1]) / -0.02 ps
   clock tree                                       tile lead 167.6 ps, 198.3 after two BUFx12f stages a tap
                                                    egress registers 560.1 -> 584.4 ps (ingress mean 585.0), one BUFx2 stage
                                                    setup +19.1 ps, 48 hold buffers; 3 min 40 s
   global route and its repairs                     overflow 0, 326,452 um; setup +20.8 ps, hold +15.0 ps, 467 hold buffers; 4 min 33 s
   detailed route, 8 threads                        29 min 23 s, 0 violations, 271,400 um
   ECO stage, extracted                             setup +0.3 ps, hold +5.1 ps, no slew, capacitance or clock-pin miss: nothing to do
   final cells                                      35,895 (SLVT 22.4%)

Sign-off
--------

``signoff run signoff/saimaa_sdm.toml -j 8 --record`` on attempt 5 (inputs of commit 9763d76, 58 minutes,
DRC 27 of them): **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna (the kit has no antenna
rules), rebuilt, faults, record (written, not compared). Figures (also in ``runs/signoff.csv``):

::

   setup slack +0.32 ps, hold slack +3.05 ps (SS and FF, both modes)
   IR drop VDD 1.66% (11.6 mV at carrier[6].tile), VSS 1.91% (13.4 mV at carrier[4].tile), against 2%
   power 228.1 mW (each tile counted with the 21.16 mW of its own run)
   wire 271,400 um; top's own cell area 4,947.9 um2; die 110,734 um2
   DRC on 227 of 1,134 windows, LVS by tracing metal to the cells' pins (no ASAP7 LVS deck)

Two earlier runs on attempt 5 were stopped: the first had the patch-less database (routing, gds/wires) and
an rtl check killed by the machine running out of memory beside a CI run (yosys exited with -9); the second
passed every check but still carried pending rows that nothing failed under.

The project's own checks on the same final netlists (``make -k own-checks``):

::

   four-state        PASS, 599 clocks
   scan shift        tile PASS (4 chains); top PASS, 36 chains (1045/1045/1046 clk, 781 pclk, 32 tile chains)
   flat timing       SS func setup +1.7 ps, hold +24.9 ps; FF func hold +3.9 ps; SS shift PASS
                     FF shift FAIL: hold -2.8 ps, in_tag[0] to carrier[3].buffer/hold_pending and write_pending
   loop paths        PASS, worst +48.8 ps of 385 endpoints at SS, no exception
   SLVT share        tile 22.1%, top 22.4% (35,895 cells)
   floorplan         tile all passed; top 90 of 90

The flat-timing miss is an input port's hold in shift mode, seen in flat timing only (sign-off times the top
against the tile's views with its own port budgets and passed). It is open.
