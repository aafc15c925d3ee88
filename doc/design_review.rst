Design review
=============

The plan was reviewed against the requirements for faults in normal operation, at limits, at errors and at
mode changes, and against its area, routing, timing and latency budgets. Each row gives the failing case,
its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by
their plusargs (see :doc:`verification`).

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A clock gate stops the clock during reset, so a CIC comb, a disabled tile or an APB register keeps its
       power-up value, and one stale comb register grows without bound in the integrators.
     - serious
     - Every gate's enable is ORed with the local synchronized reset. Feed capture, tile control and
       ``tile_out`` are ungated. A disabled tile drives zero and restarts from reset.
     - signoff gatesim (random and all-ones starts); ``+test=carriers``
   * - 2
     - With every carrier at full scale the sum saturates at full scale, the loop overloads, and no state
       width can hold it.
     - serious
     - The sum is limited to ``SUM_CLIP``, the model's maximum stable amplitude less a margin. States are
       sized for that level plus one bit.
     - model bounds check (DC at both clip levels, steps, multitone); ``+test=fullscale``
   * - 3
     - The first changed output bit comes later than the pipeline, and depends on the data.
     - serious
     - Latency is defined on a stated stimulus and computed exactly by the model.
     - model latency table; ``+test=latency``
   * - 4
     - A toggle handshake leaves a stale parity after a reset of one side, or tears a 32-bit word.
     - serious
     - Four-phase level handshake started by the core, committed copy frozen until the request falls, each
       side abandons on the other side's reset.
     - ``+test=resets``; ``+test=exchange`` (commits that meet an exchange, with uncommitted writes after
       them); ``+test=status_resets`` (a reset in each cycle of a status transfer, no torn counter read); the
       assertion that the status snapshot changes only at a snapshot, in functional mode in every run, and
       not in the scan shift that ends ``status_resets``
   * - 5
     - A word accepted just before the read slot is written in the slot, a read and a write on one
       single-port SRAM.
     - serious
     - ``in_ready`` is low in phase 15 (and in phase 0 for the hold register's write).
     - ``+test=phases``; SRAM model flags a read and a write in one clock
   * - 6
     - After a core reset the read slot can fall between two carriers' arrivals, so half the carriers leave
       one sample late.
     - serious
     - Samples are addressed by number, and the frame timer starts on the first accepted tag-0 word.
     - ``+test=resets`` (core reset at each of the 16 frame phases)
   * - 7
     - Latency depends on the arrival phase within the frame.
     - serious
     - Latency is stated for each phase, with the worst at most 80 clocks.
     - model latency table; ``+test=latency``
   * - 8
     - A 30 um spine breaks the 10 um channel limit, and a 10 um spine cannot carry the feeder and sum
       buses.
     - serious
     - The spine is at most 10 um. The long buses run on the reserved M6 tracks over the tile rows, which
       needs the column pre-sum.
     - top floorplan check; top global route overflow
   * - 9
     - 0.13 um² per cell is too small once a fifth of the cells are scan flip-flops.
     - minor
     - The estimate is 0.145 um² per cell, and the first synthesis gives the real figure.
     - tile synthesis cell and area count (runs)
   * - 10
     - A 256-entry buffer with pointer arithmetic gives only 255 samples of delay.
     - minor
     - Each carrier stores 257 samples, 256 in the SRAM and one in a hold register.
     - ``+test=delays`` (delay 256, arrivals at every phase)
   * - 11
     - I·cos - Q·sin reaches √2 of full scale and wraps in 14 bits.
     - minor
     - The mixer scaling leaves room for a full-scale complex input with the interpolator's overshoot, and
       the mixer saturates as a guard.
     - model range check; ``+test=fullscale``

Findings on the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - ``presetn`` pulsed during the start-up exchange, or both resets released together, leaves ``in_ready``
       low for good, because the core starts an exchange only after its own reset or a commit.
     - serious
     - The core keeps a "configuration needed" flag, set by its reset and cleared by a completed exchange,
       and starts an exchange whenever the flag is set and the APB side is out of reset.
     - ``+test=apb_resets``
   * - 13
     - After a pause of the source, every later sample arrives after its slot and is replaced by zero until
       the next core reset.
     - serious
     - After underruns in 4 consecutive slots the numbering restarts at the next tag-0 word, without
       stopping the egress. The slots read from the frame in which that word's rotation is complete, so a
       source at one rotation a frame comes back after one restart whatever the phase of its rotation.
     - ``+test=errors`` (source pause; resumes with the tag-0 word in phase 14, with the rotation complete
       in phase 14, and with back-to-back rotations begun in phases 8 to 13; a rotation complete in phase 14
       with a delay change captured in that same phase, in both directions)
   * - 14
     - A core reset in mid-rotation numbers carriers of two different samples as sample 0, so some carriers
       leave one sample early for good.
     - serious
     - The rotation order is specified (tag 0 to 7). Words are discarded until the first tag-0 word, which
       starts the timer and the numbering.
     - ``+test=resets`` (core reset at each frame phase)
   * - 15
     - At delay 256 a source that catches up after a stall is about 260 samples ahead, and accepted words are
       dropped.
     - serious
     - ``in_ready`` is low while the carrier expected next has no room, counting the word in the ingress
       register. Accepted words are never dropped while the rotation is kept.
     - ``+test=delays``
   * - 16
     - A core reset of about 6 clocks is shorter than a ``pclk`` period, so the APB side misses it and answers
       the new request with a stale acknowledge.
     - serious
     - ``rst_n`` must be low for at least 64 ``clk`` cycles. The core requests only with the acknowledge seen
       low, and the APB side holds the data until the request falls.
     - ``+test=resets`` (reset at minimum length in each cycle of an exchange)
   * - 17
     - The top's IR-drop run sees no current for the eight tiles, so both levels can pass while the real
       drop exceeds 3%.
     - serious
     - The top's power run takes each tile's power from the tile's own sign-off run on the same workload, and
       applies it at the tile's M6 supply pins.
     - top sign-off ``power`` and ``ir`` (the tile's power figure must be non-zero)

Findings on release 1.4
-----------------------

These findings were raised against release 1.4 (commit 0e14b55).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The release bars were run by hand beside other work, and the one run of ``make release`` shared the
       machine with CI, ran out of memory and was stopped, so the tile's passing release report survived
       only in a log.
     - moderate
     - ``make release`` is run as the command, alone on the machine, right after ``make signoff`` at the same
       commit, and the run record keeps excerpts of both levels' reports.
     - run signoff-10
   * - 19
     - The worst top setup paths run from input ports to clock-gate enables, and sign-off read them 4.3 to
       5.3 ps below the ECO's last extraction, so the +5 ps rested on the ECO's goal of 10 ps.
     - serious
     - The ECO counts the port budgets from the register that sign-off picks at each corner (setup at the
       slow corner, hold at the fast one). Its goal is sign-off's 5 ps.
     - release 1.4's final database timed both ways (run area-1), run signoff-10
   * - 20
     - The clock-slew fix after the tree counted the misses again without a new estimate, so the count after
       the fix repeated the count before it.
     - minor
     - The misses are counted on a new estimate after acting. On extracted wires the pass's own extraction
       counts them.
     - run signoff-10 (clock-tree log)
   * - 21
     - The ECO's first incremental route stopped with DRT-1231 in six runs, twice on the same SE pin, and
       the smaller outline could make pin access harder.
     - moderate
     - The cause is a wire that runs along its own pin across a gcell line that a later router iteration
       uses as a worker edge. The ECO unroutes such nets before detailed routing. Pin access of the small
       cells was measured and is not the cause.
     - the error repeated on release 1.4's unchanged routed database, run signoff-10 (ECO log)
   * - 22
     - The locked clock-gate model races under Verilator, so the workload fails on that model.
     - moderate
     - None while the bench is locked. It stays in the README's Open list.
     - none
