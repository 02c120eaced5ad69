Ahlen-VDEC interface
====================

Ahlen-VDEC takes six composite cameras, digitized at 36 MSa/s by an external AFE, and sends each as a
BT.656-style 4:2:2 byte stream. Two streams share one output lane, so three lanes carry the six
channels. A host configures the chip and reads its status over an SPI port, and an interrupt pin
reports loss of sync, input underflow and the end of memory BIST. This note describes what can be seen
at the pins and registers. The internal units are described in their own sections of the
specification.

This note describes releases 1.3 and 1.4. Release 1.3, a metal-only revision of release 1.2, adds
one register bit, ``CONTROL.IRQ_ACTIVE_LOW`` (bit 5), which sets the level of ``irq`` (see `Interrupt
polarity`_). Release 1.4 keeps the bit, with the same behaviour, as an ordinary register of its RTL.
Everything else is as in release 1.2, and with the bit clear the chip behaves exactly as release 1.2.
On release 1.2 the bit does not exist: a write of it is ignored and it reads 0.

Pins
----

The chip has 88 pads: 68 signal pads and 20 supply pads. Inputs use ``sg13g2_IOPadIn``, the lanes and
their forwarded clocks ``sg13g2_IOPadOut16mA``, and ``spi_miso`` and ``irq`` ``sg13g2_IOPadOut4mA``.
Every output is driven at all times. There are no bidirectional or tristate pins.

.. list-table:: Signal pins
   :header-rows: 1

   * - Side
     - Pins
     - Count
     - Direction
     - Pad cell
     - Function
   * - west
     - ``afe_ch0_d[4:0]``, ``afe_ch1_d[4:0]``, ``afe_ch2_d[4:0]``
     - 15
     - in
     - ``sg13g2_IOPadIn``
     - AFE data of channels 0 to 2. Scan inputs in test mode (see below).
   * - west
     - ``afe_clk``
     - 1
     - in
     - ``sg13g2_IOPadIn``
     - AFE clock, 36 MHz, forwarded with the AFE data
   * - north
     - ``afe_ch3_d[4:0]``, ``afe_ch4_d[4:0]``, ``afe_ch5_d[4:0]``
     - 15
     - in
     - ``sg13g2_IOPadIn``
     - AFE data of channels 3 to 5
   * - east
     - ``lane0_d[7:0]``, ``lane0_clk``
     - 9
     - out
     - ``sg13g2_IOPadOut16mA``
     - Lane 0 (channels 0 and 1) and its forwarded clock. ``lane0_d`` carries the scan outputs in
       test mode.
   * - east
     - ``lane1_d[7:0]``, ``lane1_clk``
     - 9
     - out
     - ``sg13g2_IOPadOut16mA``
     - Lane 1 (channels 2 and 3) and its forwarded clock
   * - east
     - ``out_clk``
     - 1
     - in
     - ``sg13g2_IOPadIn``
     - Output clock, 36 MHz
   * - south
     - ``lane2_d[7:0]``, ``lane2_clk``
     - 9
     - out
     - ``sg13g2_IOPadOut16mA``
     - Lane 2 (channels 4 and 5) and its forwarded clock
   * - south
     - ``core_clk``
     - 1
     - in
     - ``sg13g2_IOPadIn``
     - Core clock, 108 MHz
   * - south
     - ``rst_n``
     - 1
     - in
     - ``sg13g2_IOPadIn``
     - Chip reset, active low, asynchronous assertion
   * - south
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - 3
     - in
     - ``sg13g2_IOPadIn``
     - SPI clock, chip select (active low) and data in
   * - south
     - ``spi_miso``
     - 1
     - out
     - ``sg13g2_IOPadOut4mA``
     - SPI data out
   * - south
     - ``irq``
     - 1
     - out
     - ``sg13g2_IOPadOut4mA``
     - Interrupt, active high after reset; active low with ``CONTROL.IRQ_ACTIVE_LOW`` set (from release 1.3)
   * - south
     - ``test_mode``, ``scan_en``
     - 2
     - in
     - ``sg13g2_IOPadIn``
     - Test mode and scan shift enable. Both must be low in functional use.

