signoff-1: one make signoff from an empty build folder
======================================================

Both levels built from committed files into an empty ``build/`` and judged by the sign-off command, the
project's own checks and the hand-off views, all by ``make signoff`` (``scripts/signoff_all.sh``). Every flow
stage runs at 8 threads, set in the flow configuration. A stage runs again only when the content of its
inputs has changed (``scripts/stage.py``), so one build folder served the attempts below, and the last
``make signoff`` kept every stage whose inputs it shared with an earlier attempt.

Reproducible stages
-------------------

The folder was emptied at 15:12 and ``make signoff`` started at commit e4423be. The tile's stages ran there
(44 minutes to the abstract) and came out identical to run tile-4's: the top's clock-tree hook measured the
same tile clock pins to 0.1 ps on run tile-4's views and on these. The final ``make signoff`` ran at commit
ec21f47. Its stage stamps kept all seven tile stages, since none of their inputs differs between the two
commits, and reran the top from synthesis, since its clock-tree hook had changed. The first run was moved
to commits c873535 and 7517210 while its top stages ran (those commits changed views, documents and the ECO
files only) and was stopped at the top's routing, when the balance of attempt 2 below was dropped. The first
``make signoff`` at ec21f47 was stopped after its top's clock tree, because its tile sign-off run had been
killed out of memory beside a CI run (Verilator, signal 9). The next one, at the same commit, kept every
stage built so far and is the run recorded here.

Margin at the cause: the clock along the spine
----------------------------------------------

Run top-3 signed off with setup +0.32 ps. Its worst paths, ``sum_tree/lane[0].west_pair[9]`` to
``modulator/samples[11]`` and ``column[0].column_sum/column[48]`` to ``sum_tree/lane[3].west_pair[14]``, run
across the spine, and their capture clock arrived 107 ps before their launch clock at SS. The routed database
showed where:

::

   tile clock pins, SS          322 ps (column 3) to 402 ps (column 0)
   taps' registers, SS          tap 4 462 ps, tap 1 469, tap 3 473, tap 5 498, tap 2 534, tap 0 552
   trunk                        clock_half_0 took two repair buffers (max_length5946, wire5944), half_1 one

Attempt 1 (commit e2d4549) balanced the trunk after the tree: every stop's tiles got BUFx12f stages until
clocked with the latest tiles, and every tap stages until its registers met the tiles' registers. On
estimated wires it worked (taps 600 to 616 ps, tiles 394 to 409 ps, setup +10.5 ps after the tree). Routed,
the trunk's west half came out up to 80 ps slower than its estimate, so the taps spread again (tap 2 at
635 ps, tap 4 at 555 ps), and one endpoint missed:

::

   routed and extracted (flow)       setup -0.9 ps (column[0].column_sum/column[48] to sum_tree/lane[3].west_pair[14]),
                                     next worst +10.2 ps; hold +3.6 ps
   after one ECO pass                setup +12.8 ps, hold +8.8 ps
   sign-off on that database         setup +12.8 ps, hold +8.8 ps, but clocks FAIL:
                                     port_skew/func/SS/clk 55.0 ps against 44.4 ps, 56 of 100 port registers over

Attempt 2 (commit 7517210) gave the ECO a port-register fix: every clk port register more than 40 ps before
the latest got BUFx2 stages ahead of its clock pin. It made things worse (setup -3.5 ps, 19 clock pins over
the 55 ps slew limit, 12 port registers still off), because the flow's and sign-off's views of which
registers are off did not agree (the flow counted 4 over 40 ps where sign-off counted 56 over 44.4 ps).
With the time left, commit ec21f47 returned to run top-3's clock balance, so the top's margin stays what run
top-3 had. The balance of the trunk on routed wires, not on estimates, is the fix this points to.

The ECO stage
-------------

``make top-eco`` now extracts each database in a session of its own and reads the SPEF for each corner in
another, since an extraction drops the router's patches from the database in memory. A pass moves only new
and resized cells (each with a site clear either side) and removes only the wires of the nets on their pins.
On three databases (run top-3's, and attempts 1 and 2) the detailed router then stopped in its first
iteration with DRT-1231 on a scan register's SE or SI pin in ``config_crossing`` (``frequency[82]/SE``,
``frequency[153]/SI``, ``frequency[74]/SE``), also with the wires of every cell within 2 um removed. With
every signal wire removed and the guides kept it routed clean in about 25 minutes, so that is the pass's
fallback. The incremental route was not seen to complete on this design.

