Verification
============

``saimaa_sdm`` is verified at its ports by one self-checking testbench, ``tb/saimaa_sdm_tb.sv``, against
vectors from the cycle-level model. The tiles are tested where they stand, inside the top. The model
(``model/sdm_model.py``) is written from :doc:`specification` and :doc:`interface`, and takes the tile, sum
and loop arithmetic from ``model/sdm_numerics.py``. ``model/make_vectors.py`` plays every run through the
model and writes one vector file for each run into ``tests/cases``. The testbench reads the file of its run
and checks the design clock by clock. It has no knowledge of its own of what the design computes.

Model
-----

The model is exact to the clock. Its clock 0 is the clock in which the first tag-0 word after the rise of
``in_ready`` is accepted, and every later clock is counted from it. Per clock it evaluates ``in_ready`` from
the state left by the earlier clocks, then the read slot (phase 0), the SRAM write of the word in the ingress
register or of the hold register (phase 1), and last the acceptance of the word on the port. It keeps for
each carrier the sample number held at each SRAM address, so an underrun, a sample replaced after a delay
increase and a word written into the read slot all change what is fed. The tiles, the carrier sum and the
modulator are computed per frame from the fed samples, and the egress position of frame F, word w is
clock 16 F + ``EGRESS_OFFSET`` + w.

The pipeline constants stand together at the top of the model:

.. list-table::
   :header-rows: 1

   * - Constant
     - Clocks
   * - ``FEED_LATENCY``
     - 5
   * - ``TILE_LATENCY``
     - 9
   * - ``SUM_LATENCY``
     - 3
   * - ``MODULATOR_LATENCY``
     - 4
   * - ``EGRESS_OFFSET`` (their sum)
     - 21

The rules below are the model's reading of the specification where it leaves a choice.

- A word may be accepted for a carrier when its SRAM address holds no sample, holds a sample that has been
  read or skipped, or holds the sample that the next slot reads (the word then waits in the hold register).
  Before the reads of a carrier with a delay of 256 have begun, it therefore stores 256 samples, not 257.
- The configuration words of phases 6 and 7 are sent in every frame from F0 on, so sample 0 is fed to tiles
  that already hold the configuration taken at start-up.
- Underruns are counted once for each carrier in each slot. Slots between a restart of the numbering and the
  new F0 + 1 feed zero and count nothing. A restart empties every carrier's storage.
- The modulator starts with the first sample of the frame after F0 and runs on across restarts of the
  numbering, as the specification states.

``sdm_model.py`` prints the latency for every arrival phase and exits with an error when the worst phase
exceeds 80 clocks. ``make check-model`` runs it.

Source
------

The source of the testbench and of the model holds each word until it is accepted. Every word has a release
clock, counted from clock 0, before which it is not offered. The first word is the tag-0 word that starts the
timer and is offered from the start of its segment, also during the reset, so that it is accepted in the
first clock in which ``in_ready`` is high. Lead words, of other tags, may be offered ahead of it and are
accepted back to back and discarded. A run at full rate releases one rotation (tags 0 to 7) in every frame.
Other runs shift, delay, burst or break the rotation through the release clocks.

Configuration taken in mid-traffic
----------------------------------

When the core takes a configuration committed in mid-traffic, the clock of the capture depends on the phase
of ``pclk`` against ``clk`` and is not fixed by the specification. For such a segment the model computes one
expected stream for each frame in which the change can first be used, from the frame after the commit
clock to 28 ``pclk`` cycles later. A change of ``DELAY`` is used from the slot of that frame, and a change of
``ENABLE`` or ``FREQ`` from the sample fed in it. Each commit changes either delays or enables and
frequencies, never both, so one frame describes it. With two commits in one segment the candidates are the
ordered pairs of frames. The testbench compares every candidate in every clock and passes the segment when
at least one candidate has matched in every clock of it. It prints the candidates that matched. Everything
else is exact to the clock.

Runs
----

Each run starts with both resets asserted just after power-on, so that the reset synchronizers see an edge
from any start state. Outputs are judged from the third edge of each clock. The runs are selected by
``+test=NAME``. ``+period_ns`` sets the ``clk`` period, and ``pclk`` runs at 10 ns.