The sides hold 16 (west), 15 (north), 19 (east) and 18 (south) signal pads. Each side also has three
core supply pads and one pad of each IO supply.

.. list-table:: Supply pads
   :header-rows: 1

   * - Side
     - ``sg13g2_IOPadVdd``
     - ``sg13g2_IOPadVss``
     - ``sg13g2_IOPadIOVdd``
     - ``sg13g2_IOPadIOVss``
     - Pads on the side
   * - west
     - 2
     - 1
     - 1
     - 1
     - 21
   * - north
     - 1
     - 2
     - 1
     - 1
     - 20
   * - east
     - 2
     - 1
     - 1
     - 1
     - 24
   * - south
     - 1
     - 2
     - 1
     - 1
     - 23

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 108 MHz (9.259 ns)
     - From the board reference
   * - ``afe_clk``
     - 36 MHz (27.777 ns)
     - Frequency-locked to the board reference of ``core_clk``, any phase, 50% duty cycle
   * - ``out_clk``
     - 36 MHz (27.777 ns)
     - Frequency-locked to the board reference of ``core_clk``, any phase, 50% duty cycle

The three clocks are asynchronous to each other in phase. The average rate of ``afe_clk`` must be
exactly one third of ``core_clk``, because the input FIFO has no rate headroom. An ``afe_clk`` that
runs 50 ppm slow comes up one word short about every nine lines, and each shortfall sets the
underflow status (``STATUS.UNDERFLOW`` and ``IRQ_STATUS.UNDERFLOW``). An ``afe_clk`` that stops and
restarts sets the underflow status once, after which the channels resynchronize and the output is
correct again. The input FIFO absorbs a stop of up to five periods, so only a stop of six periods or
more is sure to set the underflow status, and a shorter one may pass unreported.

The lane clocks ``lane0_clk`` to ``lane2_clk`` are forwarded copies of ``out_clk``. Their half-periods
follow those of ``out_clk``.

AFE input
---------

Each channel sends one 10-bit unsigned sample per ``afe_clk`` period on its five pins
``afe_chC_d[4:0]``. Bits 9:5 are taken at the rising edge of ``afe_clk`` and bits 4:0 at the following
falling edge. The AFE codes that the design expects are 16 for the sync tip, 240 for blanking and 800
for white (100 IRE in NTSC, 700 mV in PAL). The front end takes a camera's blanking level only from
low-passed samples of 176 to 304 codes and its sync tip only from samples at 96 codes or below, so
a camera's blanking must lie within 64 codes of 240 and its sync tip at 96 codes or below (a signal
at 64% or more of its nominal level, with blanking at 240). A nominal camera line is 2,288 samples in NTSC and 2,304 in
PAL.

Both edges of ``afe_clk`` capture data, so each half-period of 13.9 ns is one data period. At the pins
the data may change from 0.0 ns to 6.0 ns after each edge of ``afe_clk`` and must then hold until the
next edge. The same budget applies to rising and falling edges.

Lane output
-----------

Lane k carries channel 2k (the even channel) and channel 2k+1 (the odd channel). Each channel sends one
byte per ``out_clk`` period, so a lane moves two bytes per period in double data rate. The receiver
captures the even channel's byte on the falling edge of ``laneK_clk`` and the odd channel's byte on
the rising edge. The design plans data on ``laneK_d[7:0]`` to change between 0.6 ns and 7.0 ns after
the forwarded clock edge that precedes it, measured at the pins, and budgets 6.0 ns of external delay
in each 13.9 ns half-period, on both edges. The sign-off times the lane pins against that budget at
each corner; the measured margins, which are wider than planned, are in the integration notes.

