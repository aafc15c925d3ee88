saimaa-sdm specification
========================

saimaa-sdm is the one-bit sigma-delta encoder of one fiber on a radio-over-fiber line card. It takes eight
baseband carriers of 16-bit complex samples at 70.3125 MS/s, delays each carrier by a programmed number of
samples, upconverts each carrier to its own frequency, sums the eight real signals and encodes the sum as a
one-bit stream of 4.5 Gb/s. The block runs on one core clock ``clk`` of 1.125 GHz, so every clock carries four
output bits and one input sample of a carrier lasts 16 clocks. A group of 16 clocks is called a frame.

The block is built in two levels. ``sdm_tile`` is a hardened partition that upconverts one carrier.
``saimaa_sdm`` is the top level, which holds eight tile instances, eight 256x32 SRAMs and its own logic.
The interface at the ports and registers is given in :doc:`interface`. This document gives the function,
the number formats, the timing of the datapath and the physical plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - ``clk``
     - 0.8889 ns (1.125 GHz)
     - 10 ns
     - datapath, tiles, SRAMs, core side of the crossings
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and register file

The two clocks are asynchronous. Timing is signed off at the SS corner (0.63 V, 100 C) with 5% OCV
derates, and hold also at FF. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.

``pclk`` may stop and start again at any time. ``clk`` may start after the resets are released, and runs
whenever ``rst_n`` is high.

There are two modes. In ``func`` the inputs ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1
and both clocks run at 100 MHz. Each mode has its own SDC for each level in ``constraints/``.

Frame and data flow
-------------------

Ingress words carry a 3-bit carrier tag and 32 bits of data (I in bits 31:16, Q in bits 15:0, both two's
complement). The source sends the carriers in rotation, tag 0 to tag 7, one word of each carrier per
rotation and one rotation per input sample period on average.

``sdm_ingress`` registers each accepted word and writes it into its carrier's SRAM in the following
clock. ``sdm_frame_timer`` counts the frame phase (0 to 15). Phase 0 of every frame is the read slot, in
which all eight SRAMs are read together. Each SRAM is single-port, so a write may not fall into the slot.

The frame timer starts when the first word with tag 0 is accepted after ``in_ready`` rises. That clock is
phase 0 of the first frame, F0. Words accepted before it are discarded. Because the timer starts on the
source's own tag-0 word, a source with a fixed schedule sees the same frame phase after every reset.

Sample numbering
~~~~~~~~~~~~~~~~

Samples are addressed by number. From the tag-0 word that starts the numbering on, the n-th stored word of
carrier c is its sample n-1, so that word is sample 0 of carrier 0. At start-up it is the word that starts
the timer, and F0 is its frame (see Resynchronization for a restart). Sample k is written at SRAM address
k mod 256.
In the read slot of frame F0 + 1 + j (j = 0, 1, 2, ...) each carrier c reads its sample
k = j - D(c), where D(c) is that carrier's programmed delay (0 to 256) at the slot. Carriers with equal
delays therefore leave aligned by sample number, whatever their arrival order.

The value fed to the tile is sample k if k >= 0 and sample k is stored. It is zero otherwise. A slot in
which k >= 0 and sample k is not stored is an underrun of that carrier. A sample is not stored when it has
not been written yet, or when a delay increase asks for a sample that a later word has already replaced.
Underruns are counted (``UNDERRUN_COUNT``), one for each carrier in each slot, disabled carriers included.

Storage and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier stores up to 257 unread samples: 256 in its SRAM and one in its own hold register. A word
whose SRAM address still holds the sample that the next slot reads waits in the hold register, and is
written into the SRAM in phase 1, the clock after that slot. The hold register serves only that case, so a
carrier whose next slot reads no stored sample (before its reads begin) stores at most 256. This gives the full delay range of 256 samples
to a source that runs one frame ahead of the slot.

``in_ready`` is low in the two clocks whose accepted word would be written in the slot (phase 15) or
together with the hold register's write (phase 0). The ingress can therefore take 14 words per frame
against the 8 that the carriers need.

``in_ready`` is also low while the carrier whose tag is expected next (the tag after that of the last
accepted word) has no room, counting the word still in the ingress register. Word number n of a carrier
has room if n < 256, or if n - 256 is at most K, the sample number that the carrier's next slot reads. It
goes to the hold register when n - 256 equals K. A dropped word still moves the expected tag to the tag after
its own. The source is therefore
stalled, and never loses an accepted word, as long as it keeps the rotation. A word that breaks the
rotation is stored by its own tag if its carrier has room. Otherwise it is dropped and counted
(``OVERRUN_COUNT``).

Resynchronization
~~~~~~~~~~~~~~~~~

