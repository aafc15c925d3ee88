top-1: the top placed against placeholder tile views
====================================================

The top at ``SINE_DEPTH`` 128 through placement and one clock-tree trial, with a placeholder tile of the
planned 97.2 x 64.8 um outline (LEF and Liberty written by ``flow/saimaa_sdm/tile_placeholder.tcl``), because
no tile abstract at this depth existed yet. Every timing figure rests on placement parasitics and on the
placeholder's arcs, so all are estimates.

.. image:: saimaa_sdm_placed.png

::

   die 532.656 x 147.150 um, spine 9.76 um, channels 4.32 um
   modulator fence 51.84 x 91.5 um, exclusive, about 13,000 cells (1,892 um2)
   global route at placement: 0 overflow, 9.8% usage
   setup at SS after placement, ideal clocks: -52 ps, modulator loop only (out_bits[3:1])
   after the clock tree and repair: setup -3.7 ps (modulator/out_bits[3]); hold -17 ps at 5 tile feed pins

The densest cut of the spine (east of column 0) used 112 of 271 M2 tracks, 100 of 203 M4 and 69 of 152 M6,
so the spine is not short of tracks, and the router placed only about one net on the reserved M6 tracks over
the tiles. The plan expected the long buses there; they stay in the spine while it has room.

The modulator's loop is the only path that misses after placement, as the plan's known risks expected. It
takes no multicycle path and no extra stage. After the tree it misses by 3.7 ps, and the hold misses at the
tile feed pins follow from the placeholder's assumed 220 ps clock latency against the tree's 112 to 257 ps.
Both need the real tile views before they can be judged.

``scripts/check_floorplan_top.tcl`` passed 80 of 80 items, and ``signoff run --early`` gave SIGNOFF PARTIAL
with lock, placement, sdc, constrained and exceptions passing. The top's own four scan chains are not swapped
or stitched yet, and the tile chains are not yet joined to the top's scan ports. Routing was not run.
