Integration notes
=================

Ahlen-VDEC takes six composite cameras, digitized by an external AFE, and sends each as a BT.656-style
4:2:2 byte stream on one of three double data rate lanes to the recording SoC. These notes collect
what a board and its software must provide and what they can expect. The pins, their timing and the
registers are given in full in "Ahlen-VDEC interface", and the derivations of the figures below in
"Ahlen-VDEC specification", section Budgets.

Board clocks
------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 18 42

   * - Clock
     - Source
     - Frequency
     - Requirement
   * - ``core_clk``
     - board oscillator
     - 108 MHz
     - the board reference
   * - ``afe_clk``
     - the AFE, forwarded with its data
     - 36 MHz
     - frequency-locked to ``core_clk``'s reference, 50% duty cycle
   * - ``out_clk``
     - board
     - 36 MHz
     - frequency-locked to ``core_clk``'s reference, 50% duty cycle

The three clocks may have any phase to each other, but the average rates of ``afe_clk`` and
``out_clk`` must be exactly one third of ``core_clk``. The usual way is one reference from which the
board derives ``core_clk``, the AFE's sampling clock and ``out_clk``.

Both edges of ``afe_clk`` and ``out_clk`` carry data. At the slow corner the odd channel of each lane
has about 0.44 ns of setup margin at the receiver with a 50% duty cycle at the ``out_clk`` pin, and any
duty-cycle error of the board clock comes off that margin. This figure is derived from the kit's pad
Liberty and has not yet been measured on the routed chip.

Reset sequence
--------------

1. Hold ``rst_n`` low, and ``test_mode`` and ``scan_en`` low, while the supplies and the three clocks
   start.
2. Release ``rst_n``. It needs no timing relation to any clock, because each clock domain releases its
   reset through its own synchronizer, on the second edge of its clock after ``rst_n`` rises. A domain
   whose clock is not yet running stays in reset until that clock starts.
3. Start SPI frames no earlier than 40 ns after ``rst_n`` rises.

After reset every channel is set to 960H NTSC and hunts for its first full-width horizontal sync. The
datapath starts once the input FIFO holds three words, and the lanes send blanking until their
channels' first complete lines.

Bring-up register sequence
--------------------------

1. Read ``CHIP_ID`` (0x00) and expect 0x56.
2. Write each channel's ``CHC_CONTROL`` (0x40 + 8C) with its standard: bit 0 for PAL and bit 1 for
   960H. A write that changes the standard resets that channel's context by itself.
3. If the camera's rates are known, preload the resampler step (``CHC_STEP0`` to ``CHC_STEP2``) and the
   subcarrier increment (``CHC_NCO0`` to ``CHC_NCO2``), least significant byte first. Write all three
   bytes of one preload before any byte of another.
4. Write ``IRQ_ENABLE`` (0x05) with the events the host wants: loss of line lock per channel (bits 0 to
   5), input underflow (bit 6) and BIST done (bit 7).
5. Optionally run memory BIST before video starts: write ``CONTROL`` with ``BIST_START``, wait for
   ``STATUS.BIST_DONE`` (about 190 us), and read ``BIST_FAIL0`` and ``BIST_FAIL1``.
6. Wait for ``LINE_LOCKED`` and ``BURST_LOCKED`` in each channel's ``CHC_STATUS``.
7. Clear ``STATUS.UNDERFLOW`` and ``IRQ_STATUS`` by writing ones, since the start-up may have set them.

A write of ``CONTROL`` sets all its bits at once, so a BIST start must carry any soft reset bits that
the host wants to keep.

Pin loading
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Pins
     - Pad cell
     - Load
   * - ``lane0_d`` to ``lane2_d``, ``lane0_clk`` to ``lane2_clk``
     - ``sg13g2_IOPadOut16mA``
     - 5 pF per pin in the timing constraints
   * - ``spi_miso``, ``irq``
     - ``sg13g2_IOPadOut4mA``
     - 5 pF in the constraints, 10 pF in the SPI timing table
   * - all inputs
     - ``sg13g2_IOPadIn``
     - 0.22 pF pad capacitance

