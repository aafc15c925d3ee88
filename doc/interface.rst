Interface
=========

This chapter gives what is seen at the ports and registers of ``saimaa_sdm`` and ``sdm_tile``. The function
behind them is in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a word is offered
   * - ``in_tag``
     - in
     - 3
     - ``clk``
     - carrier of the word
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - I in bits 31:16, Q in bits 15:0, two's complement
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the word on the inputs is accepted in this clock if ``in_valid`` is high
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - ``out_bits`` carries decisions
   * - ``out_bits``
     - out
     - 4
     - ``clk``
     - four output bits, bit 0 the earliest
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - holds the reset synchronizers released
   * - ``scan_in``
     - in
     - 36
     - ``clk`` (bit 35 ``pclk``)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - ``clk`` (bit 35 ``pclk``)
     - scan chain outputs, tied low in the RTL

A transfer on the ingress port happens in every clock in which ``in_valid`` and ``in_ready`` are both high.
The source must hold ``in_tag`` and ``in_data`` stable while ``in_valid`` is high and ``in_ready`` is low,
and keep ``in_valid`` high until the word is accepted.

Ingress behaviour
-----------------

``in_ready`` is high in a clock exactly when all of these hold:

- the core is out of reset and its start-up configuration exchange has completed (``in_ready`` falls as soon as
  ``rst_n`` falls, without waiting for a clock edge);
- the frame timer is not running, or its phase is neither 15 nor 0;
- the carrier whose tag is expected next has room for one more sample, counting the word that is still in the
  ingress register. The expected tag is the tag after that of the last accepted word (tag 0 before the timer
  starts).

Before the frame timer starts, accepted words with a tag other than 0 are discarded. The first accepted
tag-0 word starts the timer and is stored.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - ingress write and read slot on one SRAM
     - cannot occur, because ``in_ready`` is low in phase 15
   * - ingress write and hold-register write on one SRAM
     - cannot occur, because ``in_ready`` is low in phase 0
   * - word for a carrier with no room (rotation broken)
     - the word is accepted, dropped and counted in ``OVERRUN_COUNT``
   * - sample not stored when its slot comes
     - zero is fed, counted in ``UNDERRUN_COUNT``
   * - underruns in 4 consecutive slots
     - numbering restarts at the next tag-0 word, counted in ``RESYNC_COUNT``
   * - delay change in mid-traffic
     - used from the first slot after the core has taken it (see the specification)

Egress behaviour
----------------

From the moment ``rst_n`` falls, and from its release until the first decision, ``out_valid`` is low and
``out_bits`` is
4'b0101 (time order +1, -1, +1, -1, which has no DC and lies at the Nyquist frequency). Once ``out_valid``
rises it stays high in every clock until the next core reset.

APB slave
---------

The slave follows APB with zero wait states. ``apb_pready`` is high in every access phase, except while the
APB side is in reset (``presetn`` low, and the two ``pclk`` cycles after its release), when it is low and no
transfer completes. Reads and writes of unused addresses, writes to read-only registers, addresses with
bits 1:0 not zero and writes to ``DELAY`` of a 32-bit value above 256 complete with ``apb_pslverr`` high, and
change no register.
``apb_prdata`` is zero except in the access phase of a read.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x53444D01
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``COMMIT``: write 1 to commit. Reads 1 from a commit until the exchange that takes it has ended,
       also across a core reset
   * - 0x00C
     - ``ENABLE``
     - RW
     - 0x00
     - bit c enables carrier c. Bits 31:8 read 0 and ignore writes
   * - 0x010 + 4c
     - ``FREQ0`` to ``FREQ7``
     - RW
     - 0
     - NCO frequency word of carrier c, 4.5 GHz / 2^32 per LSB
   * - 0x030 + 4c
     - ``DELAY0`` to ``DELAY7``
     - RW
     - 0
     - bits 8:0, delay of carrier c in samples, 0 to 256
   * - 0x050
     - ``UNDERRUN_COUNT``
     - RO
     - 0
     - bits 15:0, saturating. The underruns of a slot are added at once
   * - 0x054
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x058
     - ``RESYNC_COUNT``
     - RO
     - 0
     - bits 15:0, saturating

``ENABLE``, ``FREQ`` and ``DELAY`` are programmable registers. Writing them does not change what the core
uses. Writing 1 to ``CONTROL.COMMIT`` copies all of them into the committed copy at once and flags the
change to the core, which takes the whole committed copy in one exchange. Writing 0 has no effect. With both
sides out of reset, the core uses a commit from a frame that starts at most 28 ``pclk`` cycles after the write.

The counters count in the core and are cleared by a core reset. The APB side holds a copy, which lags the
core by at most 20 ``pclk`` cycles and is cleared by an APB reset. During a core reset the copy keeps the
values from before the reset, and it shows the cleared counters within 20 ``pclk`` cycles of the release of
``rst_n``.

.. list-table:: Requests that meet on the configuration
   :header-rows: 1

   * - Case
     - Outcome
   * - write to a programmable register during an exchange
     - allowed, changes only the programmable register
   * - commit during an exchange
     - held as pending (``CONTROL`` reads 1) with the programmable values of its write; these are loaded into
       the committed copy when the exchange has ended, and taken by the core in a new exchange
   * - second commit before the core has taken the first
     - the values of the later commit's write are committed, and the core takes them in one exchange
   * - APB reset during the start-up exchange
     - the exchange is abandoned; the core repeats it once the APB side is out of reset, with the default
       values, and ``in_ready`` rises after it
   * - core reset during an exchange
     - the APB side abandons it and unfreezes the committed copy; after the core's release a new start-up
       exchange takes the committed copy
   * - APB access during an APB reset
     - no transfer completes (``apb_pready`` low)

Reset timing
------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 64 ``clk`` cycles (56.9 ns)
     - core datapath, delay buffers, modulator and counters to their start state; ``in_ready`` and
       ``out_valid`` low; APB registers unchanged
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - registers to their defaults, exchange abandoned; core keeps its configuration and keeps running

After ``rst_n`` rises, ``in_ready`` rises once the start-up exchange has completed. With both clocks running
and the APB side out of reset and idle, that takes 2.6 to 3.8 ``pclk`` cycles (26 to 38 ns), depending on the
phase of the two clocks and on how the synchronizers resolve. The core raises its request at the fifth ``clk``
edge after the release, the acknowledge rises at the third ``pclk`` edge after the request, and ``in_ready``
rises at the fourth ``clk`` edge after the acknowledge. When ``presetn`` is released later than ``rst_n``,
``in_ready`` rises within 6 ``pclk`` cycles of the ``presetn`` release.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's spine register. ``tile_out`` is zero after the second
       ``clk`` edge at which ``rst_n`` is low
   * - ``feed_valid``
     - in
     - 1
     - a sample is on ``feed_data`` (one clock per frame)
   * - ``feed_config``
     - in
     - 1
     - a configuration word is on ``feed_data``: the frequency word one clock after the sample, the control word
       (bit 0 enable, bits 31:1 ignored) one clock later
   * - ``feed_data``
     - in
     - 32
     - sample (I in 31:16, Q in 15:0) or configuration word
   * - ``tile_out``
     - out
     - 56
     - four 14-bit samples, the earliest in bits 13:0
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Every tile port is registered inside the tile at the pin.
