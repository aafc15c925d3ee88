tile-4: the tile to GDS and views at the 128-entry depth
=======================================================

The tile from synthesis to GDS, LEF abstract and timing views (slow, typical and fast, one session each),
then a whole ``signoff run``, at the inputs of commit 8883eff. 8 threads, 42 minutes to GDS, of which 25 in
detailed routing.

.. image:: sdm_tile_routed.png

A first attempt at this depth was stopped in detailed routing. Its reports showed 496 slew misses of up to
745 ps in the mixer and interpolator multipliers, which the placement repair had never seen:

::

   mixer/sample[0].in_phase_multiplier/_2604_/A  320.00  745.57 -425.57 (VIOLATED)
   driver mixer/sample[0].in_phase_multiplier/_1799_ INVx1_ASAP7_75t_L, 50 loads
   input  net4, driven by mixer/sample[0].in_phase_multiplier/_1776__5 TIELOx1_ASAP7_75t_L, 83 loads

Each multiplier is a kept module, and its ``negate`` port was tied off by the parent, so the constant never
reached the logic inside. ``negate`` became the parameter ``NEGATE``. Synthesis then gave 41,274 cells
(42,234 before), and the rerun had no slew, capacitance or fanout miss at any stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Area (um²)
   * - placement
     - 12.5
     - 1.9
     - 39,787
     - 4,950
   * - clock tree, after the repair in the hook
     - -2.2 (flow, at global route)
     - 10.0
     - 40,845
     - 5,091
   * - final (flow report)
     - 7.3
     - 6.3
     - 40,845
     - 5,091
   * - ``signoff run``
     - 25.0
     - 7.1
     - 41,274 synthesized
     - 5,057

::

   die 120.096 x 79.968 um (9,603.8 um2), core 117.936 x 77.760 um, 54.0% after placement
   global route: 0 overflow, M2 47%, M3 29%, M4 10%, M5 1.7%, M6 0.09%
   detailed route: 0 violations after 3 optimization passes, 0 antenna violations
   cells 39,689 after routing: LVT 30,917, SLVT 8,772 (22.1%)
   clock: mean register latency 205.8 ps slow, 155.1 ps typical, 126.4 ps fast; 24 delay buffers
   balance the 20 clock gates' subtrees against the ungated registers

``signoff run signoff/sdm_tile.toml`` passed every check it ran except those still listed in
``signoff/pending`` from before, which it reported as no longer failing: gatesim, equivalence, RTL against
netlist, structure, crossings, grid, routing, antennas, power, IR, DRC, LVS, corners, parasitics, slack,
clocks and electrical. Mutants passed (3 control survivors in ``sdm_tile_control``). Its notes: the kit has no
antenna rules and no LVS deck, so the metal was traced to the cell pins, DRC ran on 36 of 104 windows, and
equivalence was compared with ``scan_en`` at 0. The pending rows were removed, and the run repeated with
``--record``.

The setup skew that the flow reports (207 ps) is between the clock gates' own clock pins and the registers,
which is how a gated tree is built. The clock gates' enables met timing.
