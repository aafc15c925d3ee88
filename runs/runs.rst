Runs
====

Each row is one flow run. Timing is the flow's own report at SS with 5% OCV and 27 ps setup uncertainty, not
a sign-off figure. Hold is at FF. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Depth
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
   * - tile-1
     - ``sdm_tile``
     - 256
     - placement
     - -4.4
     - -4.7
     - not run
     - not run
     - not run
     - 41,252
     - 5,262
   * - tile-2
     - ``sdm_tile``
     - 256
     - detailed route, abstract
     - -2.66
     - -10
     - -2.66
     - 0
     - 0
     - 45,560 (synthesis)
     - 5,421 (synthesis)
   * - tile-3
     - ``sdm_tile``
     - 128
     - placement
     - 0.00
     - 0
     - not run
     - not run
     - not run
     - 39,647
     - 5,107
   * - top-1
     - ``saimaa_sdm``
     - 128
     - clock tree trial (placeholder tile views)
     - -52 placed, -3.7 after the tree
     - not recorded
     - -17
     - 0
     - not run
     - 31,411 placed
     - not recorded

Records
-------

.. toctree::

   tile-1
   tile-2
   tile-3
   top-1
   sine-depth
   mutants

Own checks seen failing
-----------------------

``scripts/fourstate.sh`` was run on a copy of the RTL whose egress valid register had lost its reset and held
its value: it reported ``FOURSTATE FAIL: 128 unknown control outputs`` and exited 1. On the RTL it reports
``FOURSTATE PASS: 599 clocks without an unknown control output``. The floorplan checks were seen failing on a
tile configuration with ``MAX_ROUTING_LAYER = M7`` and 3 reserved tracks of 12 (2 failures), a tile database
with one M6 stripe and one scan connection removed (5 failures), and a top with one south tile and one SRAM
in R0 and ``MAX_ROUTING_LAYER = M8`` (6 failures).