The frequency words of the workload are distinct random 32-bit words (seed 71), and the ``delays`` run uses
their complements, so that every bit of every carrier's word is 1 in one run and 0 in another. Counters are
read only where the model's value holds from 21 ``pclk`` cycles before the read to 350 clocks after it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Content
   * - ``workload``
     - All eight carriers at full rate with random frequency words and delays of 0, 146, 37, 219, 73, 256,
       110 and 183 samples for 12,800 clocks, long enough that every carrier's buffer wraps at least twice
       (the carrier at 256 reads up to sample 542). Every one of the 51,200 egress bits is compared with the
       model. Prints ``FIGURE egress_bits_per_cycle``, four times the share of clocks with
       ``out_valid`` high from the first decision to the end, and reads the three counters (zero). Its activity
       is the power workload.
   * - ``latency``
     - The latency stimulus at phases 0, 1, 5, 9 and 14 and at the model's worst phase, each after its own core
       reset, released at offsets 0 to 4 against ``pclk`` (see the start-up check below). The testbench finds
       the first egress clock that differs from the model's run without the word, checks it against the model,
       and prints the worst as ``FIGURE latency_cycles``.
   * - ``resets``
     - Both resets together at their minimum lengths from power-on, with an APB read in the first cycle after.
       A core reset alone with one commit made while it is held, then an APB reset alone in mid-traffic (the
       core keeps its configuration, the registers read their defaults, a read follows in the first cycle).
       A core reset alone with two commits, then an APB reset alone after them. A core reset alone at each of
       the 16 frame phases, at the minimum length, with the source resuming in mid-rotation and unequal
       delays, so that a carrier that leaves one sample early or late fails. Both resets together in
       mid-traffic, and both released in the same clock.
   * - ``exchange``
     - A core reset of minimum length 0 to 19 ``pclk`` cycles after a commit in mid-traffic, each followed by a
       segment that must run on the committed copy. A commit during the start-up exchange (``CONTROL`` reads 1,
       and the core takes it at start-up or in a second exchange). A second commit while the first is being
       taken. A commit of the running configuration followed 0 to 16 ``pclk`` cycles later by a second commit,
       and 0 to 2 cycles after that by a write to ``ENABLE``, ``FREQ3`` or ``DELAY5`` that is never committed,
       in 17 segments. The same write after a commit 0 to 8 cycles after a core release, during the start-up
       exchange. The core must keep the running configuration in all of them.
   * - ``apb_resets``
     - An APB reset of minimum length 0 to 13 ``pclk`` cycles after a commit in mid-traffic (the core keeps the
       old configuration or takes the new one, and never the defaults). An APB reset 0, 3, 6, 9, 12 and 15
       ``pclk`` cycles after a core release, during the start-up exchange: ``in_ready`` must rise, with the
       committed or the default configuration.
   * - ``status_resets``
     - A core reset in each cycle of a status transfer: 91 resets of minimum length whose start steps through
       every ``clk`` edge of seven ``pclk`` cycles, from the request to the acknowledge's return. Then 14 APB
       resets of 40 ns, early and late in each of the seven cycles. All three counters are read throughout.
       Every read must give the counter's value from before the reset or the value after it, never an old
       value once a new one has been read, and the new value within 20 ``pclk`` of the release. Last, a
       partial rotation whose slots underrun, and while the underrun count still rises, scan shift:
       ``scan_en`` and ``test_mode`` at 1 and ``clk`` at 10 ns for 40 edges with random ``scan_in``. Both
       resets follow, then a segment whose counters must read as after any other start. The assertion
       ``held_changes_at_snapshot`` in ``sdm_status_sync`` is judged in functional mode only, and this step
       fails if it is judged in shift.
   * - ``carriers``
     - One carrier enabled alone while all eight are fed, then carrier 5 disabled and enabled again in
       mid-traffic. The restarted tile must start from its reset state with the phase at 0.
   * - ``phases``
     - Rotations that start at every frame phase, on consecutive and on alternate clocks, so that words are
       offered in every phase, phases 15 and 0 included. ``in_ready`` is checked in every clock, and a write
       that reached the SRAM in the read slot would feed a wrong sample and change the egress.
   * - ``delays``
     - Delays of 256 on four carriers (and 255, 128, 17, 1 on the others) with arrivals at shifting phases for
       530 frames, so that the slot numbers pass 256 and 512. A burst runs ahead of the reads at each of these
       points and the buffers stall it, so that the room rule acts at its limit and the hold register is used.
       Then a decrease and an increase of the delay in mid-traffic, each in its own segment.
   * - ``errors``
     - A short stall that the source makes up (underruns without a restart), then a pause that it cannot
       make up (restart of the numbering, realignment at the next tag-0 word), with the counters read after
       each. Then, for every carrier in its own segment after a core reset, a flood of 300 words of that
       carrier, which breaks the rotation, fills its buffer and overruns, followed by underruns and a restart.
       The counters are read exactly after each flood, so their values change between reads and are cleared
       by each core reset. The generator fails if a flood does not overrun. Then three restarts after a
       pause. In the first the tag-0 word is accepted in phase 14 and the rest of its rotation in the next
       frame, with delays of 0 on carrier 0 and 2 on the others. In the second the rotation is complete in
       phase 14. In the third a source at one rotation a frame, with back-to-back words, pauses six times and
       resumes each time with its tag-0 word in another phase from 8 to 13. The generator fails unless each
       pause restarts the numbering exactly once and the underruns stop after it. Last, two restarts whose
       first rotation is complete in phase 14 of F0, with a commit that the core captures in that same phase
       14: every delay goes from 1 to 0 in the first and from 0 to 1 in the second, and half the frequency
       words change with it. The slot of F0 + 1 must read with the delay from before the capture and the slot
       of F0 + 2 with the new one. The only candidate is a capture in F0, so a capture in another frame fails
       the segment.
   * - ``fullscale``
     - All carriers at full-scale complex input (0x7FFF8000 and its negative, alternating) on one NCO
       frequency that passes 45 degrees, so that the carrier sum clips. The generator fails if the sum never
       reaches ``SUM_CLIP``. Then one carrier alone at 0x7FFF8000. Then full-scale words whose signs follow
       the combined interpolator and CIC response, with random frequency words, which drive every mixer above
       8191 and then below -8192 (about 10,500 before saturation, some 30 to 50 samples each way). Carriers 0
       to 3 carry data first and carriers 4 to 7 after them, so at most four tiles are non-zero at a time and
       the carrier sum (at most 32,768) stays below ``SUM_CLIP``. The generator fails if a mixer does not reach
       the limit in both directions. Last, six constant words for which I·cos - Q·sin + 2^17 lies within 4 of a
       multiple of 2^18 at 0, 90, 180 and 270 degrees, each held for 28 samples, on frequency words of 1 to 6,
       -1 and -2 times 22.5 degrees. A constant word leaves the interpolator and the CIC unchanged, so the rounding of
       the mixer is tested at its boundary, where an error of a few units in a product changes the result.
   * - ``apb``
     - The register map and its reset values, read-back patterns, writes of 0 to ``CONTROL``, and errors:
       writes to read-only registers, reads of unused addresses, misaligned reads and writes, ``DELAY`` values
       above 256. Errors must change no register, and the core runs on unchanged. An APB reset with a read in
       its first cycle. A write to an unused address is made, and only its effect on the registers is checked.