::

   attempt 1, one pass   before: setup -0.9 ps, hold +3.6 ps   after: setup +12.8 ps, hold +8.8 ps, 0 DRC
   attempt 2, one pass   before: setup -0.9 ps, hold +3.6 ps   after: setup -3.5 ps, hold +5.5 ps (not taken)

Flat timing in shift mode
-------------------------

Run top-3's flat timing missed hold by 2.8 ps at FF in shift mode (``in_tag[0]`` to
``carrier[3].buffer/hold_pending``). The cause was in the check: with ``scan_en`` held at 1 on the port, the
constant reaches the ICGs' SE pins, where OpenSTA then passes no clock edge, so 22,528 of the 24,915
registers were unclocked and the mean arrival that the port budgets count from was 18 ps early. The check
now holds the scan registers' SE pins only, and fails when a register has no clock arrival; the old form
fails that guard on run top-3's netlists (2,387 of 24,915 clocked). The hand-off views' shift SDCs are
measured the same way (3,140 of 3,140 top registers on clk, was 1,412).

Result
------

``make signoff`` at ec21f47 (``build/logs`` of the run):

::

   tile flow                 every stage kept (built at e4423be, inputs unchanged)
   tile signoff --record     SIGNOFF PASS, 27 checks, 24 min at -j 4 beside the top's flow
   top flow                  synthesis to GDS 39 min at 8 threads
   top ECO stage             routed and extracted: setup +0.3 ps, hold +5.1 ps, no slew, capacitance or
                             clock-pin miss: no pass
   top signoff --record      killed after 8 min (out of memory: a tile --release run started by hand beside it)
   own checks                four-state, scan shift of both levels, flat timing, loop paths, SLVT share,
                             floorplan: all PASS
   views                     PASS, 29 files and the manifest, 14 min at 4 threads
   verdict                   SIGNOFF_ALL FAIL: top-signoff (82 min in all)

The tile's ``signoff run --release`` at ec21f47 gave SIGNOFF PASS, 28 checks (the record compared). The top's
``signoff run signoff/saimaa_sdm.toml -j 8 --record``, run again alone at ec21f47 on the same databases:

::

   SIGNOFF FAIL saimaa_sdm (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna,
   rebuilt, faults, record (written)
   fail drop/VSS: 2.0737 % (at most 2), 14.5 mV at carrier[4].tile (374.976, 133.36)
   drop/VDD 1.80% (12.6 mV at carrier[6].tile)
   setup slack +0.32 ps, hold slack +3.05 ps (SS and FF, both modes), clocks 16 of 16
   power 243.1 mW (each tile counted with the 22.92 mW of its own run)
   DRC on 227 of 1,134 windows, 33 minutes in all at -j 8

The top's IR drop on VSS misses: the sustained workload (``runs/workload.rst``) draws 22.92 mW a tile
against the 21.16 mW of the former 3,200-clock workload, and the drop grew in proportion from run top-3's
1.91%. The miss is listed in ``signoff/pending``. Strengthening the VSS straps or bumps was not attempted in
this run.

Figures of the same databases that match run tile-4 and run top-3 exactly: tile setup +25.0 ps and hold
+7.1 ps; the top's flow-extracted setup +0.3 ps and hold +5.1 ps; 35,895 routed top cells.

::

   flat timing       SS func setup +1.7 ps, hold +24.9 ps; FF func hold +3.9 ps; SS shift hold +24.9 ps;
                     FF shift hold +3.9 ps; 24,915 of 24,915 registers clocked in every session
   loop paths        PASS, worst +48.8 ps of 385 endpoints at SS, no exception (runs/loop_paths.rpt)
   tile IR drop      VDD 0.44% (3.06 mV at sine_table), VSS 0.43% (3.01 mV at mixer), against 1%
   tile power        22.92 mW on the sustained workload

The run's ``make views`` and loop report name ``ec21f47 (working tree dirty)``: the only change was
``runs/signoff.csv``, which the tile's ``--record`` run had just written. CI passed on a clean clone of
ec21f47 in 964 s. Not run: the top's ``--release`` run, since its sign-off fails; release 1.0 is not tagged.