Each channel's byte stream follows BT.656 with the framing below.

* While no line is being sent, the channel sends blanking, 0x80 and 0x10 alternately, with 0x80 in the
  Cb and Cr positions and 0x10 in the Y positions.
* A line starts with SAV (0xFF, 0x00, 0x00, XY with H = 0), then N active bytes in the order Cb, Y, Cr,
  Y, and ends with EAV (0xFF, 0x00, 0x00, XY with H = 1). Blanking follows until the next SAV.
* N is 1,920 for a 960H line and 1,440 for a 720H line. The format is carried with each line, so it
  changes only at a line start.
* Active bytes are clipped to 1 to 254, so 0x00 and 0xFF appear only in SAV and EAV.
* Lines are sent as the decoder releases them, so the number of blanking bytes between EAV and the
  next SAV varies. Every line that the decoder produces is sent, including the lines of the vertical
  interval.
* If a channel's data runs out inside a line, the lane sends blanking values for the missing bytes
  (0x80 in Cb and Cr positions, 0x10 in Y positions), then EAV. It then drops that channel's data up to
  the next line start and sends blanking in the meantime. The line keeps its full length of N bytes.

The XY byte is 1, F, V, H, P3, P2, P1, P0 from bit 7 to bit 0, with P3 = V xor H, P2 = F xor H,
P1 = F xor V and P0 = F xor V xor H. F is 0 in the first (odd) field and V is 1 in lines of vertical
blanking. After a clear or a loss of line lock, a channel's line count follows its camera only from
the first vertical sync after the relock, so F and V carry no meaning until the line after that
vertical sync, at most about one field later. They follow BT.656 from that line on.

.. list-table:: XY codes
   :header-rows: 1

   * - F
     - V
     - SAV (H = 0)
     - EAV (H = 1)
   * - 0
     - 0
     - 0x80
     - 0x9D
   * - 0
     - 1
     - 0xAB
     - 0xB6
   * - 1
     - 0
     - 0xC7
     - 0xDA
   * - 1
     - 1
     - 0xEC
     - 0xF1

The comb filter works on three lines, so a line leaves the chip while the following line arrives.
Each channel starts sending a line once 64 bytes (960H) or 384 bytes (720H) of it are buffered, which
lets cameras up to 1% slow finish every line without a gap.

SPI port
--------

The SPI port is a slave in mode 0 (clock idle low, data sampled on the rising edge of ``spi_sclk`` and
changed on the falling edge). The chip oversamples ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` with
``core_clk`` through two-stage synchronizers, so the port needs ``core_clk`` running.

A frame is 16 bits, most significant bit first, while ``spi_cs_n`` is low.

.. list-table:: Frame
   :header-rows: 1

   * - Bit
     - 15
     - 14 to 8
     - 7 to 0
   * - From the host
     - R/W (1 = read, 0 = write)
     - Address A6 to A0
     - Write data D7 to D0, or don't care for a read
   * - On ``spi_miso``
     - 0
     - 0
     - Read data D7 to D0, or 0 for a write

The register is read shortly after the eighth rising edge. In a read, ``spi_miso`` carries D7 from the
eighth falling edge onward and changes after each following falling edge, and the host samples it on
rising edges 9 to 16. A write takes effect after the sixteenth rising edge. Outside the data bits of
a read, and while ``spi_cs_n`` is high, ``spi_miso`` is low. ``spi_miso`` is a push-pull output, so the
chip cannot share its SPI bus with another slave's data out.

A frame that ends before its sixteenth rising edge writes nothing. Clock edges after the sixteenth are
ignored until ``spi_cs_n`` rises, so each frame makes exactly one access. There is no address
increment.

.. list-table:: SPI timing at the pins
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` frequency
     -
     - 10 MHz
   * - ``spi_sclk`` high time
     - 40 ns
     -
   * - ``spi_sclk`` low time
     - 40 ns
     -
   * - ``spi_cs_n`` falling to first ``spi_sclk`` rising
     - 20 ns
     -
   * - ``spi_mosi`` setup before ``spi_sclk`` rising
     - 10 ns
     -
   * - ``spi_mosi`` hold after ``spi_sclk`` rising
     - 20 ns
     -
   * - Sixteenth ``spi_sclk`` rising to ``spi_cs_n`` rising
     - 20 ns
     -
   * - ``spi_cs_n`` high between frames
     - 40 ns
     -
   * - ``spi_sclk`` falling to ``spi_miso`` valid, 10 pF load
     -
     - 40 ns
   * - ``spi_sclk`` falling to ``spi_miso`` change
     - 18 ns
     -
   * - ``rst_n`` rising to first ``spi_sclk`` rising
     - 40 ns
     -

