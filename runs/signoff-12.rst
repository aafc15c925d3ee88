signoff-12: release 1.7, the realigned slot's delay and the snapshot assertion in scan shift
=============================================================================================

Release 1.6 (155b820) was simulated at the ports of ``saimaa_sdm`` against the interface and the
specification, and two faults were found in the top's own RTL. Run signoff-12 mends them, adds a test for
each to the bench, and takes the top through a new build from synthesis at the same limits. The tile's RTL,
constraints and flow are unchanged, and its stages were kept from run signoff-11.

RTL mends
---------

Each test was run on the RTL of 155b820 with the new testbench and vectors, with the bench's own Verilator
command, and fails there:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On 155b820
     - Mend
   * - after a restart whose first rotation is complete in phase 14, the slot of F0 + 1 reads with a delay
       captured in that same phase 14
     - ``errors``, segments 12 (delays 1 to 0) and 13 (0 to 1), each with half the ``FREQ`` words changed and
       the capture in phase 14 of F0 as the only candidate
     - segment 12: no candidate matches at clock 592; segment 13, run alone: at clock 580
     - ``sdm_delay_buffer`` registers ``first_slot`` and ``first_slot_negative`` beside ``reach`` in every
       clock, from the same delay, and the realigned branch takes them (96 flip-flops in the eight buffers)
   * - the assertion ``held_changes_at_snapshot`` fails in scan shift
     - ``status_resets``, a new last step: a partial rotation whose underrun count still rises, then 40
       ``clk`` edges of shift at 10 ns, both resets and one more segment
     - the assertion fails at 74,552 ns
     - ``scan_en`` is registered beside ``snapshot_previous``, and a clock after shift is not judged; the
       check's registers are simulation-only, as before

The commit lead of segments 12 and 13 was found with a copy of the testbench that prints the clock and frame
phase of every capture (not committed): leads of -60 to -48 clocks before phase 0 of F0 put the capture of
segment 12 in F0, and -60 to -54 that of segment 13, in steps of 6; the vectors use -54 and -57. On 155b820,
with the same copy, segment 12 captures in phase 14 of F0 (clock 541) and fails; on the mended RTL both
segments pass and match their single candidate. Both faults are in the top's own RTL; the tile is not
affected.

The bench at 01eadb4 (``signoff run --only design,bench``): 16 of 16 items pass, 194 s,
``bench_egress_bits_per_cycle`` 4, ``bench_latency_cycles`` 59. Mutants and coverage at 01eadb4
(``--only coverage,mutants``): 29 of 30 caught (96.7%), control 20 of 20, the survivor
``status_crossing.take`` inverted as before; lines 99.8% (918 of 920), branches 99.3% (415 of 418).

The survivor was built into a copy of the RTL and run in ``status_resets`` with the bench's Verilator
command: it passes with the design's own figures (931 counter reads, no new value read while a reset was
held, at most 13 ``pclk`` cycles after a release). A copy whose take loads only the underrun field fails
``status_resets`` and ``errors`` at their first read of ``RESYNC_COUNT`` (0, expected 1).

Layout runs
-----------

The top was built again from synthesis in a clone at ``/work/rel17`` whose ``build/`` held run signoff-11's
results, so the tile's stages, whose inputs are unchanged, were kept (``stage tile-*: inputs unchanged``).
The top's flow at 01eadb4 took 57 minutes from synthesis to its routed database (03:33 to 04:30, 8 threads).
Its first ECO ran two passes and was stopped in the third: the extraction after the second pass read one
slew miss that no pass could mend,

::

   Pin input1293/A ^ (corner slow)
   max slew  320.00
   slew      391.49
   Slack     -71.49 (VIOLATED)

``input1293`` is the input buffer of ``scan_in[5]``. Placement put it in the spine beside its load, the
scan pin of ``carrier[1].tile``, 139 um from its port on the north edge, and the port's net is a tile chain
link, which keeps do-not-touch from before global routing, so ``repair_design`` left it. The input buffers
of ``scan_in[0]`` to ``scan_in[4]`` stood in the spine too, 79 to 124 um from their ports, within their
limit; in release 1.6 the same five stood there. At afa6974 each ECO pass gives a scan input port whose loads
lie more than 10 um from it in y a BUFx4f 1.5 um inside the core under the port, as the tile scan pins get
one at the pin. On the second pass's database it buffered ``scan_in[0]`` to ``scan_in[5]``.