A source that pauses falls behind the read slots for good, because it resumes at the same rate as the
reads. When at least one carrier underruns in each of 4 consecutive read slots, the ingress restarts its
numbering at the end of the fourth slot. It discards accepted words until the next tag-0 word, which becomes
sample 0 of every carrier, and stores the words after it by room. F0 becomes the frame in which the rotation
begun by that word is complete, which is the frame in which the first word with tag 7 after it is accepted.
A source at one rotation a frame therefore comes back after one restart, whatever the phase of its rotation
against the frame timer. The frame timer, the tiles, the modulator and the egress keep running, and the
slots between the restart and the new F0 + 1 feed zero and count no underrun. A
word waiting in a hold register is dropped. Until the new tag-0 word, ``in_ready`` ignores the room of the
carriers. Each restart is counted (``RESYNC_COUNT``).

Delay changes
~~~~~~~~~~~~~

A new ``DELAY`` value is used from the first slot after the core has taken the new configuration. An
increase by m samples repeats the m samples before the current one if they are still stored, and feeds
zero (counted as underruns) for those that are not. A decrease by m samples skips m samples.

Feeder and tiles
~~~~~~~~~~~~~~~~

``sdm_feeder`` carries the eight read samples east with the same number of register stages to every tile.
The sample read in the slot (phase 0) is registered in phase 1 and reaches the tile ports in phase 5, where
``feed_valid`` is high. In phase 6 the same bus carries the carrier's NCO frequency word, and in phase 7
its control word (bit 0 is the carrier enable), both with ``feed_config`` high. In the other phases both
strobes are low.

Feeding starts with the slot of F0 + 1. Before it no ``feed_valid`` is sent, and the tiles output zero. The
configuration words are sent in every frame from the first F0 until a core reset, restarts of the numbering
included, so the first sample already uses the start-up configuration. While the numbering is restarting,
``feed_valid`` is still sent in every frame, with zero data.

The tile tells the two configuration words apart by their order: the first of two consecutive
``feed_config`` clocks carries the frequency word and the second the control word. Its frequency and enable
reset to 0, and a sample is used only if an enabling control word came before it. While a carrier is enabled,
``feed_valid`` must recur exactly every 16 clocks.

Tile datapath
-------------

Each tile upconverts one carrier. All tile ports are registered inside the tile at the pin.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Output rate
   * - ``sdm_tile_control``
     - frame sequencing from ``feed_valid``, configuration capture, enable and datapath reset
     -
   * - ``sdm_interpolator``
     - 31-tap symmetric droop-compensating FIR, interpolation by 2, one time-shared multiplier for I and one for Q
     - 140.625 MS/s, I and Q
   * - ``sdm_cic``
     - fourth-order CIC interpolator by 32, combs at the low rate, integrators unrolled to 4 samples per clock
     - 4.5 GS/s, I and Q
   * - ``sdm_nco``
     - 32-bit phase accumulator, four phases per clock
     -
   * - ``sdm_sine_table``
     - quarter-wave table of ``SINE_DEPTH`` entries, eight lookups per clock (sine and cosine of four phases)
     -
   * - ``sdm_mixer``
     - I·cos - Q·sin for four samples, rounded half up and saturated to 14 bits
     - four 14-bit samples per clock

Interpolator
~~~~~~~~~~~~

Let x(k) be the k-th sample fed to the tile since its datapath started (the first is x(0), earlier samples
are zero). The interpolator computes two outputs per input sample, for I and for Q alike:

.. math::

   y(2k) = \mathrm{rnd}\Big(\sum_{m=0}^{15} h(2m)\,x(k-m)\Big), \qquad
   y(2k+1) = \mathrm{rnd}\Big(\sum_{m=0}^{14} h(2m+1)\,x(k-m)\Big)

with rnd(a) = floor((a + 2^14) / 2^15), which rounds half up. The coefficients h(0) to h(30) are
symmetric (h(t) = h(30 - t)), 16-bit signed integers with a gain of 2^15 in each phase, and are listed in
the coefficient table below. Symmetry is used to pre-add sample pairs, so each output takes 8 multiplies
and each input sample 16 for each of I and Q, one per clock. y is a 18-bit signed value. The full sum is
kept until the rounding.

CIC interpolator
~~~~~~~~~~~~~~~~

The CIC has four combs at the rate of y, zero insertion by 32, and four integrators at 4.5 GS/s. Comb
i computes c_i(k) = c_{i-1}(k) - c_{i-1}(k-1) with c_0 = y. The zero-stuffed comb output is
w(32k) = c_4(k) and w(n) = 0 elsewhere, and each integrator computes
s_i(n) = s_{i-1}(n) + s_i(n-1), with s_0 = w. The output is z(n) = floor(s_4(n) / 2^15), an 18-bit signed
value, which removes the CIC's gain of 32^3 = 2^15. The register widths follow from the growth of each
stage for an 18-bit input:

.. list-table::
   :header-rows: 1

   * - Stage
     - comb 1
     - comb 2
     - comb 3
     - comb 4
     - integrator 1
     - integrator 2
     - integrator 3
     - integrator 4
   * - bits
     - 19
     - 20
     - 21
     - 22
     - 21
     - 25
     - 29
     - 33

The integrators wrap in two's complement. Their true values fit the widths above, so the output is exact.