The limits follow from the synchronizers. The logic behind them acts on an edge at a pin two or three
``core_clk`` periods later (18.5 ns to 27.8 ns), and after a falling edge ``spi_miso`` changes at that
``core_clk`` edge. The 40 ns for ``spi_miso`` adds the pads, the registers and their wires at the slow
corner to three periods, and holds at 10 pF at every corner ("Ahlen-VDEC specification", section SPI
read timing). In a read, the low time of ``spi_sclk`` must also cover 40 ns plus the host's input
setup time. At 10 MHz with a 50% duty cycle that leaves the host 10 ns.

Internally, a write changes its register two to three ``core_clk`` periods after the sixteenth rising
edge at the pin. A read samples its register three to four periods after the eighth rising edge.

Registers
---------

Registers are eight bits wide. Addresses and bits not listed read as 0 and ignore writes. Access types
are RW (read and write), RO (read only), W1C (read, and write 1 to clear a bit), WO (write only, reads
as 0) and W1S (write 1 to act, reads as 0).

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0x56
     - Chip identifier
   * - 0x01
     - ``CONTROL``
     - RW, W1S
     - 0x00
     - Soft resets, BIST start and interrupt polarity
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x00
     - Underflow, BIST done and BIST running
   * - 0x03
     - ``BIST_FAIL0``
     - RO
     - 0x00
     - Fail bits of macros 0 to 7
   * - 0x04
     - ``BIST_FAIL1``
     - RO
     - 0x00
     - Fail bits of macros 8 to 11
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0x00
     - Interrupt enables
   * - 0x06
     - ``IRQ_STATUS``
     - W1C
     - 0x00
     - Interrupt status
   * - 0x08 to 0x0A
     - ``ROT_RUN0`` to ``ROT_RUN2``
     - RO, clear on write
     - 0x00
     - Rotations run, 24 bits, least significant byte first
   * - 0x0B to 0x0D
     - ``ROT_SPAN0`` to ``ROT_SPAN2``
     - RO, clear on write
     - 0x00
     - Rotation slots spanned, 24 bits, least significant byte first
   * - 0x40 + 8C
     - ``CHC_CONTROL``
     - RW
     - 0x02
     - Channel C standard and soft reset
   * - 0x41 + 8C to 0x43 + 8C
     - ``CHC_STEP0`` to ``CHC_STEP2``
     - WO
     - 0x00
     - Channel C resampler step preload, least significant byte first
   * - 0x44 + 8C to 0x46 + 8C
     - ``CHC_NCO0`` to ``CHC_NCO2``
     - WO
     - 0x00
     - Channel C subcarrier NCO increment preload, least significant byte first
   * - 0x47 + 8C
     - ``CHC_STATUS``
     - RO
     - 0x00
     - Channel C lock status

