tile-1: first placement of the tile
===================================

The first run of the tile flow on the full RTL (``SINE_DEPTH`` 256), through detailed placement, with scan
flops swapped in after the floorplan.

::

   die 123.498 x 82.350 um, core 121.338 x 80.190 um
   cells 41252 (flops 2399, clock gates 18), cell area 5262.3 um2, utilization 54.1%
   threshold voltage: LVT 30665, SLVT 10587 (25.7%), RVT 0
   wns max -4.37
       -4.4     23  path[1].cic/third_state[6]$_SDFF_PP0_/QN -> path[1].cic/upsampled[32]$_SDFF_PP0_/D

The only failing paths ran from the third CIC integrator's state through the closed-form sum of four samples
into the fourth integrator's input. The next run (:doc:`tile-2`), on the RTL of that time with no full-adder
mapping in synthesis, met timing after placement. A study of the RTL alone showed why the mapping matters: with
the stock full-adder mapping the 33-bit adders became ripple chains, with 1,331 ps of arrival against 570 ps.

An earlier attempt at the power grid of this run did not finish: ``pdn.tcl`` ran for 30 minutes and grew to
31 GB, with ``PDN-0110`` (no via between M5 and M6) and ``PDN-0200`` (floating M6 shape) warnings, before
it ended. Its cause was not recorded. The grid script that followed places the M6 straps in the open tracks
between the reserved stripes, and the grid step of this run took 10 s.