NCO and sine table
~~~~~~~~~~~~~~~~~~

The phase of output sample n is theta(n), with theta(0) = 0 and theta(n+1) = theta(n) + f(n) mod 2^32, where
f(n) is the frequency word in force for sample n. The sine table holds ``SINE_DEPTH`` = 2^d entries
T(i) = floor(32767 · sin(pi/2 · (i + 0.5) / 2^d) + 0.5), for i = 0 to 2^d - 1. The top two phase bits give
the quadrant q and the next d bits the index i:

.. list-table::
   :header-rows: 1

   * - q
     - sin(theta)
   * - 0
     - T(i)
   * - 1
     - T(2^d - 1 - i)
   * - 2
     - -T(i)
   * - 3
     - -T(2^d - 1 - i)

cos(theta) is sin(theta + 2^30), that is the same rule with quadrant q + 1. The chosen depth is
``SINE_DEPTH`` = 128 (d = 7). The depth is the one parameter that sets the tile's size without changing its
throughput. The tile synthesized to about 42,700 cells at a depth of 256, against a plan of 24,000, and
the table alone takes about 3,700 generic gates at 128 entries, 6,300 at 256 and 9,700 at 512, so 128 is the
depth nearest the plan. Its spurs lie about 6 dB higher than at 256. The values are generated by ``model/sine_table.py`` into
``rtl/sdm_sine_rom.svh``.

Mixer
~~~~~

For each output sample the mixer computes

.. math::

   r(n) = \mathrm{sat}_{14}\Big(\Big\lfloor \frac{z_I(n)\cos\theta(n) - z_Q(n)\sin\theta(n) + 2^{17}}{2^{18}} \Big\rfloor\Big)

where sat14 limits to -8192 to 8191. A full-scale complex step or constant, with the interpolator's overshoot,
peaks at 6513 and stays below the limit (the model checks this). Full-scale data whose signs follow the
interpolator's taps can reach 12706, and is then saturated.

Configuration in the tile
~~~~~~~~~~~~~~~~~~~~~~~~~

The frequency word and the enable that arrive in a frame take effect with the next sample. Output sample n
belongs to output frame floor(n / 64), the frame of input sample floor(n / 64). The frequency word f(n) is
the last one received before input sample floor(n / 64) was fed.

A disabled tile clears its datapath for one clock, then stops its datapath clock, and drives ``tile_out`` to
zero from the output frame of the first sample after the disabling word. The back end (CIC, NCO, table and
mixer) first finishes the output frame of the previous sample. An enabling word restarts the datapath from its
reset state with the next sample as x(0), and theta restarts at 0.

Tile output and latency
~~~~~~~~~~~~~~~~~~~~~~~

``tile_out`` carries four samples r(4w) to r(4w+3) per clock, the earliest in bits 13:0. Word w = 0
appears at the tile's output pins ``TILE_LATENCY`` clocks after the clock in which x(0) is on the feed pins.

Carrier sum
-----------

Tiles 2j (north) and 2j+1 (south) form column j, with column 0 at the west end. ``sdm_column_sum`` adds
the two tiles of a column in the spine (15 bits). ``sdm_sum_tree`` adds the four column sums (17 bits) and
limits the result to plus or minus ``SUM_CLIP``. The limit is the model's maximum stable amplitude of the
loop less a margin, and not the full scale of the sum, because a one-bit fourth-order loop overloads well
below its feedback level.

Modulator
---------

``sdm_modulator`` is a fourth-order loop with distributed feedback (four cascaded delaying integrators and a
one-bit quantizer). All values are integers. With input u(n), decision v(n) in {+1, -1} and feedback level
V = 2^16, the loop is

.. math::

   x_1(n+1) &= x_1(n) + A_1\,(u(n) - V v(n)) \\
   x_2(n+1) &= x_2(n) + x_1(n) - A_2 V v(n) \\
   x_3(n+1) &= x_3(n) + x_2(n) - A_3 V v(n) \\
   x_4(n+1) &= x_4(n) + x_3(n) - A_4 V v(n) \\
   v(n) &= +1 \text{ if } x_4(n) \ge 0, \text{ else } -1

with the states at zero when the modulator starts. The output bit is 1 for v = +1. The coefficients A_1
to A_4 are sums of two powers of two, and the states are scaled so that every product is exact. Their
values, the state widths and ``SUM_CLIP`` come from the loop design in the model (coefficient table below).

The modulator computes four samples per clock. Within a clock, the quantizer input of sample j is a
linear function of the state at the clock edge and of the decisions of samples 0 to j-1, so it is evaluated
for every history of earlier decisions at once (1 + 2 + 4 + 8 = 15 sign evaluations), and the decisions
resolve through a short multiplexer chain. The state update is one clock by construction, with no
multicycle path and no extra stage. The contribution of the inputs to the next state is computed in
pipeline stages ahead of the loop, since the inputs do not depend on the decisions.

The modulator leaves its start state with the first sample of the first fed frame. Until then the egress
drives the idle pattern.

Egress
------

