area-1: trials for the smaller tile outline and die
===================================================

Trials of the tile mapped with every cell size and of the die derived from it, judged at placement, after the
clock tree and at global route, before the clean build of run signoff-10. Each ran at 8 threads from a clone
of the commit named, with its own build folder. Timing is the flow's own report at SS, hold at FF.

Tile
----

Release 1.4's tile was mapped with x1 as the smallest size (4,942 um² of cells, outline 120.096 x 79.968 um).
With the sizes below x1 free in synthesis and both threshold voltages offered to ABC (commit 66c7048), the
cells took 4,002 um² and the outline came to 108.864 x 72.416 um, but ABC took SLVT cells as freely as LVT
ones of the same area:

::

   cells 37639 (flops 2623, clock gates 20), cell area 4047.1 um2, utilization 54.0%
   threshold voltage: LVT 23510, SLVT 14129 (37.5%), RVT 0

That is above the limit of 35%. With ABC given the LVT cells only (``SYNTH_DONT_USE``, commit f581c0e), the
repairs swap SLVT in where a path needs it. The floorplan's repair found no setup miss, placement read
-27.1 ps with ideal clocks in all-LVT cells, and the tree's repair closed it with 82 threshold-voltage swaps
and 19 upsized cells. The routed tile held 309 SLVT cells of 40,191 (0.8%).

.. list-table::
   :header-rows: 1

   * - Stage
     - x1 smallest (release 1.4)
     - every size, LVT and SLVT
     - every size, LVT only
   * - synthesized cells (um²)
     - 4,942
     - 4,002
     - 3,987
   * - outline (um)
     - 120.096 x 79.968
     - 108.864 x 72.416
     - 108.486 x 72.416
   * - SLVT at placement
     - 22.5%
     - 37.5%
     - 0%
   * - setup after the tree's repair (ps)
     - +0.2
     - +12.1
     - +10.5
   * - hold after the tree's repair (ps)
     - +10.0
     - +10.0
     - +10.0
   * - setup, hold after the global route's repair (ps)
     - 
     - not run
     - +10.1, +10.0
   * - global route overflow
     - 0
     - 0
     - 0
   * - detailed route violations
     - 0
     - stopped
     - 0
   * - setup in the final report (ps)
     - 
     - not run
     - +25.1

The trial tile's global route used M2 to 50.6% and M6 to 0.28% of their capacity (release 1.4: 47.4% and
0.09%), with no overflow on any layer. The tile's own routing barely reaches M6, so the third of the M6
tracks over the mixer and the sine table left to the top costs the tile nothing here.

Power recovery after the tree
-----------------------------

The tree stage ran twice from the same placed database of the LVT-only trial, with the recovery and without
it (``TILE_RECOVERY_CELLS`` empty). Power is ``scripts/power_estimate.tcl`` at TT with placement parasitics,
the registers' activity taken from release 1.4's tile sign-off run and propagated through the new logic
(``ANNOTATE=registers``), since the combinational net names of a new synthesis differ. That estimate is
about twice sign-off's figure and serves only to compare the two.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Cells downsized
     - Slew repair
     - Setup repair
     - Hold buffers
     - Estimate (mW)
   * - with the recovery
     - 31,197
     - 1,075 buffers, 225 resized
     - 101 resized (82 VT), +10.5 ps
     - 711
     - 40.41
   * - without
     - 0
     - none needed
     - 25 resized (21 VT), +10.1 ps
     - 689
     - 41.40

The recovery still takes 1.0 mW (2.4%) off the estimate, so it stays.

Top
---

Both trials used the placeholder tile views at 108.864 x 72.416 um (commit f92a85c), so their timing into
and out of the tiles is the placeholder's, while the modulator's loop paths are its own. Release 1.4's region
for the modulator was 51.84 um wide. At the new die height a region of the same area can be 34.56 um wide and
about 136 um tall.

.. list-table::
   :header-rows: 1

   * - Figure
     - 51.84 um region
     - 34.56 um region
   * - die (um)
     - 579.312 x 162.270 (94,005 um²)
     - 562.032 x 162.270 (91,201 um²)
   * - region
     - 51.84 x 90.72 um
     - 34.56 x 135.81 um
   * - worst setup at placement, ideal clocks (ps)
     - +0.5, ``decision_select[1]`` to ``out_bits[3]``
     - +1.8, ``east_reset`` to the modulator
   * - setup after the tree's repair (ps)
     - +20.2
     - +11.0
   * - hold buffers of the tree's repair
     - 86, ending at -23.4 ps
     - 5,759, ending at +15.0 ps
   * - setup after the global route's repair (ps)
     - +17.0, ``carrier[7].buffer/hold`` from an input
     - +19.5, ``modulator/out_bits[3]``
   * - hold after the global route's repair (ps)
     - +15.0
     - +15.0
   * - global route overflow
     - 0
     - 0
   * - wire length at global route (um)
     - 342,300
     - 339,286

The narrow region was taken. The tree's hold repair behaved differently in the two: it stopped on SRAM address
pins after 86 buffers in the wide one, as in release 1.4 (56 buffers, -19.2 ps), and reported 5,759
insertions in the narrow one. Yet the databases after the tree hold 2,519 and 2,574 cells named as hold
buffers, and 2,765 and 2,728 after global route, so the reported figure does not count the cells that stay.
This was not looked into further.

The first build with the real tile views and the narrow region (commit 6e74192) stopped in detailed
placement:

::

   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [INFO DPL-0035]  wire5745
   ...
   [ERROR DPL-0036] Detailed placement failed.

The nine are repair buffers on one scan link, from ``carrier[7].buffer/hold_data[3]`` at the SRAM bank
(x = 61 um, y = 41 um) to ``modulator/input_stage/gained[2][21]`` SI (x = 525 um, y = 21 um), placed along the
straight line over the south tiles, where there are no rows. The top's chains were cut into bands by height
over the whole core. The taller region put the modulator's lower third level with the bank's lower flops, so
one band held no spine flop, and the chain went from the bank to the modulator in one link. Each chain now
takes its band in each of the west region, the spine and the east region (commit c381855), so it crosses
between regions only through the spine. The trial that used the placeholder views had passed detailed
placement with the old chains by chance of placement.

A trial of commit c381855 with the LVT-only trial tile's views then ran ahead of the clean build, to the
ECO's second pass:

::

   after the tree's repair       setup +18.6 ps, hold +15.0 ps
   after global route's repair   setup +20.3 ps (modulator/decision_select[4]), hold +15.0 ps, no overflow
   routed, extracted             setup 22.7 hold 4.7 slew 3 capacitance 0 clock_pins 0
   ECO pass 1                    189 cells new or resized, 146 wires removed for them
                                 wires of 683 more nets removed, along their own pins across a gcell line
                                 detailed route 49 minutes, 0 violations, no DRT-1231
                                 setup 15.0 hold 4.8 slew 0 capacitance 0 clock_pins 0

It was stopped in the second pass, to leave the machine to the clean build. Not run here: sign-off on
either level.