``make signoff`` at a0f1e28 kept the top's stages up to routing and ran the ECO from the routed database
(06:15 to 07:36, 81 minutes, two passes). The second pass's ``repair_design`` also mended
``carrier[2].tile/feed_data[10]`` (101.4 ps against 100 ps after the first pass).

::

   goal setup 5.0 hold 5.0 ps, 3 passes at most
   routed  5_3_fillcell.odb       setup    19.2 hold    -1.2 slew 7 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup     8.8 hold     4.1 slew 1 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    18.1 hold    11.9 slew 0 capacitance 0 clock_pins 0
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

The first pass buffered 8 tile scan pins and the 6 scan input ports.

Sign-off
--------

``make signoff`` at a0f1e28 (started 06:14). The tile's sign-off ran beside the top's ECO (33 minutes at
-j 4):

::

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=39939 die_area_um2=7856.1 cell_area_um2=4214.1 wire_length_um=1.2764e+05
            power_mw=17.288 setup_slack_ns=0.025104 hold_slack_ns=0.006974

Every figure equals run signoff-11's. The tile's bench runs through the top's testbench, so its ``bench``
and ``gatesim`` items ran the new ``errors`` segments and the scan shift of ``status_resets`` on the tile's
netlist inside the top's RTL.

The top's sign-off (34 minutes at -j 8):

::

   SIGNOFF PASS saimaa_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=31142 die_area_um2=91140 cell_area_um2=5488.6 wire_length_um=2.8871e+05
            power_mw=177.58 setup_slack_ns=0.018136 hold_slack_ns=0.011922
   setup/func/SS   +18.1 ps, in_valid to ingress/next_slot_gate/latch/ENA
   hold/func/FF    +11.9 ps, carrier[0].buffer/write_address[6] to carrier[0].buffer/hold_pending SI
   port_skew SS    clk 27.6 ps (at most 44.4), pclk 51.6 ps (at most 500)
   IR drop         VDD 1.02%, VSS 1.21% (at most 2%)
   electrical      0 pins over; worst slew carrier[1].sram/clock_gate/latch/GCLK 314.9 ps (at most 320)
   bench 16 of 16, gatesim 24 of 24, mutants 29 of 30 and control 20 of 20 (survivor status_crossing.take
   inverted), coverage 99.8% of lines and 99.3% of branches, DRC on 194 of 969 windows, LVS (metal
   traced), routing (0 violations, 0 of 41,588 nets open): all passed

The top draws 177.58 mW at the workload, against 177.29 mW in release 1.6; its own cells take 5,488.6 um²
(5,349.8 in release 1.6), with 31,142 synthesized cells (30,545) and 4,351 registers. The split of the
difference by unit was not taken. The bench gives 4 bits per clock and a latency of 59 clocks, as before.

Own checks at a0f1e28 (``build/logs/own_checks.log``), all PASS:

::

   four-state      599 clocks without an unknown control output
   scan shift      tile 655/656/656/656; top 1075/1075/1076 on clk and 1117 on pclk, and the 32 tile
                   chains, shifted
   flat timing     SS func setup +19.8 ps, hold +24.3 ps; FF func hold +5.7 ps (in_data[7] to
                   ingress/ingress_data[7]); SS and FF shift hold +24.3 and +5.7 ps
   loop paths      worst +30.9 ps of 385 endpoints, none violating (+31.0 ps in release 1.6)
   SLVT share      tile 309 of 40,191 cells (0.8%), top 8,589 of 41,011 (20.9%)
   floorplan       tile all passed, top 90 passed, 0 failed

The views were built (13 minutes, exit 0), and ``make signoff`` ended ``SIGNOFF_ALL PASS`` at 08:50. Flat
FF hold fell from +7.0 ps in release 1.6 to +5.7 ps, on an input path into the ingress register.

Release and CI
--------------

``make release``'s tile run at a0f1e28 (``signoff run signoff/sdm_tile.toml -j 4 --release``, 08:15 to
08:50, beside the own checks and views) gave SIGNOFF PASS, 28 checks. The top's release run
(``-j 8 --release``, 08:50 to 09:24) gave SIGNOFF PASS, 30 checks, with the figures of the top's sign-off
above. ``signoff lock`` passed at a0f1e28 and on main after it.

CI (``bash .ci/run``, empty HOME) passed on a clean clone of 01eadb4 in 1,268 s, beside the top's first ECO.
A first attempt with the whole environment emptied (``env -i``) stopped in the tile's synthesis, which then
received no RTL files: the flows' ``config.mk`` take the file lists from ``$(PYTHON_EXE)``.