``sdm_egress`` registers the four decisions of a clock on ``out_bits`` beside the east edge, the earliest
sample in bit 0. ``out_valid`` rises with the first word that carries a decision and stays high, with no
gap, until the next core reset.

Latency
-------

Latency is defined on this stimulus: zero history, one full-scale word (I = 32767, Q = 0) on one carrier,
NCO frequency 0, programmed delay 0, all other carriers zero. It is the number of clocks from the clock in
which that word is accepted to the first egress clock whose ``out_bits`` differ from the same run without
the word. The pipeline alone is shorter than this figure, because the first CIC outputs after a new sample
are below one LSB of the tile output. The latency depends on the word's phase within the frame, and is
fixed for each phase. The model reports it for every phase, and the worst phase must be at most 80 clocks.
The table of latency against phase is in :doc:`verification`. With the pipeline constants below the worst
phase is phase 0 (the word that starts the timer), at 59 clocks: 16 clocks of wait for the slot, 21 of
pipeline, and 22 until the first output bit changes, because the first CIC outputs after a new sample are below
one LSB of the tile output and the loop needs several samples to move a decision.

Pipeline constants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Clocks
     - From
     - To
   * - ``FEED_LATENCY``
     - 5
     - read slot (phase 0)
     - sample on the tile's feed pins
   * - ``TILE_LATENCY``
     - 9
     - x(0) on the feed pins
     - r(0) to r(3) on ``tile_out``
   * - ``SUM_LATENCY``
     - 3
     - word on ``tile_out``
     - the same samples at the modulator's input register
   * - ``MODULATOR_LATENCY``
     - 4
     - modulator input register
     - decisions on ``out_bits``

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``. Each
enters a reset synchronizer (``sdm_reset_sync``: asserted asynchronously, released after two clock edges).
Every other flip-flop resets synchronously from its domain's synchronized reset, because no ASAP7 scan
flip-flop has an asynchronous reset. The core reset reaches each tile through one register in the spine and
one at the tile's input. In ``test_mode`` the synchronizers hold their outputs released.

A synchronous reset acts only on a register that is clocked during it, so every register clock gate's enable
is ORed with the local synchronized reset. The SRAMs' clock gates run on the chip enable alone, because an
SRAM holds no state that a reset clears. The tile's feed capture registers, ``sdm_tile_control`` and the
``tile_out`` register are on the ungated clock.

Minimum reset lengths: ``rst_n`` low for at least 64 ``clk`` cycles (56.9 ns), which covers the
synchronizer, the tile's reset pipeline and three ``pclk`` periods, so the APB side sees every core reset
through which ``pclk`` runs. ``presetn`` low for at least 4 ``pclk`` cycles (40 ns), which the core side
sees in the same way.

A core reset alone returns the datapath, the delay buffers and the modulator to their start state, holds
``in_ready`` and ``out_valid`` low and drives the idle pattern on ``out_bits``. These three outputs take their
reset values as soon as ``rst_n`` falls, through the asynchronous assertion of the reset synchronizers, so no
transfer is accepted at the first clock edge of a reset. The egress has its own reset synchronizer at the
east edge for this reason. The APB registers keep their
values. After the release the core pulls the whole configuration from the APB side, and raises
``in_ready`` only when that exchange has completed.

An APB reset alone returns the registers to their defaults and abandons any exchange in flight. The core
keeps running on the configuration that it holds.

Configuration crossing
----------------------

The configuration crosses from ``pclk`` to ``clk`` by a four-phase handshake of levels that the core
starts. The APB side holds a committed copy of the configuration (``FREQ``, ``DELAY``, ``ENABLE``), which
``CONTROL.COMMIT`` loads from the programmable registers.

1. The core raises its request when it needs a configuration and sees the acknowledge low.
2. The APB side sees the request (through ``sdm_sync``), freezes the committed copy and raises the
   acknowledge.
3. The core sees the acknowledge, captures the committed copy into its own registers and drops the request.
4. The APB side sees the request low, drops the acknowledge and unfreezes the committed copy.

The core needs a configuration after each release of its reset and whenever the APB side flags a commit
that the core has not taken. The core keeps a "configuration needed" flag that its reset sets and only a
completed exchange clears. While it is set, the core starts an exchange whenever the APB side is out of
reset, so a start-up exchange abandoned by an APB reset is repeated. ``in_ready`` rises only once the flag is
clear.

Each side abandons an exchange when it sees the other side's synchronized reset. A commit written while an
exchange is in flight is held as pending together with the programmable values of its write, which are
loaded into the committed copy when the exchange has ended. The core then takes them in a new exchange, and a
write after the commit reaches the core only with a later commit. The committed copy is never changed between the acknowledge and
the fall of the request.

