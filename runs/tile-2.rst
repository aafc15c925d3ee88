tile-2: the tile through routing
================================

The whole tile flow at ``SINE_DEPTH`` 256, from synthesis to the LEF abstract and the timing views, on the
RTL of that time.

.. image:: sdm_tile_routed.png

::

   synthesis: 45,560 cells (4,169 buffers), 5,421 um2, 2,627 flops, 20 clock gates
   floorplan: die 125.550 x 83.488 um, 56.00% utilization
   placement: wns max 0.00, worst functional path +56.6 ps
   clock tree: mean arrival 262 ps at SS, 152 ps at FF; 551 hold buffers
   global route: no overflow, M6 capacity reduced by 33.3%, M6 usage 2%
   detailed route: 0 violations after 52 min 33 s (12.9 GB)
   finish report_wns: wns max -2.66, tns max -10.00
   clk period_min = 891.56 fmax = 1121.63

The worst setup path of the final report starts at ``scan_en``, which the flow leaves free so that shift paths
get hold repair, and which sign-off holds at 0 in ``func``. The worst register path is -0.46 ps
(``nco/phase[0]`` to ``sine_table/cosine[8]``), and one hold miss of -2.66 ps lies on ``scan_in[3]``. The
figures come from the flow's own report, which reads the SPEF once for both corners, and are not sign-off
figures. The nets that the scan script created had names that the SPEF reader did not match (72
``STA-1650`` warnings); the script was fixed after this run.

The abstract needed ``-bloat_factor 0``: with the default bloat, 144 obstruction rectangles closed the
reserved M6 stripes. With it, none lie over the stripes and no signal wire of the tile uses a reserved track.

This run is superseded by the 128-entry depth and was not signed off.