Checks in every clock
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - ``in_ready``, ``out_valid``, ``out_bits`` from clock 0
     - equal to a candidate of the segment
   * - ``in_ready``, ``out_valid``, ``out_bits`` when ``rst_n`` falls
     - 0, 0 and 4'b0101 1 ps after the fall
   * - ``in_ready``, ``out_valid``, ``out_bits`` while ``rst_n`` is low
     - 0, 0 and 4'b0101 at every ``clk`` edge
   * - egress between a core release and clock 0
     - 0 and 4'b0101
   * - ``in_ready`` between its rise and clock 0
     - high
   * - rise of ``in_ready`` after a core release, with the APB side out of reset
     - at the fourth ``clk`` edge after the third ``pclk`` edge after the fifth ``clk`` edge after the release,
       so first seen high at the edge after it
   * - rise of ``in_ready`` when an APB reset meets the start-up exchange
     - at most 6 ``pclk`` cycles after the later of the release of ``rst_n`` and the end of the APB reset (two
       ``pclk`` cycles after the release of ``presetn``)
   * - ``out_valid`` after its rise
     - high until the next core reset
   * - ``apb_pready`` in an access phase
     - low while ``presetn`` is low and in the two ``pclk`` cycles after its release, high otherwise
   * - ``apb_prdata``
     - zero outside the access phase of a read
   * - ``apb_pslverr``
     - as each APB step states

The exact start-up check applies when ``presetn`` has been high for at least three ``pclk`` cycles at the release
of ``rst_n`` and stays high until ``in_ready`` rises. The testbench derives the edge from its own clocks, on
which the synchronizers resolve without delay. A one-clock change of any stage moves the rise by a whole
``pclk`` cycle only when a ``pclk`` edge falls in that clock, so releases are also placed at offsets of 0 to 15
sixteenths of a ``pclk`` cycle after a ``pclk`` edge, which puts one release at every ``clk`` edge of the
``pclk`` period. The runs that do so are ``latency``, ``resets``, ``carriers``, ``delays``, ``errors`` and
``fullscale``. Each run prints how many releases it checked exactly.

