signoff-11: release 1.6, the ingress restart, pending commits and the status snapshot
=====================================================================================

Release 1.5 (c83f574) was simulated at the ports of ``saimaa_sdm`` against the interface and the
specification, and four faults were found in the top's own logic. Run signoff-11 mends them, adds a test
for each to the bench, and takes both levels through a new build at the same limits. The tile's RTL and
constraints are unchanged apart from two comments, and its stages now take only the tile's own RTL files
as inputs, so the tile's layout is that of release 1.5 to the last digit.

RTL mends
---------

Each test was run on the RTL of c83f574 with the new vectors, in a copy of the tree, with the bench's own
Verilator command, and fails there:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On c83f574
     - Mend
   * - a restart's tag-0 word accepted in phase 14 is lost, and its slot counts an underrun for every
       carrier
     - ``errors``, segment 9 (tag-0 word in phase 14, the rest of its rotation in the next frame)
     - no candidate matches at clock 341
     - ``sdm_delay_buffer`` takes the slot number from the delay alone when the numbering was realigned in
       phase 14 (``realigned``), since ``reach`` was registered a clock before
   * - after a restart, a source at the input rate whose rotation crosses the read slot never recovers
     - ``errors``, segment 11 (six pauses, resumed in phases 8 to 13 with back-to-back words)
     - no candidate matches at clock 264
     - after a restart, F0 is the frame in which the first tag-7 word after the tag-0 word is accepted
       (``sdm_ingress``, ``reading``); the model follows the same rule
   * - a commit held as pending takes programmable values written after it
     - ``exchange``, segments 23 to 44 (commit, second commit 0 to 16 ``pclk`` cycles later, uncommitted
       write 0 to 2 cycles after it; the same at start-up)
     - segment 24: no candidate matches at clock 360
     - ``sdm_config_sync`` keeps the programmable values of a commit written during an exchange and loads
       the pending commit from them
   * - a core reset can tear the status snapshot that the APB side publishes
     - assertion ``held_changes_at_snapshot`` in ``sdm_status_sync``, in every run
     - fails in ``status_resets`` at 726 ns (and in ``errors``)
     - ``held`` is no longer cleared by a core reset, so it changes only in the clock of a snapshot

Segment 10 of ``errors`` (a rotation begun in phase 13 and complete in phase 14 of the next frame) passes
on c83f574, whose rule made F0 the frame of the tag-0 word. It fails at clock 307 on the new RTL with the
``realigned`` branch removed, so it holds the first mend under the new rule. A zero-delay simulation cannot
show the race of the fourth fault, so the assertion stands for it. The check's registers are left out of
synthesis with the other assertions (the flow reads the RTL with ``--ignore-assertions``). Its first form
judged from time 0 and failed from random starts in the tile's gatesim (first start of this run, stopped);
it now judges from the second clock edge on, and still fails on c83f574 (``status_resets`` at 726 ns).

Of the existing vectors only segment 5 of ``errors`` (the flood of carrier 1) changed with the new rule. Its
tag-7 word after the restart comes in the frame after the tag-0 word, so F0 moved from frame 28 to 29.

Layout runs
-----------

The tile's flow ran at 2975d27 in a new clone with ``build/`` linked to an emptied folder (18:57 to 19:29,
32 minutes, 8 threads). Its inputs are the same at 56d2383, and every later ``make signoff`` kept its stages.
Its final database reads the same worst setup slack as release 1.5's (+25.10 ps), and its sign-off figures
equal run signoff-10's to the last digit. The top was started six times:

.. list-table::
   :header-rows: 1

   * - Commit
     - Outcome
   * - f2891d3
     - stopped at once in the top's synthesis: the flow's ``read_slang`` already has
       ``--ignore-assertions``, and a second one in ``SYNTH_SLANG_ARGS`` stopped it (cb77cda removes it)
   * - cb77cda
     - stopped in the tile's sign-off beside it: gatesim failed every run from random starts, because the
       first form of the snapshot assertion judged from time 0 (84b0ee1 mends it)
   * - 84b0ee1
     - stopped at global routing, 10 minutes in: the repair after global routing put a buffer on a 110 um
       link of ``scan_in[7]`` over a north tile, and it found no row (DPL-0036, ``wire12020`` at
       x = 174.7 um, y = 126.9 um)
   * - 581e679
     - routed; the ECO's first pass left 2 tile scan pins over their 100 ps slew limit
       (``carrier[6].tile/scan_in[1]`` 129.4 ps, ``carrier[4].tile/scan_in[1]`` 123.4 ps), from a BUFx24
       whose wire over the tile row set the slew; stopped in the ECO's second pass
   * - 56d2383
     - complete: ``make signoff`` took the top's flow through three ECO passes in 101 minutes, and the top's
       sign-off failed one item of ``electrical`` (below); stopped in the top's sign-off to start the next
       ECO
   * - 155b820
     - ``make signoff`` with the stages up to routing kept: the ECO met its goal in two passes
       (+14.8/+11.3 ps, no slew miss), and the top's sign-off gave SIGNOFF PASS (below)

At 581e679 the tile chain scan links (185 nets on 64 links) are marked do-not-touch before global routing,
so that no repair splits a link over a tile row. On the same ``4_cts.odb`` every repair buffer was then
placed. At 56d2383 the ECO gives a link a BUFx4f at the tile's pin, in the spine, when the link reaches the
pin with more than 90 ps of slew. A link's driver cannot mend it, as the BUFx24 above showed.

The ECO at 56d2383 (``5_4_eco.summary``):

::

   goal setup 5.0 hold 5.0 ps, 3 passes at most
   routed  5_3_fillcell.odb       setup    17.8 hold     4.9 slew 3 capacitance 0 clock_pins 0
   pass1   5_4_eco_pass1.odb      setup     6.5 hold     3.4 slew 1 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    -3.0 hold    11.1 slew 0 capacitance 0 clock_pins 0
   pass3   5_4_eco_pass3.odb      setup    15.1 hold    12.1 slew 1 capacitance 0 clock_pins 0
   result pass3 (5_4_eco_pass3.odb) as 5_route.odb

The first pass buffered the 3 scan pins over 90 ps, and the second the one that the first pass's routes
had taken to 102.7 ps. The second pass's hold repair put ``hold12458`` between ``in_tag[0]`` and its input
buffer, and that pass's extraction read -3.0 ps on the path from ``in_tag[0]`` through it to
``ingress/next_slot_gate``. The third pass resized three cells and swapped one cell's pins on that path and
left no setup or hold miss, but after its routes ``carrier[6].tile/scan_in[0]`` read 103.4 ps, and no pass
was left to see it. Every link's slew at its pin thus depends on the route over the
tile row, so 155b820 buffers every tile scan pin whose driver lies across the row, in the first pass. On
the same routed database it placed 8 buffers, all in the spine, and the ECO at 155b820 read:

::

   pass1   5_4_eco_pass1.odb      setup     5.8 hold     3.4 slew 0 capacitance 0 clock_pins 0
   pass2   5_4_eco_pass2.odb      setup    14.8 hold    11.3 slew 0 capacitance 0 clock_pins 0
   result pass2 (5_4_eco_pass2.odb) as 5_route.odb

The top's flow took 71 minutes from the kept routed database through the ECO and GDS.

Sign-off
--------

::

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=39939 die_area_um2=7856.1 cell_area_um2=4214.1 wire_length_um=1.2764e+05
            power_mw=17.288 setup_slack_ns=0.025104 hold_slack_ns=0.006974

The tile's sign-off at 56d2383 equals run signoff-10's on every figure. Its first run at cb77cda failed
``gatesim`` in all 22 runs, each from a random start, on the snapshot assertion's first form.

The top's sign-off at 56d2383 was stopped after 16 of its checks had ended. One failed:

::

   FAIL  electrical   11 of 13 items passed
   max slew (func, SS)   carrier[6].tile/scan_in[0]   limit 100.0 ps   slew 103.4 ps   -3.4 ps
   setup/func/SS         +15.1 ps, in_tag[0] to ingress/next_slot_gate/latch
   hold/func/FF          +12.1 ps, column[0].column_sum/column[48] to carrier[2].feeder/feed_config

``lock``, ``placement``, ``size``, ``structure``, ``design``, ``equiv``, ``parasitics``, ``slack``,
``corners``, ``grid``, ``clocks``, ``constrained``, ``exceptions``, ``sdc`` and ``crossings`` passed. The
other checks (DRC, LVS, routing, IR drop, power, bench, gatesim, mutants, coverage and the rest) had not
ended and give no figure for this commit. Nor were the own checks, the views or ``make release`` run on it.
The worst setup path is the same clock-gate enable as in release 1.5, now from ``in_tag[0]``: the
realignment term of the new rule compares ``in_tag`` with 7 in that enable.

The top's sign-off at 155b820, with ``--record``:

::

   SIGNOFF PASS saimaa_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=30545 die_area_um2=91140 cell_area_um2=5349.8 wire_length_um=2.8554e+05
            power_mw=177.29 setup_slack_ns=0.014819 hold_slack_ns=0.011324
   setup/func/SS   +14.8 ps, in_tag[0] to ingress/next_slot_gate/latch
   hold/func/FF    +11.3 ps, in_tag[1] to carrier[6].buffer/write_pending
   port_skew SS    clk 37.0 ps (at most 44.4), pclk 47.7 ps (at most 500)
   IR drop         VDD 1.01%, VSS 1.21% (at most 2%)
   bench 16 of 16, gatesim 24 of 24, mutants (survivor status_crossing.take inverted), coverage, DRC on
   194 of 969 windows, LVS (metal traced), routing: all passed

The top draws 177.29 mW at the workload, against 177.17 mW in release 1.5; its own cells take 5,349.8 um²
(5,155.5 in release 1.5), where the pending configuration adds 336 registers; the split of the
difference by unit was not taken. The bench
gives 4 bits per clock and a latency of 59 clocks, as before.

Own checks at 155b820 (``build/logs/own_checks.log``), all PASS:

::

   four-state      599 clocks without an unknown control output
   scan shift      tile 655/656/656/656; top chains and the 32 tile chains shifted
   flat timing     SS func setup +20.4 ps, hold +16.2 ps; FF func hold +7.0 ps; SS and FF shift hold +16.2
                   and +7.0 ps
   loop paths      worst +31.0 ps of 385 endpoints, none violating (+35.1 ps in release 1.5)
   SLVT share      tile 309 of 40,191 cells (0.8%), top 7,948 of 39,701 (20.0%)
   floorplan       tile all passed, top 90 passed, 0 failed

Checks on the RTL
-----------------

In the working tree at 5229a8a (the RTL of 56d2383 but for the assertion's first clock), ``make bench``
passed 16 of 16 items, ``make mutants`` passed both bars with the survivor of release 1.5
(``status_crossing.take`` inverted), and ``make coverage`` passed on both levels. ``make check-model`` and
``make fourstate`` passed (599 clocks, no unknown control output). CI (``bash .ci/run``, empty HOME) passed
on clean clones of 581e679 in 986 s and of 56d2383 in 964 s, beside the top's flow.

``make release``'s tile run at 155b820 (``signoff run signoff/sdm_tile.toml -j 4 --release``, 01:42 to
02:09, beside the own checks and views) gave SIGNOFF PASS, 28 checks. The top's release run (``-j 8 --release``,
02:10 to 02:37) gave SIGNOFF PASS, 30 checks.
The views of ``make signoff`` at 155b820 were built (11 minutes, exit 0), and ``make signoff`` ended
``SIGNOFF_ALL PASS``.
