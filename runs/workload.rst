workload: the sustained-workload run
====================================

The ``workload`` run of the testbench (``+test=workload``) streams all eight carriers at full rate, one
rotation of tags 0 to 7 in every frame, and compares ``in_ready``, ``out_valid`` and the four ``out_bits`` with
the model in every clock. Until now it lasted 3,200 clocks with delays of 0 to 45 samples, so no delay buffer's
addresses wrapped. It now lasts 12,800 clocks (800 frames), and the delays spread over the whole range of 0 to
256 samples. Carrier 0 keeps a delay of 0, because the tile's power is taken from its copy, which must run at
full rate from the first frame. The vector generator refuses a length at which the reads of any carrier do
not pass buffer address 0 twice.

.. list-table:: Delays and the last sample read
   :header-rows: 1

   * - Carrier
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``DELAY`` (samples)
     - 0
     - 146
     - 37
     - 219
     - 73
     - 256
     - 110
     - 183
   * - Last sample read
     - 798
     - 652
     - 761
     - 579
     - 725
     - 542
     - 688
     - 615

The run was made on the RTL by ``signoff run signoff/saimaa_sdm.toml --only lock,design,bench`` at commit
e2d4549, with the changes to the testbench, the vector generator, the vectors and the design's run list not
yet committed. All twelve runs passed, in 3.9 s together (``rtl_simulation_s``). The run's own lines:

::

   sustained window: clocks 37 to 12800 of segment 0, 51052 bits
   egress bits compared with the model: 51200, mismatches: 0
   FIGURE egress_bits_per_cycle 4.000
   segment 0: 12800 clocks matched by exact
   BENCH PASS
   - Verilator: $finish at 12us; walltime 0.400 s; speed 31.984 us/s

``out_valid`` stayed high in every clock from the first decision (clock 37) to the end, so the window holds
four bits in each of its 12,763 clocks. The comparison covers all 12,800 clocks, the idle pattern before the
first decision included.

The same vectors were also played on the final netlists of the last sign-off runs of each level, through
the gate-level builds that those runs left (the tile's netlist in all eight places, and run top-3's netlist
of the top with the tiles as RTL). Each build passed from one start (seed 1), bit-exact, and so did the two
activity builds that give the power. These builds hold the testbench as it was at those runs, which plays
the workload exactly as the new one does.

The gate-level check of the tile was then run with the new testbench, ``signoff run signoff/sdm_tile.toml
--only gatesim``, on the tile's synthesized netlist and on the final netlist of its last sign-off run. It
passed, 22 of 22 items in 466 s, the workload among them from all four starts on both netlists:

::

   synth/test=workload   passes from seed1, seed2, seed3, ones
   final/test=workload   passes from seed1, seed2, seed3, ones
   - Verilator: $finish at 12us; walltime 7.945 s; speed 1.497 us/s

.. list-table::
   :header-rows: 1

   * - Figure
     - 3,200 clocks
     - 12,800 clocks
   * - delays (samples)
     - 0 to 45
     - 0 to 256
   * - ``out_bits`` compared
     - 12,800
     - 51,200
   * - mismatches
     - 0
     - 0
   * - ``egress_bits_per_cycle``
     - 4.000
     - 4.000
   * - simulated time
     - 3.36 us
     - 11.89 us
   * - RTL
     - 0.12 s
     - 0.40 s
   * - tile final netlist, one start
     - 3.0 s
     - 8.8 s
   * - tile activity run
     - 5.8 s
     - 24.9 s
   * - top final netlist, one start
     - 0.7 s
     - 2.6 s
   * - top activity run
     - 1.0 s
     - 4.3 s

The times are wall times of single-threaded Verilator runs. The command's help asks for all runs together to
stay under 40 s on the RTL, and they take 3.9 s. The gate-level check plays every run from four starts, so the
workload takes about 32 s on the tile's final netlist and an estimated 10 s on the top's. The long run
therefore stays in the testbench as the power workload, and needs no target of its own.

Not checked here: the top's gate-level check with the new testbench, since the top's final netlist was being
rebuilt, and the power and IR-drop figures of either level on the new activity. Those figures may move from
the ones recorded in the sign-off table, because the activity now comes from a different and longer run.

The testbench, the vector generator and the vectors were committed in e4423be. In run signoff-1 (commit
ec21f47) the sign-off command ran the bench with this workload on the RTL and its gate-level check on both
levels' final netlists: ``gatesim`` passed on the tile and on the top (24 of 24 items). Its activity gave the
power: 22.92 mW a tile (21.16 mW on the former workload) and a top IR drop on VSS of 2.07%, which misses the
top's 2% share (``runs/signoff-1.rst``).