Scan shift leaves the state undefined, so from the start of a ``shift`` step until the next core reset the
testbench judges neither the egress, ``out_valid`` nor ``apb_prdata``.

A segment that does not reach its length, a missing tag-0 acceptance within 80 ``pclk`` cycles, an APB access
that does not complete within 16 cycles, a poll that runs out of tries and the watchdog (100 us) all fail the
run.

Vector format
-------------

A vector file is text. Its first line names the generator. All numbers are decimal except word data and
stream values, which are hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Content
   * - ``segments N``
     - number of segments
   * - ``segment I LENGTH LEADS WORDS CANDIDATES ARRIVAL LATENCY``
     - segment header. ``ARRIVAL`` and ``LATENCY`` are -1 except in the latency run
   * - ``lead TAG DATA``
     - a word offered ahead of the first tag-0 word
   * - ``word TAG DATA RELEASE``
     - a word of the source and its release clock
   * - ``candidate C FROM LABEL`` and values
     - expected stream from clock ``FROM`` to the end of the segment. Before ``FROM`` it equals candidate 0.
       Each value is bit 5 ``in_ready``, bit 4 ``out_valid``, bits 3:0 ``out_bits``
   * - ``reference`` and values
     - the latency run's stream without the word
   * - ``script N`` and steps
     - the steps of the run, in order, then ``end``

.. list-table:: Script steps
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Action
   * - ``segment S``
     - source and checker on segment S without a reset
   * - ``core_reset S``, ``both_reset S``
     - assert ``rst_n`` (and ``presetn``) and move to segment S (-1: source idle)
   * - ``release_core N K``, ``release_apb N``, ``release_both N P``, ``release_together N P``
     - release once the reset has been low for N ``clk`` or P ``pclk`` cycles. With K from 0 to 15, ``rst_n``
       rises at the first ``clk`` falling edge at least K sixteenths of a ``pclk`` cycle after a ``pclk``
       rising edge (-1: at once)
   * - ``apb_reset N``
     - ``presetn`` low for N ``pclk`` cycles
   * - ``wait_start``, ``wait_clock X``, ``wait_pclk N``
     - wait for clock 0, for clock X of the segment, or N ``pclk`` cycles
   * - ``write A D``, ``write_error A D``, ``write_any A D``
     - APB write, ending without an error, with an error, or either
   * - ``read A D``, ``read_error A``
     - APB read that must return D without an error, or end with an error
   * - ``poll A MASK VALUE TRIES``
     - read until the masked value equals ``VALUE``
   * - ``measure FROM TO``, ``figure_throughput``, ``figure_latency``
     - throughput window and the printed figures
   * - ``shift N``
     - end the segment, raise ``scan_en`` and ``test_mode`` at a ``clk`` falling edge, run ``clk`` at 10 ns
       for N edges with random ``scan_in``, then lower both and restore the ``clk`` period

Latency
-------

The stimulus is the one of the specification. The timer is started by a tag-0 word and every carrier then
gets zero words, one rotation a frame, all enabled, frequency 0, delay 0. For phases 1 to 14 the full-scale
word (I = 32767, Q = 0) is accepted at that phase in frame F0 + 2, on the carrier whose place in a rotation
that fits phases 1 to 14 falls there. A word can be accepted in phase 0 only when it starts the timer, so
phase 0 is the case in which the starting word itself carries the full-scale value. No word is accepted in
phase 15.

.. list-table:: Latency by arrival phase (model, pipeline constants above)
   :header-rows: 1

   * - Phase
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - Clocks
     - 59
     - 58
     - 57
     - 56
     - 55
     - 54
     - 53
     - 52
     - 51
     - 50
     - 49
     - 48
     - 47
     - 46
     - 45

Of these clocks, 16 less the phase are the wait for the read slot, 21 the pipeline and 22 the clocks into the
first output frame before the first output bit changes.

Regenerating
------------

``make vectors`` runs ``model/make_vectors.py``, which rewrites every file in ``tests/cases`` (about 3.1 MB).
It takes about 25 s. Any change of the coefficients, of the pipeline constants or of the model needs it.

Checks on the netlists
----------------------

