Integration
===========

``saimaa_sdm`` is delivered as one hard macro for the ASAP7 kit. It holds eight hardened ``sdm_tile``
instances, eight ``fakeram7_256x32`` SRAMs and its own logic, routes signals on M1 to M7 and carries its
power mesh on M8 and M9. The line card places eight of these macros, one for each fiber. What the macro does
at its ports is given in the saimaa-sdm specification and in the interface chapter.

The figures below come from run signoff-12 (commit a0f1e28), the database of release 1.7, signed off on
both levels, where this document names that run. The tile's layout is that of release 1.5, built in run
signoff-11 from unchanged inputs and signed off again in run signoff-12. Figures that name another run or
release were not measured again. Power and IR drop were measured on the sustained workload of 12,800
clocks. Release 1.7 changes the top's own logic, not the pins, their edges, their layers or their positions.

Views
-----

``make views`` writes the views into ``build/views/`` from the final databases of both levels. It fails
when an input is missing, when a file derived from a database is older than the database, or when any step
fails. ``make signoff`` builds every level from a clean checkout, runs the sign-off command on each and
ends with ``make views``. In run signoff-12 ``make views`` took 13 minutes at 4 threads, most of it
in its openroad sessions.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``saimaa_sdm.gds``
     - layout of the top, with the tile's layout merged in
     - flow, final stage of the top
   * - ``sdm_tile.gds``
     - layout of the tile
     - flow, final stage of the tile
   * - ``saimaa_sdm.lef``
     - abstract of the top: pins, obstructions on M1 to M7, M8 and M9 straps as supply pins
     - ``scripts/views_abstract.tcl``
   * - ``sdm_tile.lef``
     - abstract of the tile, with the top's reserved M6 tracks open
     - flow, tile abstract stage
   * - ``saimaa_sdm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the top at SS, TT and FF, functional mode
     - ``scripts/views_liberty.tcl``
   * - ``sdm_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the tile at SS, TT and FF, functional mode
     - flow, tile abstract stage
   * - ``saimaa_sdm.v``
     - netlist of the top, followed by the module ``sdm_tile``
     - flow, final stages
   * - ``sdm_tile.v``
     - netlist of the tile
     - flow, final stage of the tile
   * - ``saimaa_sdm.spef``, ``sdm_tile.spef``
     - parasitics of each level's own nets
     - flow, final stages
   * - ``NAME.MODE.CORNER.sdc``
     - constraints of each level, mode (``func``, ``shift``) and corner (``slow``, ``typical``, ``fast``)
     - ``scripts/views_constraints.tcl``, ``scripts/views_sdc.tcl``
   * - ``saimaa_sdm_pins.rst``, ``sdm_tile_pins.rst``
     - pin tables of both levels
     - ``scripts/views_pins.tcl``
   * - ``loop_paths.rpt``
     - the modulator's loop paths at SS, with the check that no exception covers them
     - ``scripts/loop_report.tcl`` (``make loop-report``)
   * - ``MANIFEST``
     - every file with its stage, source, checksum and the commit, and the notes on estimates
     - ``scripts/views_manifest.py``

The abstract of the top is OpenROAD's ``write_abstract_lef`` with two changes. The supply pins are written
again from the nets' M8 and M9 straps, because the abstract writer gives only the M9 straps as pins and
obstructs the M8 straps. The obstructions keep the routing layers up to M7 and leave out the implant
layers.