C is the channel, 0 to 5, so the channel blocks occupy 0x40 to 0x6F.

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Function
   * - 0
     - ``AFE_RESET``
     - RW
     - 1 holds the AFE domain and the input FIFO in reset
   * - 1
     - ``LANE0_RESET``
     - RW
     - 1 holds lane 0 and the output FIFOs of channels 0 and 1 in reset
   * - 2
     - ``LANE1_RESET``
     - RW
     - 1 holds lane 1 and the output FIFOs of channels 2 and 3 in reset
   * - 3
     - ``LANE2_RESET``
     - RW
     - 1 holds lane 2 and the output FIFOs of channels 4 and 5 in reset
   * - 4
     - ``BIST_START``
     - W1S
     - 1 starts memory BIST. Ignored while BIST runs. Reads 0.
   * - 5
     - ``IRQ_ACTIVE_LOW``
     - RW
     - 1 makes ``irq`` active low (from release 1.3; reads 0 on release 1.2)

Bits 6 and 7 read 0 and are ignored when written. ``rst_n`` clears every bit.

A write of ``CONTROL`` sets all its bits at once, so a BIST start, and any write of the soft reset
bits, should carry ``IRQ_ACTIVE_LOW`` and the soft reset bits that the host wants to keep. A write
with bit 5 clear, such as 0x10 for a bare BIST start, makes ``irq`` active high again.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Function
   * - 0
     - ``UNDERFLOW``
     - W1C
     - Set when a rotation of the datapath finds too few input words. Sticky.
   * - 1
     - ``BIST_DONE``
     - RO
     - 1 once BIST has finished. Cleared by the next start.
   * - 2
     - ``BIST_RUNNING``
     - RO
     - 1 from a BIST start until BIST is done

BIST_FAIL0 and BIST_FAIL1
~~~~~~~~~~~~~~~~~~~~~~~~~

Bit m of the twelve (bits 7:0 of ``BIST_FAIL0`` and bits 3:0 of ``BIST_FAIL1``) is set when macro m
returned a wrong word in any read of the last BIST run. Macro m belongs to channel m / 2 (rounded down)
and is that channel's memory m mod 2, as the line store section of the specification numbers them. The
bits are cleared at the next BIST start and by ``rst_n``.

IRQ_ENABLE and IRQ_STATUS
~~~~~~~~~~~~~~~~~~~~~~~~~

Both registers have the same layout. A status bit is set by its event, whether or not it is enabled,
and stays set until the host writes 1 to it. An interrupt is pending while any status bit is set
whose enable bit is 1. With ``CONTROL.IRQ_ACTIVE_LOW`` clear, as after reset, the ``irq`` pin is high
while an interrupt is pending; with it set, ``irq`` is low while an interrupt is pending and high
otherwise. The pin follows the registers one ``core_clk`` cycle later.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Event
   * - 0 to 5
     - ``SYNC_LOSS0`` to ``SYNC_LOSS5``
     - ``LINE_LOCKED`` of channel 0 to 5 falls from 1 to 0
   * - 6
     - ``UNDERFLOW``
     - A rotation finds too few input words, as for ``STATUS.UNDERFLOW``
   * - 7
     - ``BIST_DONE``
     - BIST finishes

A channel's soft reset, a standard change and BIST also drop ``LINE_LOCKED`` of a locked channel, so
they set its ``SYNC_LOSS`` bit as well.

Interrupt polarity
~~~~~~~~~~~~~~~~~~

``irq`` is driven straight from a register, with no gate between that register and the pad, so the
pin changes once, one ``core_clk`` cycle after the write or event that changes it, and does not glitch
when ``IRQ_ACTIVE_LOW`` or a status bit changes. A write that changes ``IRQ_ACTIVE_LOW`` inverts the
pin in the next cycle, whether or not an interrupt is pending.

``rst_n`` clears ``IRQ_ACTIVE_LOW``, ``IRQ_ENABLE`` and ``IRQ_STATUS``, so from reset until the host
writes the bit the pin is low: the active-high idle level. A host whose interrupt input is active low
sees that as an interrupt pending. It should keep that input masked, or ignore it, from the start of
``rst_n`` until its write of ``CONTROL`` with bit 5 set, and then clear ``IRQ_STATUS`` before it
unmasks. The pin is high (idle) from the cycle after that write while no enabled status bit is set.
The same holds after each ``rst_n`` pulse. A pull-up on the board does not help, since the pad drives
the pin at all times.