The sign-off command runs the bench on the final netlists (gatesim), the equivalence checks and the
timing. The project's own scripts cover what it does not, and ``make own-checks`` runs them all on the final
databases.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
   * - ``scripts/fourstate.sh``
     - Icarus, four-state, from reset: no control output is unknown after the resets
   * - ``scripts/scan_shift.sh tile``, ``scripts/scan_shift.sh top``
     - every chain traced in the netlist (length, inversions, one clock, no flip-flop off the chains but
       the reset synchronizers', no chain ending on a synchronizer's first stage), then a random pattern
       shifted through all chains at once in Verilator and compared at the traced length
   * - ``scripts/flat_timing.sh``
     - both levels' netlists and SPEF linked flat in ``sta``, one session per corner (SS, FF) and mode
       (``func``, ``shift``), 5% OCV; fails on any violation, on missing annotation or on a register clock
       pin without a clock arrival. In ``shift`` the constant on ``scan_en`` goes on the scan registers'
       ``SE`` pins only: on an ICG's ``SE`` it would make OpenSTA pass no clock edge through the gate, and
       the registers behind the gates would go untimed and out of the mean arrival that the port budgets
       count from
   * - ``scripts/loop_paths.tcl``
     - the modulator's 396 loop registers: setup of every path among them at SS with 5% OCV, and no
       timing exception on them
   * - ``scripts/check_vt_share.tcl``
     - SLVT share of the logic cells of a database, at most 35%
   * - ``scripts/check_floorplan_tile.tcl``, ``scripts/check_floorplan_top.tcl``
     - outline and utilization, pins, routing layers, M6 reservation and the abstract's open stripes, chains,
       macro orientation, channel widths

Each was seen failing on a bad input (the runs' record lists the inputs).

Known gaps
----------

The mutant check of the top leaves one survivor: the status crossing's take strobe inverted
(``rtl/sdm_status_sync.sv``). The inverted strobe loads the stage register from the snapshot register in every
``pclk`` cycle but the one of the take. The snapshot changes only in the clock of a snapshot, so the mutant
still publishes complete copies. A copy of the RTL with this mutant, built with the bench's Verilator command,
passes ``status_resets`` with the design's own figures: 931 counter reads, no new value read while a reset
was held, and every new value read at most 13 ``pclk`` cycles after its release. The interface bounds the lag
at 20 ``pclk`` cycles, so no test at the ports tells the two apart. The run does catch a torn capture: a copy
whose take loads only the underrun field fails ``status_resets`` and ``errors`` at their first read of
``RESYNC_COUNT``, which gives 0 where the model gives 1.

The mutant check of ``sdm_tile`` leaves three survivors, all in ``rtl/sdm_tile_control.sv``. Each changes
``tile_out`` only for a feed that the top never sends, so no test at the ports can see it. The check cannot
prove them equivalent because it drives the tile's feed pins freely.

Without the reset of ``enable_delay``, the delay line keeps shifting during a core reset. With ``feed_valid``
low, ``sample_run`` repeats ``enable_delay[1]``, so the line fills with the carrier's enable at the start of
the reset, and an enabled tile leaves the reset with ``back_run`` and ``output_enable`` high. Its datapath is
cleared all the same, because the reset sets ``front_reset`` and ``back_reset`` directly. Until the first
``feed_valid``, in frame F0 + 1, the tile gets no sample, no ``frame_phase`` bit and no frequency load, so the
CIC and the NCO stay at zero and the mixer multiplies the table's output by zero. From that ``feed_valid`` on,
``sample_run`` comes from ``pending_enable`` as in the design. The stale upper taps then only start the back
end up to four clocks early, or repeat the disable sequence, on a datapath that is still zero.

Without the reset of ``pending_enable``, the tile keeps the enable of the last control word across a core
reset. The value is read only in a clock with ``feed_valid``. After a core reset the feeder sends the
configuration words in every frame from F0 on and the first ``feed_valid`` in F0 + 1 (:doc:`specification`,
Feeder and tiles), so a new control word has always replaced the stale value before it is used.

With ``|frame_phase[6:4]`` stuck at 1, ``comb_prepare`` follows ``sample_run`` in every clock instead of only
in ``frame_phase`` bits 4 to 6 and 12 to 14. The registers that it clocks (``difference``, ``partial`` and
``partial_five`` in ``sdm_cic``) depend only on ``previous``, which changes only with ``comb_load`` (bits 3
and 11), and three loads in a row settle them. The design gives every comb load three prepare clocks before
the next one, so each extra load of the mutant writes the value already held. Because ``sample_run`` changes
only with ``feed_valid``, a frame makes all of its loads and prepares or none. Fewer than three prepare clocks
between two loads would need ``feed_valid`` at other than 16-clock intervals while the carrier is enabled,
which the specification excludes (:doc:`specification`, Feeder and tiles).
