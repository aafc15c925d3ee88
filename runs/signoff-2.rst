signoff-2: the top's IR drop, and one make signoff at 71d39df
==============================================================

Run signoff-1 left the top one item short of sign-off: static IR drop on VSS was 2.07% (14.5 mV at
``carrier[4].tile``) against the top's 2% share. This run found the cause, changed the top's M7 straps, and
made one ``make signoff`` of both levels at commit 71d39df.

Cause
-----

The sign-off's IR run feeds the grid at the bump points and draws each tile's own power (22.92 mW) through
its supply pins. A static analysis with OpenROAD's ``analyze_power_grid`` on the placed top, with the same
bump points, the kit's sheet and via resistances and the planned powers (tiles 22.92 mW, SRAMs 2 mW, the
top's logic 43.7 mW spread by cell area), gave the sign-off's figures exactly: VDD 1.80% (12.6 mV), VSS
2.07% (14.5 mV at ``carrier[4].tile``). It was then run with one group of layers at a time taken as
ideal (resistance near zero), on VSS:

::

   layers taken as ideal       VSS drop
   none                        2.07%
   M9                          2.03%
   M8                          1.47%
   V8                          2.02%
   M7                          1.96%
   V6 and V7                   2.00%
   M5 and V5                   2.07%
   M6                          0.46%
   M1 to M4, V1 to V4          2.04%

The top cuts its own M5 and M6 straps away over the tiles, so the M6 in question is the tiles' own supply
straps, 0.288 um wide. The top's M7 straps fed them once for each net every 10.8 um, and the current ran
along up to 5.4 um of thin M6 to the tile's worst point. Neither the bumps nor the M8 and M9 mesh were the
cause. This analysis is not part of the flow and its script is not committed; the sign-off run below is
the figure of record.

Fix
---

``flow/saimaa_sdm/pdn.tcl`` now places one M7 strap of each net every 5.4 um (0.544 um wide), which halves
the length of M6 between feeds. Two forms were placed from the same synthesis (3 threads, not the flow's
8) and analysed the same way:

::

   M7 straps                        VDD      VSS      placement congestion (weighted)
   0.544 um every 10.8 um (before)  1.80%    2.07%
   0.544 um every 5.4 um            1.17%    1.37%    1.0763
   0.288 um every 5.4 um            1.41%    1.62%    1.0919

The wider straps were taken: they gave the lower drop and the lower congestion in the placer's routability
estimate. The tile is unchanged. The M8 and M9 mesh and the bump points are unchanged.

Attempt 1: make signoff at 71d39df
-----------------------------------

The machine was new and ``build/`` empty. The tile was built from synthesis to its views in 47 minutes at
8 threads and came out as run tile-4's (mean register clock 205.8 ps at SS, 155.1 at TT, 126.4 at FF; the
flow's final worst slack 7.32 ps). Its ``signoff run --record`` inside ``make signoff`` gave SIGNOFF PASS,
27 checks (28 minutes at -j 4), and ``signoff run --release`` on the tile at the same commit SIGNOFF PASS,
28 checks. The top's stages ran from synthesis, since its grid had changed:

::

   placement, before / after repair    -145.6 ps TNS / 0
   clock tree, after repair            180 hold buffers
   global route and its repairs        0 overflow, 327,129 um; setup +20.9 ps, hold +15.0 ps (with the margins)
   detailed route, 8 threads           0 violations after 5 iterations
   ECO stage, routed and extracted     setup +27.4 ps, hold -3.4 ps, 1 register clock pin over 55 ps at SS

The ECO pass gave that clock pin's leaf a stronger driver and a buffer of its own, and added 13 hold
buffers (16 cells, 31 nets touched). Its incremental route ran two iterations (431, then 386 violations)
and stopped with DRT-1231 on ``carrier[1].buffer/write_address[6]`` (SI) and
``carrier[6].feeder/middle_data[31]`` (D), whose nets the pass had not touched. The fallback in the same
session, every signal wire removed and routed again along the guides, ended after 30 iterations with the
same 386 violations (383 metal spacing on M1 and M2 between clock nets and the supply rails), so the pass
was not taken and the routed database went on unchanged. The top's ``signoff run --record`` on it:

::

   SIGNOFF FAIL saimaa_sdm (not signed off): 27 passed; failed: slack, clocks
   fail hold/func/FF: -5.4 ps, scan_in[34] to ingress/ingress_data[19]/SI; 1 of 8,555 endpoints
   fail slew/func/TT: 68.16 ps (at most 60), carrier[2].feeder/feed_data[12]/CLK; 1 of 3,923 pins
   setup slack +27.4 ps
   ir: VDD 1.38% (9.64 mV), VSS 1.57% (11.0 mV), against 2%
   power 243.06 mW, wire 272,027 um, DRC passed; 34 minutes at -j 8