.. list-table:: Level of ``irq``
   :header-rows: 1

   * - ``IRQ_ACTIVE_LOW``
     - No enabled status bit set
     - An enabled status bit set
   * - 0 (reset, and release 1.2)
     - low
     - high
   * - 1
     - high
     - low

ROT_RUN and ROT_SPAN
~~~~~~~~~~~~~~~~~~~~

These counters measure the datapath's throughput. A rotation is one turn of each of the six channels,
six ``core_clk`` cycles and twelve input samples. A rotation slot passes every six cycles, whether the
rotation runs or is skipped for lack of input. ``ROT_RUN`` counts the rotations that ran.
``ROT_SPAN`` counts the slots from the first rotation that ran through the last one that ran,
inclusive. Slots after the last run are not counted until another rotation runs. The throughput in
MSa/s is 12 x ``ROT_RUN`` / (6 x ``ROT_SPAN`` x the ``core_clk`` period in ns) x 1000, which is 216
when no rotation is skipped.

A write of any value to any of the six addresses clears both counters, and counting starts again at
the next rotation that runs. Both counters wrap at 2^24. A read of ``ROT_RUN0`` copies the upper two
bytes of ``ROT_RUN`` and all of ``ROT_SPAN`` into a holding register, and reads of the other five
addresses return the held bytes. Reading ``ROT_RUN0`` first therefore gives a consistent pair while
the datapath runs. A clear leaves the holding register as it was until the next read of ``ROT_RUN0``.

CHC_CONTROL
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Function
   * - 0
     - ``PAL``
     - 0
     - 1 for PAL, 0 for NTSC
   * - 1
     - ``FORMAT_960H``
     - 1
     - 1 for 960H (1,920 active bytes a line), 0 for 720H (1,440)
   * - 2
     - ``RESET``
     - 0
     - 1 holds the channel's context in reset

After ``rst_n`` every channel is set to 960H NTSC and runs. A write that changes ``PAL`` or
``FORMAT_960H`` resets the channel's context by itself, so the host need not set ``RESET`` around a
standard change. A write that leaves the standard as it was has no effect on the channel.

Preloads
~~~~~~~~

``CHC_STEP0`` to ``CHC_STEP2`` preload the resampler's step of channel C, and ``CHC_NCO0`` to
``CHC_NCO2`` the increment of its subcarrier oscillator. Each is a 24-bit value written as three bytes,
least significant first. The values are in the formats of the resampler and demodulator sections of
the specification.

* The writes of byte 0 and byte 1 go into a holding register.
* The write of byte 2 loads the whole value, byte 2 with the held bytes, into the channel in one step.
  A step outside the steps of cameras 1% fast and 1% slow in the channel's format loads as the nearer
  of the two.
* One holding register serves all preloads of all channels. The host must write bytes 0, 1 and 2 of
  one preload before it writes any byte of another.
* The preload registers read as 0.

The loops run freely after the load, so a preload sets the starting point from which the channel
locks. A channel whose context is reset starts from its standard's nominal step and increment.

A step preload that lands after the channel has locked changes the step in mid-line. That line runs on
two steps, and the lines sent are right again from about the seventh line after the preload. A right
first line after a lock needs the step loaded before the lock.

CHC_STATUS
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Function
   * - 0
     - ``LINE_LOCKED``
     - The channel's line-lock loop is locked
   * - 1
     - ``BURST_LOCKED``
     - The channel's subcarrier oscillator is locked to the colour burst

