power-1: where release 1.3's power goes
========================================

Release 1.3 (e59a6aa, run signoff-7) reads 243.34 mW for the top at the sustained workload, each of the eight
tiles counted at its own run's 22.92 mW. This record splits that figure by level, unit, group, component and
threshold voltage, gives the clock-gating picture, and lists the experiments that decided the fixes in
836d411.

Set-up
------

The databases are release 1.3's final ones (``6_final.odb`` of both levels, made at e59a6aa), with the
activity, parasitics, corner (TT) and macro figures of that build's sign-off power runs. ``scripts/power_groups.tcl`` classes every instance as clock (tree buffers, inverters and gates),
register, combinational, macro or physical, and names its unit from the instance path (a clock cell by the
units below it, else "shared clock tree"). ``scripts/power_breakdown.py`` joins that with sign-off's
per-instance power and fails unless its totals tie to sign-off's ``power_mw`` within 0.01 mW; both levels
tied exactly. ``make power-report`` runs both on a build. The tables themselves were written into that build
folder, which was not kept, so the figures below are copied from them; release 1.4's tables are kept in its
run record.

Top, 243.34 mW
--------------

==========================  =========
Group                       mW
==========================  =========
Clock network                 3.639
Registers                     3.731
Combinational                11.224
Macros                      224.750
==========================  =========

The macros are the eight tiles at 22.92 mW each (183.37 mW) and the eight SRAMs (41.38 mW). Each SRAM counts
the 2 mW assumed by the power set-up plus its Liberty pin power, and 24.27 mW of the SRAMs' total is the
internal power of their clock pins: the fakeram model charges 1.345 pJ to every clock edge, rising or
falling, whether the chip enable is high or not (3.03 mW an SRAM at 1.125 GHz). At the workload each SRAM's
chip enable is high in 12% of cycles.

==========================  =========
Top's own logic by unit     mW
==========================  =========
Modulator                     9.99
Sum tree                      3.09
Shared clock tree             2.23
Feeders                       1.23
Delay buffers                 1.06
Ingress                       0.42
Egress, APB, crossings        0.57 (together, by difference)
==========================  =========

Tile, 22.92 mW
--------------

==========================  =========
Unit                        mW
==========================  =========
Mixer                         9.03 (multipliers 7.5)
CIC                           4.93
Interpolators                 3.81
Sine table                    3.41
NCO                           0.76
Shared clock tree             0.48
Control                       0.25
Rest                          0.25 (by difference)
==========================  =========

==================  ======  ==================  ======  ==========  ======
Group               mW      Component           mW      Vt          mW
==================  ======  ==================  ======  ==========  ======
Clock network        2.714  Internal            12.76   LVT         17.06
Registers            3.921  Switching           10.05   SLVT         5.87
Combinational       16.285  Leakage              0.113
==================  ======  ==================  ======  ==========  ======

Combinational logic is 71% of the tile, and the mixer's multipliers alone a third. Synthesis maps with x1 as
the smallest size (the don't-use list bars every size below it), so every gate off the critical paths drives
its load at x1 or more.

Clock gating
------------

``scripts/clock_gating.py`` reads the gates and their registers from the final netlists and the enable rates
from the workload's activity. In the tile, 2,504 of 2,623 registers sit behind 20 gates; seven of them gate
pipeline stages that are open in 99.6% of cycles. At the top 1,728 of 3,140 registers are gated; the
modulator, the sum tree and the column sums load every cycle by function. Of the registers on the free clock
that load less often than every cycle, all but one are single bits (the frame timer's 4-bit phase is the
other); the largest group, ``carrier[c].buffer.reach``, draws 116 uW in all, less than a gate and its enable
logic would cost. The clock gates are not where the power goes.

Experiments
-----------

Each was judged with ``scripts/power_estimate.tcl`` on the workload's activity, at the tree with placement
parasitics (tile) or at global route (top), against the same stage of release 1.3's flow. On the tile that
estimate read 22.89 mW after the tree, and 22.65 mW on the final database with sign-off's SPEF against
sign-off's 22.92.

==============================================  ===========  ==========================================
Change                                          Tile mW      Outcome
==============================================  ===========  ==========================================
None (release 1.3 after the tree)                22.89       setup +0.22 ps, hold +10.00 ps after repair
Clock leaves BUFx4f, tree BUFx8                  22.79       setup -6.2 ps after repair; rejected
repair_timing -recover_power 100, xp sizes       22.90       resized cells -40 uW, their loads' slower
                                                             slews +59 uW; rejected
Synthesis with xp and x1p5 sizes (ABC)           17.40       setup +2.6 ps at global route, but the
                                                             netlist is smaller and the flow sizes a
                                                             108.54 x 72.416 um outline; rejected
Every logic cell to its smallest size after      20.69       14,559 cells downsized, 551 buffers from
the tree, then repair                                        repair, 54 hold buffers; setup +0.22 ps,
                                                             hold +10.00 ps; adopted
==============================================  ===========  ==========================================

At the top, the same sizes below x1 left a port path (``carrier[5].buffer/hold`` from ``in_tag``) at -7.0 ps
of setup at global route, against +20.3 ps without them, so the top keeps x1. The SRAM clock gate, with each
gate hung one stage ahead of the leaf of the nearest register, gave the top the same setup (+20.3 ps) and
hold at global route as release 1.3's tree; by the SRAMs' Liberty it removes 88% of 24.27 mW, about
21.3 mW.

Causes and fixes
----------------

- The SRAMs' clock pins: 24.3 mW for memories enabled one cycle in eight. Each SRAM now has a clock gate on
  its chip enable.
- The tile's combinational logic at x1 and above: 16.3 mW a tile. The tile's flow now downsizes every logic
  cell after the tree and lets repair give drive back, about 2.2 mW a tile, 17.6 mW over eight tiles.

Together they aim at about 204 mW for the top, against the 219.0 mW target; release 1.4's run record gives the
figure that sign-off reads.

Not measured here
-----------------

Sign-off's activity comes from a simulation without cell delays, so these figures hold no glitch power.
The top's Vt split and component split were not copied from its table.