The timing models are written with ``write_timing_model``, one openroad session for each corner, because a
session with several corners gives the fast view the slow clock-to-output. They are written without port
drivers, because the model would count a port's driving cell into every arc from that port. On the tile, a
BUFx2 driver on the clock moves the mean arrival at the registers from 205.8 ps to 242.4 ps at SS (run
tile-4's database). The clock insertion delay is inside the arcs. There is no model of the shift mode.

The models give each input's setup and hold as scalars, taken with an ideal edge at the pin, so every input
but the clocks carries a ``max_transition`` of 100 ps (views built after release 1.1; the release's views
have no input slew limit, and the parent should hold 100 ps there too), and the parent must keep its slew there. The tile's
flow view has the same limit: without it the top drove one tile input over 410 um from one buffer, 762 ps at
the pin, which the view neither flagged nor timed, and flat timing missed setup there by 2.9 ps while the
view passed it (run signoff-2's database).

The flow extracts one parasitic corner, with the kit's one set of extraction rules, and uses it at every
timing corner. Each tile instance takes ``sdm_tile.spef``.

The constraint files need no sign-off installation. The committed constraints give port delays against a
reference register near the mean clock arrival, through a helper of the sign-off command. The view files
give the same budgets as plain numbers against the clock port: an input delay is its budget plus the mean
arrival and an output delay its budget less it. The ``-max`` values count from the mean late arrival and the
``-min`` values from the mean early arrival, as a reference register at the mean would, so each file holds
at its own corner only. ``make views`` reads every file at SS and FF on the final database with no helper
loaded, and fails when the worst setup or hold slack of the design or of any port differs from the
committed constraints by more than the reference register's own offset from the mean plus 0.5 ps.

Outline and pins
----------------

The top's die is 561.654 x 162.270 um (91,140 um²) with its origin at the lower left corner, and its core
runs from (2.160, 2.160) to (559.494, 160.110) um (final database of run signoff-12). The tile is
108.486 x 72.416 um (7,856.1 um², run signoff-12). Signal pins sit on the die edge: 0.240 x 0.024 um on M4 on the west and
east edges, and 0.032 x 0.320 um on M7 on the north edge. The south edge has no pins.

The table below is generated from the final database of run signoff-12 by ``scripts/views_pins.tcl``, which
``make views`` runs to write ``build/views/saimaa_sdm_pins.rst``, and is copied here unchanged. Order counts
the groups of each edge from its south or west end. From and To give the centres of the first and last
pins of a group along the edge, y on the west and east edges and x on the north edge. A bus written
``[first:last]`` has its pins in that order along the edge.

.. Generated by scripts/views_pins.tcl from the final database of saimaa_sdm; do not edit.

.. list-table:: Signal pins of saimaa_sdm
   :header-rows: 1

   * - Order
     - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Interleaved with
   * - 1
     - ``pclk``
     - west
     - M4
     - 55.260
     - 55.260
     -
   * - 2
     - ``presetn``
     - west
     - M4
     - 55.548
     - 55.548
     -
   * - 3
     - ``apb_paddr[0:11]``
     - west
     - M4
     - 55.836
     - 59.004
     -
   * - 4
     - ``apb_penable``
     - west
     - M4
     - 59.292
     - 59.292
     -
   * - 5
     - ``apb_prdata[0:31]``
     - west
     - M4
     - 59.580
     - 68.508
     -
   * - 6
     - ``apb_pready``
     - west
     - M4
     - 68.796
     - 68.796
     -
   * - 7
     - ``apb_psel``
     - west
     - M4
     - 69.084
     - 69.084
     -
   * - 8
     - ``apb_pslverr``
     - west
     - M4
     - 69.372
     - 69.372
     -
   * - 9
     - ``apb_pwdata[0:31]``
     - west
     - M4
     - 69.660
     - 78.588
     -
   * - 10
     - ``apb_pwrite``
     - west
     - M4
     - 78.876
     - 78.876
     -
   * - 11
     - ``clk``
     - west
     - M4
     - 79.452
     - 79.452
     -
   * - 12
     - ``rst_n``
     - west
     - M4
     - 80.028
     - 80.028
     -
   * - 13
     - ``in_data[0:31]``
     - west
     - M4
     - 80.316
     - 89.244
     -
   * - 14
     - ``in_ready``
     - west
     - M4
     - 89.532
     - 89.532
     -
   * - 15
     - ``in_tag[0:2]``
     - west
     - M4
     - 89.820
     - 90.396
     -
   * - 16
     - ``in_valid``
     - west
     - M4
     - 90.684
     - 90.684
     -
   * - 1
     - ``scan_en``
     - north
     - M7
     - 6.160
     - 6.160
     -
   * - 2
     - ``test_mode``
     - north
     - M7
     - 11.856
     - 11.856
     -
   * - 3
     - ``scan_in[32:35]``
     - north
     - M7
     - 17.552
     - 51.856
     - ``scan_out``
   * - 4
     - ``scan_out[32:35]``
     - north
     - M7
     - 23.312
     - 57.552
     - ``scan_in``
   * - 5
     - ``scan_in[0:31]``
     - north
     - M7
     - 70.096
     - 503.440
     - ``scan_out``
   * - 6
     - ``scan_out[0:31]``
     - north
     - M7
     - 76.816
     - 510.160
     - ``scan_in``
   * - 1
     - ``out_bits[0:3]``
     - east
     - M4
     - 78.876
     - 79.740
     -
   * - 2
     - ``out_valid``
     - east
     - M4
     - 80.028
     - 80.028
     -

Routing over the macro
----------------------

The macro routes its signals and its lower power grid on M1 to M7, and its abstract obstructs those layers
with the routed shapes, merged with spacing. The parent routes nothing over the macro on M1 to M7, even in
the gaps between the merged shapes, since the macro's timing and DRC were checked without the parent's
wires. Signals enter at the edge pins on the pin's own layer.

M8 and M9 carry the macro's power mesh over the whole die. The M8 straps are horizontal, 1.92 um wide, with
one strap of each net every 6 um and VSS 3 um above VDD. The M9 straps are vertical, 1.92 um wide, with VDD
at x = 10 + 12k um and VSS at x = 16 + 12k um. Both layers are the supply pins in the abstract (46 of each net on
M9 and 26 of each on M8). Below them, vertical M7 straps 0.544 um wide, one of each net every
5.4 um, feed the tiles' M6 supply straps and the cells' M6 straps. The parent connects its supply to the M9
straps from above and routes no signal on M8 or M9 over the macro.

Supplies
--------

The macro has one supply pair, ``VDD`` and ``VSS``. The sign-off's IR-drop run of the top assumes a bump
array of 30 um pitch whose columns alternate between VDD and VSS. Each bump lands on the M9 strap of its
net below a 16 um pad, which the run takes as three points 6 um apart along the column.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Bump centres (y, um)
     - Points
   * - VDD
     - 10, 70, ... 550 (10 columns)
     - 12, 42, ... 132 (5 rows)
     - 150
   * - VSS
     - 40, 100, ... 520 (9 columns)
     - 12, 42, ... 132 (5 rows)
     - 135

The points stand in the ``[power]`` table of ``signoff/saimaa_sdm.toml`` and are written by
``scripts/bumps.py`` from the die and the bump pitch. Its rule is the table's: columns start on the first
VDD strap at 10 um and step by the pitch, the lowest point of the first row lies 6 um above the die's edge,
and a bump is kept while its pad lies inside the die. ``python3 scripts/bumps.py --die 561.654 162.27 --check
signoff/saimaa_sdm.toml`` compares the table with the rule, and ``--update`` writes it after a change of the
die. The rule leaves the die's north 24 um without a bump row, since a pad at y = 162 um would overhang the
edge. The parent's bumps must be at least this dense over the macro for the drops below to hold.

The static IR-drop limit of 3% per rail is shared out as 1.0% in the tile and 2.0% in the top, because the
drops of the two levels add (saimaa-sdm specification, Power). Each level's run takes ideal supplies at its
own pins, the tile at its M6 supply straps and the top at the bump points.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Worst point
     - Limit
     - Run
   * - top
     - VDD
     - 1.02% (7.11 mV)
     - ``carrier[4].tile``
     - 2.0%
     - signoff-12
   * - top
     - VSS
     - 1.21% (8.46 mV)
     - ``carrier[0].tile``
     - 2.0%
     - signoff-12
   * - tile
     - VDD
     - 0.41% (2.88 mV)
     - ``sine_table``
     - 1.0%
     - signoff-12
   * - tile
     - VSS
     - 0.39% (2.72 mV)
     - ``sine_table``
     - 1.0%
     - signoff-12

Added up, the drops are 1.43% on VDD and 1.60% on VSS against the 3% limit.

Power
-----

The figures are sign-off's, at TT, on the sustained workload of 12,800 clocks, with each tile counted at its
own run's figure and each SRAM at its Liberty pin power plus the 2 mW that the power set-up assumes for its
array. The macro draws 177.6 mW (run signoff-12), of which the eight tiles take 138.3 mW at 17.288 mW each.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 (mW)
     - Release 1.7 (mW)
   * - Clock network
     - 3.455
     - 3.613
   * - Registers
     - 3.718
     - 3.876
   * - Combinational
     - 11.460
     - 11.770
   * - Tiles
     - 167.56
     - 138.30
   * - SRAMs
     - 20.02
     - 20.02
   * - Total
     - 206.21
     - 177.58

The tile's power is 8.53 mW internal, 8.73 switching and 0.03 leakage (run signoff-12); with 0.8% SLVT cells
its leakage is a third of release 1.4's. The split by unit was taken on release 1.4 and not again: there the
macro's own logic drew 18.6 mW (the modulator 9.97 mW, the sum tree 3.11, the shared clock tree 2.04, the
feeders 1.19, the delay buffers 0.97 and the ingress 0.39), and the tile's mixer 8.04 mW, its CIC filters 4.50,
its interpolators 3.50 and its sine table 3.30. ``make power-report`` writes these tables from a build.

Each SRAM is clocked only in the cycles that read or write it (12% of cycles in the workload). Its Liberty
model charges 1.345 pJ to every clock edge, so an SRAM clocked in every cycle would draw about 2.7 mW more
than in the workload (a figure from the Liberty, not a run).

Sign-off's activity comes from a simulation without cell delays, so these figures hold no glitch power. A
delay-annotated replay of release 1.4's tile 0 over 1,024 clocks of the workload (``make glitch``, run
signoff-8) read
21.44 mW of switching and internal power without delays and 30.13 mW with them: glitching adds about
8.7 mW to each tile, 4.5 mW of it in the mixer's multipliers. It was not repeated on release 1.5's tile,
which is the tile of release 1.7. The chip's power budget should allow for it.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Mean arrival at SS, TT, FF
   * - ``clk``
     - ``clk``
     - 0.8889 ns
     - 10 ns
     - 581.2, 452.4, 380.3 ps
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - 199.3, 146.1, 116.3 ps