``LINE_LOCKED`` falls once the loop has found no horizontal sync where it expects one for eight
lines in a row. The channel then measures its camera's sync tip and blanking on the next full-width
horizontal sync and relocks on the one after it, wherever it lies. Until it relocks it measures
again every eight lines, so a camera changed at any moment, whatever the new camera's picture, is
relocked about ten lines after the change. A relock holds also when it falls in the turn in which
the hunt restarts, or in the turn after. The lines sent while the channel hunts follow its own line timing, not the camera's.

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and released in each clock domain
through a two-stage synchronizer, so each domain leaves reset on its own second clock edge after
``rst_n`` rises. The SPI control bits reset parts of the chip on their own. No port accepts a
transfer while the logic behind it is in reset, and data that was in flight inside a domain when its
reset began is discarded.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - Seen at the pins
     - After the release
   * - ``rst_n``
     - Everything, including every register
     - Lane data pins show 0x10, and the lane clocks run with ``out_clk``. Registers read their reset
       values once ``rst_n`` is high.
     - Every channel starts in 960H NTSC. Lanes send blanking, starting with 0x80, until their
       channels' first lines.
   * - ``AFE_RESET``
     - AFE capture and the input FIFO, both sides
     - AFE pins are ignored. The datapath stops, and lanes end any open line by the rule for missing
       data. The first rotation that finds the FIFO empty sets the underflow status once.
     - The datapath restarts once three input words are in the FIFO.
   * - ``LANEk_RESET``
     - Lane k's sequencer and output stage, and the output FIFOs of its two channels, both sides
     - ``lanek_d`` shows 0x10, and ``lanek_clk`` runs with ``out_clk``. A line cut by the reset
       never gets its EAV. The other lanes run on.
     - The lane sends blanking, starting with 0x80, for each channel until that channel's next line
       start. The rest of any line that was open is dropped.
   * - ``CHC_CONTROL.RESET``, or a standard change
     - Channel C's context in every unit, and its output backlog
     - The lane ends channel C's open line by the rule for missing data. Its partner channel runs on.
     - Channel C measures its camera's sync tip and blanking on the first full-width horizontal sync,
       relocks on the second wherever it lies and sends its next complete line. It sends no line
       before that relock. If eight lines pass without one (a release just before the vertical
       interval), it measures again as under ``CHC_STATUS``.
   * - BIST
     - All six channel contexts and backlogs
     - Every lane ends its open lines by the rule for missing data
     - As for a channel reset, on all six channels at once

An access in the first cycle after a reset ends is served normally. AFE samples are accepted from the
first ``afe_clk`` edge after the AFE domain's synchronizer releases, two ``afe_clk`` edges after the
reset ends, and the first rotation then waits for three words as at power-up. A lane sends its first
blanking byte, 0x80, at the first ``out_clk`` edge after its synchronizer releases. A channel's first turn after its reset starts from a fresh context.
A line start that a reset meets on its way to the lane is covered under Concurrent requests.
An SPI frame may begin 40 ns after ``rst_n`` rises. The soft reset bits are themselves reset only by
``rst_n``.

Concurrent requests
-------------------

Where two requests meet on one register or resource, the outcome is as follows.

* A write of 1 to a sticky status bit in the same cycle as the event that sets it leaves the bit set.
  The event is never lost.
* A write that clears ``ROT_RUN`` and ``ROT_SPAN`` in the same cycle as a rotation slot or a run
  clears both, and that slot or run is not counted.
* A read returns the register's value when it is sampled (see SPI port). An event after that moment
  shows in the next read. No register changes when it is read, apart from the holding register of the
  throughput counters.
* A BIST start while BIST runs is ignored. A BIST start holds every channel in reset until BIST is done,
  so the functional side never reaches a memory while BIST owns it. Words that the line stores had
  already read are discarded, and the lanes end their open lines by the rule for missing data.
  After BIST the memories hold test patterns, and every channel relocks as after a channel reset.
* A soft reset may meet traffic at any moment. The reset takes effect two to three ``core_clk``
  periods after the sixteenth rising edge of its SPI frame, and the outcome is the same whichever
  byte or sample was in flight at that moment.
