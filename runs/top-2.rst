top-2: the top against the routed tile's views, to detailed routing
===================================================================

The top with the views of run tile-4 (LEF abstract, slow, typical and fast Liberty, mean register latency
205.8 ps at SS), from synthesis to detailed routing, 8 threads. Three attempts stopped before a routed
database; each fix went into the next one.

Placement. With the real outline the die is 624.240 x 177.390 um. Before the repair in the placement hook
the worst path was the modulator's input stage and loop (-32.4 ps; -176 ps in the first attempt, whose
placement spread the loop across its fence), and after it 0 ps. The top's own chain ends fell 600 um from
their ports (``scan_out[32]`` -19 ps after repair): the chains now fold back west.

::

   die 624.240 x 177.390 um, core 619.920 x 173.070 um
   cells 31074 (flops 3923, clock gates 83), 25.4% SLVT
   wns max -32.4 before the placement repair, 0.00 after

Clock tree. The tiles' mean lead over the top's registers was 174 ps against the tile's 205.8 ps, so two
BUFx12f stages went ahead of every tap (lead 204.9 ps after). Setup after the repair +0.8 ps, hold met
after the hold repair. Verilator and Icarus refused the clock-tree netlist, because the hooks named each
trunk buffer like its net; the nets are now ``clknet_*``.

Detailed routing. The first pass stalled on five nets of one SRAM (``carrier[2].sram``), in workers
around x 24 to 28 um, and printed no progress in 30 minutes:

::

   [ERROR DRT-0255] Maze Route cannot find path of net carrier\[2\].sram/net8197 in worker of routeBox
   ( 23940 151620 ) ( 27930 155610 ).
   Failed to find a path between pin carrier\[2\].sram/memory/wd_in[19] and source aps:
   ( 429 733 2 ) (Idx) / ( 25497 147630 ) (coords)

A 32-bit register group had been placed in the gap in front of that SRAM's pins, so soft placement
blockages now keep logic out of every SRAM's pin gap (316 cells there afterwards, 312 of them taps). The
router still stalled at the same pins, and moving the M7 straps by 2 um in a side run changed nothing. The
cause was the orientation: the SRAMs' pin centres lie on the M4 grid (0.012 + k 0.048 um) when the macro is
mirrored about y, and the north row, turned half way so that its clock pins face the logic, had every signal
pin half a pitch between two tracks. That row now stands 0.024 um lower, and the floorplan check counts
pins off the M4 tracks. Why only one of the four turned SRAMs stalled the router was not found.

The fourth attempt routed past the SRAMs without an error, but its first pass was very slow: 17 minutes
for the first tenth at 8 threads, and 13 minutes 25 seconds at 12 threads in the fifth (the tile's whole
first pass took under 7 minutes at 8). The router's shape counts gave the cause: 7.2 million M1, 1.5
million M2 and 1.0 million M3 shapes, against 0.75 million, 27,000 and 19,000 in the tile. Every tile copy
carried the abstract's 1.2 million wire rectangles as obstructions. The abstract now has one obstruction a
layer below M6 and keeps M6's shapes (309 rectangles in all), and the reserved tracks stay open. The fifth
attempt still read the old abstract, because the top's synthesis database carries the libraries it was
built with.

The sixth attempt started from synthesis with the simplified abstract. Its placement came out 333 ps
short on the modulator's loop before the placement repair (-18 ps after), and its clock-tree stage ended at
-163 ps (55 endpoints, all in the modulator). From the same RTL the third attempt had placed at -32.4 ps
and the fourth at -128 ps before repair. The modulator's fence is only 40% full, and how far the placer
spreads the loop decides its slack. Global routing then ran all 30 of its overflow iterations (two to
three minutes each) and stopped with congestion:

::

   M2   858435  302559  35.25%  2 / 1 /  87
   M3  1060868  371797  35.05%  1 / 2 / 101
   M4   816642  239458  29.32%  2 / 1 / 111
   M5   815443  154319  18.92%  1 / 2 / 135
   M6  1007531  104392  10.36%  2 / 0 / 119
   M7  1569291   65822   4.19%  1 / 2 / 161
   Total overflow 714, wire length 821,189 um
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 662 congested regions, 591 lie at x 550 to 620 um, in the modulator's fence, and their nets are the
modulator's carry-save trees and table lookups. Attempts 2 to 5 passed global routing without overflow,
with the old abstract and other placements; which of the two made the difference was not separated. Both problems lead back to the modulator's placement in its fence.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Start
     - Placed WNS before / after repair (ps)
     - After the tree (ps)
     - Stop
   * - 1
     - synthesis
     - -176 / -19 (``scan_out[32]``)
     - not reached
     - stopped to fold the chains
   * - 2
     - placement
     - not recorded
     - -5.3 (``out_bits[3]``)
     - detailed routing stalled at one SRAM's pins
   * - 3
     - floorplan
     - -32.4 / 0
     - +0.8
     - detailed routing stalled at the same pins
   * - 4
     - floorplan
     - -128 / 0
     - not recorded
     - detailed routing too slow (abstract of 1.2 million rectangles)
   * - 5
     - floorplan
     - not recorded
     - -29.1 (``sum_tree``)
     - detailed routing too slow (old abstract still in the synthesis database)
   * - 6
     - synthesis
     - -333 / -18
     - -163
     - global routing congestion in the modulator's fence (overflow 714)