Once the frame timer runs, the core captures a configuration only in phase 14, so a configuration always takes
effect on a frame boundary. Before the timer starts it captures at once. A configuration captured in frame G
decides the room and the hold register for words accepted from frame G + 1, is used by the read slots from
frame G + 2, and is sent in the configuration words from frame G + 1, which the tiles apply from the sample fed
in frame G + 2. The time from a commit to its use is not fixed to the clock, because it crosses between the
two clocks. Status counters cross back to the APB side as held data behind their own
handshake, which the APB side repeats continuously. The core's snapshot register changes only in the clock
that takes a snapshot, and a core reset leaves it as it is, so the APB side never captures it while it
changes. A capture is published only if no core reset was seen from the capture until the acknowledge fell.

Scan and test
-------------

The design has full scan. Every flip-flop but the reset synchronizers' is a scan flip-flop. The tile has
4 chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top brings the 32 tile chains to its own ports
(bits 4t + i for chain i of tile t) and adds 4 chains of its own: bits 32 to 34 on ``clk`` and bit 35 on
``pclk``. The RTL declares the scan ports, ties the tile's ``scan_out`` and the top's bits 32 to 35 low, and
connects the tiles' chains to the top's ports. The flow replaces the flip-flops and stitches the chains by
placement. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - tile, 0 to 3
     - ``clk``
     - 655, 656, 656, 656
   * - top, 32 to 34
     - ``clk``
     - 1045, 1045, 1046
   * - top, 35
     - ``pclk``
     - 781

Each of the top's own chains takes a band of equal count, by height, of the flip-flops in each of the west
region, the spine and the east region. It runs east through the lower half of each band and back west
through the upper half, so that it ends near its port above the SRAM bank and every link between regions
runs through the spine or along a region, never over a tile row. In ``shift`` mode both clocks run at 100 MHz.

Every register group with an enable is behind an ASAP7 integrated clock gate (``sdm_clock_gate``, test
enable on ``scan_en``): the interpolator's sample registers, the CIC combs (one clock in eight), the
configuration registers and a disabled carrier's datapath.

Physical plan
-------------

Tile
~~~~

The tile is logic only, with a 3:2 outline sized for 56% utilization from its synthesized area with scan
flip-flops, and routes on M1 to M6. At a depth of 128 the outline is 108.486 x 72.416 um (7,856 um²) for
3,987 um² of synthesized cells, 4,181 um² with scan flip-flops. All pins lie on the
south edge on M5, in the order of the data flow: ``scan_en``, ``scan_in``, ``rst_n``, ``feed_valid``,
``feed_config`` and ``feed_data`` in the west half, ``clk`` at the centre, ``tile_out`` and ``scan_out`` in the
east half.

A third of the M6 tracks over the whole tile is reserved for the top. Of every 12 tracks (0.768 um), counted
from the tile's first M6 track, tracks 4 to 7 are kept free by routing blockages across the full width, and
the LEF abstract shows them open. The supply pins are 0.288 um M6 straps in the open tracks. The tile's height
is an odd multiple of 0.032 um, so a mirrored copy placed on the top's M6 grid keeps its stripes on the top's
tracks.

What depends on the outline is derived from it by query. The pins are spread over the south edge's halves
from its measured width. The M6 supply straps are counted in reserved stripes, one strap of a net every 8
stripes (6.144 um) with VDD and VSS alternating, over M5 straps of 0.12 um every 5.4 um, so the pitch stays
as the outline shrinks and the farthest cell is closer to a strap pin. Each of the four scan chains takes a
quarter of the flip-flops by height, a band of about 17.5 um, and runs through it in columns of 4.32 um,
25 of them across the core. The tree builder clusters sinks by its buffers' load, with no fixed diameter,
so its clusters follow the outline.

Every tile port is registered at the pin inside the tile. In the spine the inputs come from registers, and
``tile_out`` passes the column adder (``sdm_column_sum``) before its register. The budget left after the
27 ps uncertainty (861.9 ps) is split evenly: 431 ps outside and 431 ps inside the tile, counted from the
mean clock arrival.
The tile's timing views give each input's setup and hold as scalars taken with an ideal edge, so each input
but the clock carries a slew limit of 100 ps, which the top's repair holds. The placer does not keep the
feeders' output registers beside their tile: in run signoff-2 those of ``carrier[6]`` sat by the SRAM bank,
about 410 um west of the tile's pins, and the budget outside the tile then covers that wire.

Top
~~~

The die is derived from the tile outline. From west to east it holds an SRAM bank of two rows of four
SRAMs, four tile columns, an 8.64 um band for the sum tree, the modulator's exclusive region and a 2.16 um
egress strip, with a 2.16 um margin for the edge pins on every side.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Part
     - um
     - Derived from
   * - SRAM bank
     - 59.400
     - four SRAMs of 8.36 um at a 14.85 um pitch, each with a 6.48 um gap east of it for pin escape and
       about five hold buffers an input (42 inputs)
   * - bank gap
     - 4.536
     - 4.32 um for the west end of the spine, where the clock enters, up to the 0.432 um tile grid
   * - tile columns
     - 448.038
     - four tiles of 108.486 um at a 113.184 um pitch, so 4.698 um channels with no cells
   * - sum band
     - 8.640
     - the four column sums and the sum tree, 160 sites
   * - modulator region
     - 34.560
     - 640 sites, for about 1,900 um² of cells at 40% (see below)
   * - egress strip
     - 2.160
     - the egress registers beside their pins
   * - width
     - 561.654
     - with both margins
   * - south tiles
     - 72.432
     - the tile and 0.016 um to put its mirrored stripes on the top's M6 tracks
   * - spine
     - 9.760
     - 36 rows, and up to the next M6 track
   * - north tiles
     - 72.416
     - the tile
   * - north strip
     - 3.342
     - 12 rows for the north scan ports' buffers, of which the tiles' row halo takes 4
   * - height
     - 162.270
     - with both margins