* A standard change while a line is running resets only that channel's context. Its lane partner runs
  on with its bytes unchanged, and the lane ends the open line of the changed channel by the rule for
  missing data. The channel's next line carries the new format.
* A line start that has already left the line store when a channel reset, a standard change, BIST
  or an input stop takes effect can still open its line at the lane, which then ends that line by the
  rule for missing data.
* A preload written while its channel is held in reset (``RESET``, a standard change or BIST) is lost.
  Otherwise the order of a preload and the channel's traffic is free, because the channel's loop
  continues from the loaded value at its next turn.
* The order of a soft reset bit and ``rst_n`` is free, because ``rst_n`` clears the bit.

Test mode and scan
------------------

Scan follows "From Scan Test to At-Speed Test: DFT evolution, OCC, clock gating and reset strategy",
sections 3.2 and 4.2. With ``test_mode`` high, every clock gate is forced on through its test enable,
every functional reset is held released by a multiplexer behind its synchronizer, and the SPI soft
reset bits are forced inactive before they reach any asynchronous clear. ``scan_en`` high shifts the
chains, and ``scan_en`` low with ``test_mode`` high captures. Shift runs at 20 MHz on all three clock
pins.

The chip has eight chains. A chain never mixes clocks. Negative-edge flops come first in a chain, and
no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan input
     - Scan output
   * - 0
     - ``core_clk``
     - ``afe_ch0_d[0]``
     - ``lane0_d[0]``
   * - 1
     - ``core_clk``
     - ``afe_ch0_d[1]``
     - ``lane0_d[1]``
   * - 2
     - ``core_clk``
     - ``afe_ch0_d[2]``
     - ``lane0_d[2]``
   * - 3
     - ``core_clk``
     - ``afe_ch0_d[3]``
     - ``lane0_d[3]``
   * - 4
     - ``core_clk``
     - ``afe_ch0_d[4]``
     - ``lane0_d[4]``
   * - 5
     - ``core_clk``
     - ``afe_ch1_d[0]``
     - ``lane0_d[5]``
   * - 6
     - ``afe_clk``
     - ``afe_ch1_d[1]``
     - ``lane0_d[6]``
   * - 7
     - ``out_clk``
     - ``afe_ch1_d[2]``
     - ``lane0_d[7]``

The scan outputs reach ``lane0_d[7:0]`` through a multiplexer that ``test_mode`` switches ahead of the
pads. In functional use ``test_mode`` and ``scan_en`` must both be low.

Memory BIST
-----------

Memory BIST tests the twelve line store memories at once at 108 MHz through their BIST ports. It runs
March C- twice, first with solid data (0x0000_0000 for 0 and 0xFFFF_FFFF for 1) and then with
alternating columns (0x5555_5555 for 0 and 0xAAAA_AAAA for 1).

.. list-table:: March C- elements, each over all 1,024 words
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

The procedure is as follows.

1. Optionally set ``IRQ_ENABLE.BIST_DONE`` to get an interrupt at the end.
2. Write ``CONTROL`` with ``BIST_START`` set. ``STATUS.BIST_RUNNING`` rises and ``STATUS.BIST_DONE``
   clears.
3. Wait for ``STATUS.BIST_DONE``. A run makes 20,480 accesses to each memory. In the gate-level
   simulation of the BIST check it takes 20,506 ``core_clk`` cycles (189.9 us at 108 MHz), counted
   from the sixteenth rising SCLK edge of the frame that starts it to the interrupt; the integration
   notes give the procedure in full.
4. Read ``BIST_FAIL0`` and ``BIST_FAIL1``. A set bit marks a failing macro.

While BIST runs, the six channels are held in reset and the lanes send blanking. The SPI port stays
available. Afterwards the memories hold test patterns, and every channel relocks and starts a new
line as after a channel reset.