The IR drop is closed: VSS fell from 2.07% to 1.57%, against the analysis's 1.37% (the analysis spreads the
logic's power by area, the sign-off by the workload). Setup rose from +0.32 ps to +27.4 ps with the new
routing. The two misses are what the ECO pass had repaired.

The ECO stage
-------------

The stage now runs a pass again in a new session when the router stops with DRT-1231, with the nets on the
named pins unrouted as well as the touched ones, twice, and then once with every signal wire removed
(commit 1f79323). ``make signoff`` at 1f79323 kept every stage up to the routed top, since their inputs had
not changed, and ran the ECO stage again:

::

   routed and extracted       setup +27.4 ps, hold -3.4 ps, 1 clock pin over 55 ps at SS
   pass 1                     13 hold buffers, clock leaf BUFx12f to BUFx16f, 1 sink on a buffer of its own,
                              16 cells, 31 nets touched
     first session            incremental route: 431, then 386 violations, stopped by DRT-1231 on the same
                              two pins as in attempt 1
     retry, new session       those two nets unrouted too: 431, 386, 3, 3, 0 violations; 0 after routing
   pass 1, extracted          setup +26.7 ps, hold -7.6 ps, no clock pin over
   result                     the routed database (hold -3.4 ps scores above -7.6 ps)

This is the first time that the stage's incremental route completed on the top. The pass repaired both of
the sign-off's misses, but the buffer of its own that the clock fix gave ``carrier[2].feeder/feed_data[12]``
delays that register's clock, and its D input then missed hold by 7.6 ps (the only endpoint under 11 ps at
FF). The hold repair had timed that clock buffer's net without wires. The stage is configured for one pass,
so the routed database went on. A second pass on pass 1's database was started by hand beside the top's
sign-off run to see whether it closes that endpoint (4 hold violations found, 7 cells); it was killed
when the machine ran out of memory, so that is not shown.

Result
------

``make signoff`` at 1f79323 (``build/logs`` of the run):

::

   tile flow                 every stage kept (built in attempt 1 at 71d39df, inputs unchanged)
   tile signoff --record     SIGNOFF PASS, 27 checks, 25 minutes at -j 4 beside the top's flow
   top flow                  placement to route kept; ECO stage 54 minutes (above); final stage and GDS
   top signoff --record      SIGNOFF FAIL, 27 passed, failed slack and clocks, 33 minutes at -j 8
   own checks                four-state, scan shift of both levels, loop paths, SLVT share, floorplan: PASS
                             flat timing: FAIL (SS func setup, below)
   views                     make views PASS, 29 files and the manifest, 13 minutes at 4 threads

The tile's ``signoff run --release`` at 1f79323 gave SIGNOFF PASS, 28 checks, beside the ECO stage. The
record's own commits landed while the run's own checks and views ran, so ``make views`` and the loop report
(``runs/loop_paths.rpt``) name commit 3519524; the commits after 1f79323 changed only records, documents and
``signoff/pending``, none of which is an input of a flow stage or a view.

The top's database is the one that attempt 1 signed off, and the sign-off run repeated its figures:

::

   fail hold/func/FF    -5.4 ps (-0.6 ps at TT), scan_in[34] to ingress/ingress_data[19]/SI, 1 of 8,555 endpoints
   fail slew/func/TT    68.16 ps against 60 ps, carrier[2].feeder/feed_data[12]/CLK, 1 of 3,923 clock pins
   setup                +27.4 ps
   ir                   VDD 1.38% (9.64 mV at carrier[4].sram), VSS 1.57% (11.0 mV at carrier[0].sram), against 2%
   power                243.06 mW, each tile at the 22.92 mW of its own run
   cells, wire          35,947 placed, 4,949.4 um2 of own cells, 272,027 um, 319,739 vias
   drc                  passed on 227 of 1,134 windows; LVS by tracing metal to the cells' pins

With the denser M7 straps the worst drop moved from the tiles to the SRAMs at the west edge. The tile's own
drop in the same run (0.44% VDD, 0.43% VSS) adds up to 1.82% and 2.00% against the 3% limit.

The project's own checks on the final netlists:

::

   flat timing    SS func setup -2.9 ps, carrier[6].feeder/feed_data[12] to carrier[6].tile/feed_data_q[12]
                  (1 endpoint), hold +18.6 ps; FF func hold +1.0 ps; SS and FF shift met;
                  24,915 of 24,915 registers clocked in each
   loop paths     PASS, worst +53.5 ps of 385 endpoints at SS, no exception
   scan shift     tile and top PASS
   four-state     PASS, 599 clocks
   SLVT share     PASS on both levels
   floorplan      tile all passed; top 90 of 90

The flat-timing miss is a feed path into a tile, which sign-off times against the tile's slow view and
passes. It is listed in ``signoff/pending`` beside the two sign-off misses. Not run: the top's ``signoff run
--release``, since its sign-off fails, so release 1.0 goes out from this database without sign-off.