The modulator synthesizes to about 1,900 um² of cells, and the global placer books a further 1,700 um² of
fixed area inside any region, so its region is sized at 40% of the cell area. At 34.56 um wide it stands
about 136 um tall, 86% of the core's height, centred on the spine. With the region 51.84 um wide and 91 um
tall, as in release 1.4, global routing read the loop paths 2.5 ps lower and the die was 17.28 um wider
(run area-1). The modulator's region is exclusive during global placement only: the flow then dissolves it,
moves the modulator's cells that global placement left outside it (the timing-driven placer's buffers,
which join no group) to the mean position of the cells they connect to, and keeps the region's box as a
block property for the floorplan check. Kept to the end, the region let the detailed placer pack the whole
modulator into its corners (run top-2, sixth attempt). The south SRAM row is mirrored (MY) and the north row turned half way (R180), so that every SRAM pin
faces east and every SRAM clock pin faces the logic between the rows. North tiles are R0 and south tiles MX, either side of a spine of under 10 um. A 3.24 um strip of rows
above the north tiles holds the buffers of the north scan ports. The links from these buffers to the tiles'
pins at the spine cross the north tile row on M7, where no buffer can be placed, so the repair after global
routing leaves their nets as they are. With the tile at 108.486 x 72.416 um the die
is 561.654 x 162.270 um (91,140 um²).

Pins: ``in_*``, ``rst_n``, ``clk``, ``apb_*``, ``pclk`` and ``presetn`` on the west edge, ``out_*`` on the east
edge beside the modulator, ``scan_*`` and ``test_mode`` on the north edge. The top routes signals up to M7.
M8 and M9 carry a power mesh (straps 1.92 um wide, M8 every 6 um, M9 every 12 um), M7 straps (0.544 um, each net every 5.4 um) drop onto the tiles' M6 supply pins, and the SRAMs are reached by a
macro grid.