The mean arrival is the insertion delay from the clock port to the registers, averaged over the top's own
registers, with a BUFx2 driver on the clock port and the 5% OCV derates (``make views`` on the database of
run signoff-12; its sign-off run gives 581.2 ps at SS too). The top's registers are balanced against the
tiles' registers, whose mean latency is taken for the slew at each tile's clock pin; in run signoff-9 the
top's mean lay within about 4 ps of the mean over all registers of the macro, which was not measured again.
The registers at the ports are clocked within 27.6 ps of that mean at SS on ``clk``, against a bound of
44.4 ps, and within 51.6 ps on ``pclk``, against 500 ps (run signoff-12). Inside each tile the mean arrival is
243.3 ps at SS with the same driver (run signoff-12).

Port budgets count from the mean arrival, not from the clock port. An input's budget is the time after the
mean arrival at which its data may still change, and an output's budget the time before the next mean
arrival that the parent needs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
     - Input or output delay at the ``clk`` or ``pclk`` port, SS, max and min (``make views``, run signoff-12)
   * - ``in_valid``, ``in_tag``, ``in_data``
     - ``clk``
     - 400 ps input delay
     - 1021.8 and 540.5 ps
   * - ``in_ready``
     - ``clk``
     - 400 ps output delay
     - -221.8 and -540.5 ps
   * - ``out_valid``, ``out_bits``
     - ``clk``
     - 310 ps output delay
     - -311.8 and -540.5 ps
   * - ``apb_*`` inputs
     - ``pclk``
     - 4.0 ns input delay
     - 4218.3 and 180.2 ps
   * - ``apb_*`` outputs
     - ``pclk``
     - 4.0 ns output delay
     - 3781.7 and -180.2 ps

