tile-3: placement at the 128-entry depth
========================================

The tile at ``SINE_DEPTH`` 128, through detailed placement, after the depth was set to the value nearest the
planned size (see :doc:`sine-depth`).

::

   die 121.824 x 81.056 um, core 119.664 x 78.840 um
   cells 39647 (flops 2623, clock gates 20), cell area 5106.6 um2, utilization 54.1%
   threshold voltage: LVT 31009, SLVT 8638 (21.8%), RVT 0
   wns max 0.00
   tns max 0.00

``scripts/check_floorplan_tile.tcl`` passed every item on this database (outline 1.5030, 56.01% at the
floorplan, 423 of 1267 M6 tracks reserved, four chains of 655 to 656 flops, no flop off the chains), and
``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing.