The lane timing holds at the pins, so traces from the chip to the receiver should be matched between
each lane's clock and its eight data bits. The pads' rise and fall delays differ by about 0.3 ns at the
fast corner, and the chip already delays the data to cover this.

The table below gives every pad of the ring in the routed layout. Each side is counted
counter-clockwise, seen from above, from the corner where it starts, so the west side runs from the
north-west corner southwards, the south side from the south-west corner eastwards, the east side from
the south-east corner northwards and the north side from the north-east corner westwards. The
coordinates are bond pad centres in um from the lower-left corner of the die. ``scripts/pinout.tcl``
generates the table from the routed database, and ``make pinout`` fails when the pads differ from the
pad plan in "Ahlen-VDEC interface", section Pins, or from this table.

.. include:: pinout.rst

What the lanes deliver
----------------------

Lane k carries channel 2k (the even channel) and channel 2k+1 (the odd channel), one byte of each per
``out_clk`` period. The receiver captures the even channel's byte on the falling edge of
``lanek_clk`` and the odd channel's byte on the rising edge. Data changes between 0.6 ns and 7.0 ns
after the clock edge that precedes it, measured at the pins.

Each channel's stream follows BT.656 framing:

* blanking (0x80 in Cb and Cr positions, 0x10 in Y positions) between lines
* SAV (FF 00 00 XY), then exactly 1,920 active bytes in 960H or 1,440 in 720H, in the order Cb Y Cr Y
* EAV (FF 00 00 XY), with XY carrying F, V and H as in BT.656
* active values from 1 to 254 only.

Both formats leave at 36 MB/s per channel, and a line is sent once per camera line. A nominal NTSC line
of 63.556 us spans 2,288 byte periods, so a 960H line is followed by about 360 bytes of blanking and a
720H line by about 840. The receiver must therefore frame on SAV and EAV, not on a fixed count of
bytes per line.

The video leaves one line after it arrives, because the comb separates the middle of three lines. A
line also waits until 64 bytes (960H) or 384 bytes (720H) of it are buffered, so that the lane never
overtakes a camera up to 1% slow.

Every line that starts is completed. If a line stops arriving (a relock, a channel reset, a standard
change or BIST), the lane fills the missing bytes with blanking values and sends EAV, and the channel's
next line starts with a new SAV. A channel's reset or standard change never disturbs its lane partner.

Known limits
------------

* ``afe_clk`` must not drift. An ``afe_clk`` that runs slow comes up one input word short about every
  nine lines at 50 ppm (2,288 x 50e-6 = 0.11 words a line) and sets the underflow status each time. One
  that runs fast drops an input word each time the input FIFO is full, and this is not reported.
* ``out_clk`` must be frequency-locked as well. The lane must drain a channel at least as fast as it
  is produced, at most 35.91 MB/s for a 960H camera 1% fast, so ``out_clk`` may be at most 0.25% slow.
  The bench runs cover 100 ppm fast and slow.
* Cameras within 1% of their nominal line rate are supported. The grids keep the resampler's step at
  1.0 or above for cameras 1% fast, and the line-start levels cover cameras 1% slow.
* BIST overwrites the line history, and the lanes send blanking while it runs. Every channel relocks
  afterwards, so BIST belongs to bring-up or to times when a short loss of video is acceptable.
* ``test_mode`` and ``scan_en`` must be low in functional use. In test mode ``lane0_d`` carries the scan
  outputs.

The following are not yet measured on a routed and signed-off chip. Until then they are derived from
the kit's Liberty and LEF data or from estimates in the specification.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Basis so far
   * - Core power of the workload
     - estimate of 150 mW, of which the twelve SRAMs take at most 40 mW
   * - Static IR drop
     - limit of 19 mV (1.6%) at the workload's power, not yet measured
   * - Lane output lag and setup margin
     - 0.6 to 7.0 ns target, about 0.44 ns setup margin at slow, from pad Liberty
   * - Timing at 108 MHz
     - stage budgets from the slow Liberty, not yet signed off