The budgets hold with a BUFx2 (LVT) driver at every input and 5 fF of load at every output (10 fF on the
APB ports). The scan ports on ``clk`` have 0.3 ns in ``func`` and 4.0 ns in ``shift``, and
the scan ports on ``pclk`` 4.0 ns in both. A parent that times the macro
through its timing models needs none of these numbers, since the models carry the insertion delay.

In ``shift`` mode ``scan_en`` is held at 1 on the scan registers' SE pins only, so that every register keeps
its clock arrival in OpenSTA (an ICG whose SE is held at 1 passes no edge there). All 3,230 registers on
``clk`` count (``make views``, run signoff-12), and the mean arrival is the same as in ``func``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles (56.9 ns)
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles (40 ns)

Both resets are active low, asserted asynchronously and released after two edges of their clock in a reset
synchronizer (saimaa-sdm specification, Resets). ``in_ready`` and ``out_valid`` fall as soon as ``rst_n``
falls. The constraints bound each reset input to its synchronizers by 888.9 ps and check no hold on it. With
``test_mode`` at 1 the synchronizers hold their outputs released.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Chain
     - Flip-flops
   * - 4t to 4t + 3, for t = 0 to 7
     - ``clk``
     - chains 0 to 3 of ``carrier[t].tile``
     - 655, 656, 656, 656
   * - 32 to 34
     - ``clk``
     - the top's chains
     - 1075, 1075, 1076
   * - 35
     - ``pclk``
     - the top's APB chain
     - 1117

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``scan_en`` is also the
test enable of every clock gate. Every flip-flop except the reset synchronizers' is on a chain. The scan
ports are on the north edge. A shift simulation through all 36 chains of the final netlists passed (run
signoff-12).

Estimates and checks not made
-----------------------------

The SRAM has a typical timing view only. The top's timing at SS and FF, and its slow and fast timing
models, rest on that view with 10% cell derates either way, so they are estimates.

DRC ran on sampled windows: 194 of 969 in the top and 36 of 88 in the tile (run signoff-12). LVS
was done by tracing the metal to the cells' pins, because the kit has no LVS deck. The kit has no antenna
rules, so antennas were not checked.

The top's GDS holds the SRAMs as empty cells, because the kit gives the SRAM an abstract and no layout. The
memory's layout must be placed in them before tape-out. Standard cells and vias that the top and the tile
share are written twice in the merged GDS with the same shapes. ``make views`` checks that every cell of the
tile's layout holds the same shapes in the top's GDS as in the tile's own.

The modulator's loop paths meet setup at SS with no exception: worst slack +30.9 ps over 385 endpoints, and
11 loop registers with a constant input (``make loop-report`` on the database of run signoff-12,
``runs/loop_paths.rpt``).