The clock enters at the west end of the spine. A driver at the spine's centre feeds one driver for each half
of the spine, and these feed one buffer per stop: one west of the tiles, one per column and one at the
modulator. Each stop drives its column's two tile clock pins directly and a tap for the registers nearby,
under which the tree builder grows the register tree. Sinks go to the stop nearest their clock pin. Sorted by
instance origin, the first column's tiles (origin at the column's west edge, pin at its centre) went to the
stop in the bank gap, 62 um from their pins, and arrived late with 160 ps of slew at SS (run signoff-3), which
cost 6 ps of flat FF hold at a scan input into ``carrier[0]`` on the branch build of the tile-view slew
limit. The tile's registers sit behind its own tree. The tile's timing view session writes their mean
latency at SS for transitions of 0 to 80 ps at its clock pin (205.8 ps with an ideal edge, and 213.0 to 213.7 ps at
the 35 to 39 ps of slew that the routed top of run signoff-4 gives the tile pins), and the top takes each tile's pin arrival plus the latency for the slew at
that pin. With the ideal-edge figure alone, the top's registers came out 13 ps before the tiles' in flat
timing (559.2 against 572.5 ps, run signoff-5), and flat timing, which counts the port budgets from the mean
of all registers, missed setup by 0.1 ps on an input path that sign-off, counting from the top's registers
alone, passed by 12.4 ps. After the tree, chains of BUFx12f stages
(about 16.5 ps each at SS, on estimated wires) first hold each stop's driver back to the latest stop, and
then hold each tap back until the mean arrival of the registers below it meets the tiles' registers' mean
arrival. One chain of equal length ahead of every tap, as before, had left the stops 326 to 358 ps and the
taps' register groups 461 to 595 ps against about 560 ps for the tiles' registers, and the path from a column
sum to the sum tree lost 72 ps to skew (flat SS setup -10.1 ps, branch build of the tile-view slew limit). Each SRAM's clock gate hangs on the register tree, one stage ahead of the leaf of the nearest ungated register (see Power).
After the tree, a leaf whose register clock pins exceed 45 ps of slew at SS on estimated wires gets a
stronger driver, and its sinks that still miss a buffer for each group of them within 20 um of one another;
sign-off's limit is 60 ps at TT, and routed leaves came out slower than their estimate. The misses are
counted again on a new estimate afterwards. Counted without one, as before, the count after the fix
repeated the count before it (9 and 9 pins in run signoff-9). Counted again on release 1.4's placed top, the
same 9 pins were still over 45 ps on the three new buffers' nets, up to 88.0 ps, so the fix does not close
what it finds; the ECO's clock step on extracted wires closed them there (run signoff-10). One buffer at the
centre of all of a leaf's misses had left a far register 96 um from it, at 73.6 ps once routed (run
signoff-2). The egress registers, at the east end of the spine, are reached about
60 ps before the ingress registers at the west end, while every port register must be clocked within 5%
of the period of its clock's mean: BUFx2 stages ahead of their clock pins bring them to within 15 ps of the
ingress registers' mean. With the taps balanced, all the port registers came out about 50 ps before the clk
mean (sign-off's port skew 51.8 ps against 44.4, run signoff-4), so each ECO pass also gives every port
flip-flop more than 15 ps before the mean BUFx2 stages ahead of its clock pin, at most four registers a
buffer. Before that, each ECO pass brings the taps again to the tiles' registers on extracted wires: a tap
whose registers' mean is more than half a stage (8.25 ps) before the tiles' gets BUFx12f stages ahead of it,
one at a time, at most three. An ECO stage after detailed routing extracts the routed top in a session of its own (the extractor drops
the router's patches from the database in memory). Where the flow's extracted slack is under 5 ps of setup or of
hold, or a clock pin misses its slew limit, a pass works against the extracted parasitics: it repeats both
clock fixes, repairs slew, setup with a margin of 15 ps and hold with a margin of 12 ps, the hold repair
keeping the 15 ps of setup, moves only new and resized cells (each with a
site clear either side), and routes again the nets on their pins. It also unroutes every net whose own
wire runs along one of its pins across a line of the gcell grid. In a later iteration of the detailed
router, a worker whose edge lies on that line takes the pin in from the wire's end but keeps only the access
points inside its own box, and stops with DRT-1231 when they all lie beyond the line. In run signoff-9 this
was ``registers/carrier[5].frequency_value[31]`` SE, an SDFHx1 whose SE pin is an M2 strip entered from the
west across x = 41040, a gcell line that is a worker edge only at the third iteration's offset. The error
repeats on the unchanged routed database, with no ECO edit near the flop. Where the router still stops on a
pin without an access point, the pass is run again in a new session with the nets on the named pins unrouted
too, at most twice, and then once with every signal wire removed and routed again along the guides. A
second pass follows on the first one's database while the goal is not met: the first pass times the nets of
its new clock buffers without wires, and in run signoff-2 such a buffer moved a register's hold to -7.6 ps.
A third pass follows the second on the same terms, since the second pass's port step can add clock buffers of
its own. Of the routed database and the passes', the stage keeps the one with the better worst slack among those with
no miss, and never a pass that leaves routing violations.

Every ECO session reads the project's SDC again once the extracted parasitics are in, and a pass reads it
again after its clock steps, so that the port budgets count from the register nearest the mean arrival on
extracted wires, as sign-off's do. Sign-off chooses that register in a session of each corner, while the ECO
loads both corners, where the helper chooses the register nearest the mean at both at once. The ECO
therefore sets ``FLOW_BUDGET_CORNER``, and the SDC then takes the register nearest the mean at that corner
alone: the slow corner's for setup and the fast corner's for hold, since OpenSTA keeps one reference pin for
a port's maximum and minimum delays. On release 1.4's final database the register for both corners was
``carrier[2].feeder/feed_config``, 605.6 ps late at SS, and sign-off's at SS ``carrier[2].buffer/hold_data[21]``,
on the mean but 609.9 ps late. That was the whole of the 4.3 ps by which the ECO read the input paths above
sign-off (+16.3 against +12.0 ps). With the registers chosen per corner, the ECO's extraction session read
+12.0 ps of setup and +11.0 ps of hold on that database, every endpoint within 0.001 ps of sign-off; the
flow's extracted parasitics and sign-off's were the same. The ECO's goal is therefore sign-off's own margin
of 5 ps, for setup and hold. In run signoff-10 the ECO's last extraction read +24.0 ps of setup and +12.1 ps
of hold, and sign-off +23.96 and +12.14 ps. The SDC that the flow writes after the tree keeps the register chosen on
estimated wires: on run signoff-6's final database the ECO read +9.0 ps of setup and +12.0 ps of hold where
sign-off read +3.7 and +10.5 ps, and +2.2 and +10.5 ps with the SDC read again. In run signoff-7 the ECO's
last extraction read +10.7 ps of setup and +12.0 ps of hold, sign-off +10.9 and +12.0 ps. The setup repair,
not the port step, closes the input paths behind the ingress slot decode (``in_tag`` to
``carrier[5].buffer/hold``). In run signoff-8 the ECO's last extraction read +6.4 ps of setup and sign-off
+2.1 ps, on ``in_tag[2]`` to the enable of the clock gate ``carrier[0].buffer/count_gate``, whose clock pin
sits about 150 ps ahead of the mean register. The second pass's hold repair, which then had no setup margin,
had put a hold buffer between the port and its input buffer, ahead of all ten loads, for the late ingress
registers among them. The hold repair now keeps the setup repair's margin, so it buffers only the loads that
need it. The flow's repairs before the ECO still read the budgets from the register chosen for both corners,
on estimated wires.

Power
~~~~~

Each SRAM is clocked through a clock gate in its wrapper (``sdm_sram_256x32``), enabled by the SRAM's chip
enable, so it sees a clock edge only in a cycle that reads or writes it. The chip enable stays connected, and
the SRAM behaves as before. The SRAM's Liberty model charges 1.345 pJ to every clock edge, rising or falling,
whether the chip enable is high or not: 3.03 mW an SRAM at 1.125 GHz, 24.3 mW of the top's 243.3 mW at the
workload in release 1.3 (``runs/power-1.rst``), where each SRAM was enabled in 12% of cycles. In the flow the
gate's clock pin is taken off the clock net before the tree is built and connected after it one stage ahead
of the leaf buffer of the nearest register, so that the gate's delay stands in for the leaf's and the SRAM is
clocked with the registers around it.

The tile's logic is mapped with every size of the kit's cells, the sizes below x1 (``xp``) and x1p5
included, and the outline is sized from that netlist at 56%. Mapped with x1 as the smallest size, as at RTL
freeze, the tile's cells took 4,942 um² and the outline was 120.096 x 79.968 um; mapped with every size they
take 3,987 um², and the outline is 108.486 x 72.416 um. ABC maps to LVT cells only. Offered SLVT as well, it
took SLVT cells as freely as LVT ones of the same area, and the placed tile was 37.5% SLVT against the
limit of 35% (run area-1). The timing repairs swap SLVT in where a path needs it, which left 0.8% SLVT in
the routed tile of run signoff-10.

After the tree, every logic cell off the clock network takes the smallest cell of its function and
threshold voltage. Repair then gives drive back where it is needed, before detailed placement: slew is held
to 60% of the 320 ps limit, and the timing repairs after the tree and at global route leave 10 ps of setup.
Flip-flops, clock gates, buffers, ties and delay cells keep their size. On release 1.3's tile after the tree
this took the tile's estimate at the workload from 22.89 to 20.69 mW (``runs/power-1.rst``). On a netlist
already mapped with every size it still downsized 31,197 cells and took the estimate from 41.40 to
40.41 mW, with setup and hold after the tree's repair as without it (run area-1). That estimate takes the
activity of the registers from release 1.4's sign-off run and propagates it through the new netlist's logic,
so it is higher than sign-off's figure and serves only to compare the two. The top keeps x1 as its smallest
size: with the ``xp`` cells free there, a port path missed setup at global route (``runs/power-1.rst``).

The tile's don't-use list, entry by entry:

- The sizes below x1 (``*xp*``, ``*x1p*``) are free. In a pin-access run of the detailed router
  (``scripts/pin_access.tcl``), every signal pin of the 59 such logic cells, in LVT and SLVT, in both row
  orientations and both track offsets, and in abutted rows, had at least two access points, against three
  for the x1 and larger cells of the same functions. Four cells have a pin with only two (``OAI21xp5`` B,
  ``MAJIxp5`` A, ``O2A1O1Ixp5`` A2, ``OAI31xp67`` A1 and A2). Release 1.4's routed tile held 13,805 cells of 14
  of these masters, 477 of them ``OAI21xp5``, and sign-off's DRC passed it. Detailed routing and sign-off's DRC
  of the tile judge the rest.
- ``HB*``: the delay cells stay out, so that hold repair buffers with ``BUF`` cells as in release 1.4. Pin
  access gives no reason either way.
- ``SDF*``: the flow maps to ``DFFHQNx*`` and swaps each flip-flop to its scan twin (``SDFHx1``, the
  smallest) in the database. Kept, so repair cannot upsize a scan flip-flop. Freeing it gains no power,
  since x1 is the smallest scan flip-flop, and both levels meet timing without it.
- ``DFFHQx4``: it has no scan twin.
- ``ICG*``: the clock gates are instantiated by name in ``sdm_clock_gate``; the list keeps the resizer
  from changing them.

The top's list is the kit's stock list (``*xp*``, ``*x1p*``, ``SDF*``, ``ICG*``) plus ``DFFHQx4``.

The static IR-drop limit of 3% per rail is shared as 1.0% in the tile and 2.0% in the top, because the drops
of the levels add. The top is fed from a bump array of 30 um pitch whose columns alternate between VDD and VSS.
The top's power run takes each tile's power from the tile's own sign-off run on the same workload, and each
SRAM as 2 mW, so the current of all eight tiles flows in the top's grid. A tile power of zero in that run is an
error.

RTL freeze
----------

The RTL was frozen at commit fa1fb35. A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit.

Coefficient table
-----------------

``model/design_constants.py`` designs the interpolator and the loop, checks the state bounds, and writes the
values below together with ``rtl/sdm_coefficients_pkg.sv``.

.. include:: coefficients.rst
