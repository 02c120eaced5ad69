Integration notes
=================

Ahlen-VDEC takes six composite cameras, digitized by an external AFE, and sends each as a BT.656-style
4:2:2 byte stream on one of three double data rate lanes to the recording SoC. These notes collect
what a board, its tester and its software must provide and what they can expect. The pins, their
timing and the registers are given in full in "Ahlen-VDEC interface", and the derivations of the
planned figures in "Ahlen-VDEC specification", section Budgets.

Release 1.2 is signed off. Run r20, a ``make signoff`` from a clean checkout at cf9fc37, passed the
sign-off, its goal of 0.185 ns of setup slack and every check of the project's own, and the release
run on its build passed as well. The figures below are from r20 unless they name another run. Figures taken from the kit's data alone are marked as estimates.

Board clocks
------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 18 10 30

   * - Clock
     - Source
     - Functional
     - Shift
     - Requirement
   * - ``core_clk``
     - board oscillator, south pad
     - 108 MHz (9.259 ns)
     - 20 MHz
     - the board reference
   * - ``afe_clk``
     - the AFE, forwarded with its data, west pad
     - 36 MHz (27.777 ns)
     - 20 MHz
     - frequency-locked to ``core_clk``'s reference, 50% duty cycle
   * - ``out_clk``
     - board, east pad
     - 36 MHz (27.777 ns)
     - 20 MHz
     - frequency-locked to ``core_clk``'s reference, 50% duty cycle

The three clocks may have any phase to each other, but the average rates of ``afe_clk`` and
``out_clk`` must be exactly one third of ``core_clk``. The usual way is one reference from which the
board derives ``core_clk``, the AFE's sampling clock and ``out_clk``. The lane clocks ``lane0_clk`` to
``lane2_clk`` are copies of ``out_clk``, driven through the same double data rate output stage as
their data. Memory BIST runs on the functional clocks, and scan shift takes all three clock pins from
one 20 MHz tester clock.

At 108 MHz every register-to-register ``core_clk`` path meets timing in the functional and
``bist`` timing modes of run r20, with 0.435 ns of setup slack at slow and 0.032 ns of hold slack at
fast. The setup margin is above the sign-off's goal of 0.185 ns, 2% of the period.

Both edges of ``afe_clk`` and ``out_clk`` carry data, and the sign-off times both with a 50% duty cycle
at the pin. The worst lane bit in run r20 (``lane2_d[2]`` at slow) is launched by the falling edge of
``out_clk`` and checked at the next rising edge of ``lane2_clk``, so it lives in the low phase of
``out_clk`` and has 0.679 ns of slack. The worst AFE bit (``afe_ch3_d[1]`` at slow) is launched after
a falling edge of ``afe_clk`` and captured at the next rising edge, with 3.487 ns of slack. A
duty-cycle error of either board clock comes directly off these margins.

Supplies
--------

The core runs from 1.2 V (1.08 V to 1.32 V over the sign-off corners) and the pads' IO supply from
3.3 V (3.0 V to 3.6 V in the pad Liberty corners). Each side has three core supply pads
(``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``, six of each in all) and one ``sg13g2_IOPadIOVdd`` and one
``sg13g2_IOPadIOVss``. The pad table under Pin loading gives their positions.

The table gives the current of each core supply pad on the workload of the specification, ten lines
of six 960H channels of noisy saturated colour bars. The figures are averages over the workload's
1,001 us, as the static IR drop and electromigration checks use them. Within a clock cycle the
current peaks higher, and we have made no transient analysis.

.. list-table:: Core supply pad current on the workload, run r46 (layout of d95c78b)
   :header-rows: 1
   :widths: 12 30 29 29

   * - Rail
     - Pad (side and order)
     - Workload (mA)
     - 1.25 x workload (mA)
   * - VDD
     - west 1
     - 10.32
     - 12.90
   * - VDD
     - west 21
     - 8.02
     - 10.02
   * - VDD
     - south 11
     - 13.51
     - 16.89
   * - VDD
     - east 1
     - 7.68
     - 9.60
   * - VDD
     - east 24
     - 7.37
     - 9.21
   * - VDD
     - north 11
     - 16.23
     - 20.29
   * - VDD
     - all six
     - 63.13
     - 78.92
   * - VSS
     - west 12
     - 14.11
     - 17.64
   * - VSS
     - south 1
     - 6.06
     - 7.57
   * - VSS
     - south 23
     - 8.03
     - 10.03
   * - VSS
     - east 12
     - 15.74
     - 19.67
   * - VSS
     - north 1
     - 8.33
     - 10.41
   * - VSS
     - north 20
     - 10.87
     - 13.58
   * - VSS
     - all six
     - 63.13
     - 78.92

The sign-off solves each core grid with the bond pads of its six supply pads as the sources, and
writes the current of every grid segment (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the
run). ``make pad-current`` (``scripts/pad_current.py``) adds up, for each pad, the currents of the
grid segments that cross the edge of its bond pad, and wrote the table above from r46 itself. Run
r46 reports 104.57 mW on the workload, of which 28.81 mW is in the pads, so its grids carry
75.76 mW, which is 63.1 mA a rail at 1.2 V and 78.9 mA at 1.25 times. The six pads of each rail add
up to that current within 0.002% (63.133 mA on VDD and 63.132 mA on VSS). The twelve SRAMs take
9.12 mW, a figure from the kit's typical model and so an estimate.

In r46 the worst static drop at 1.25 times the workload's power is 3.82 mV on VDD and 4.18 mV
(0.35%) on VSS, against the limit of 2%, and 0.28% at the workload. The most loaded supply segment
carries 30.4% of the derated electromigration limit at 1.25 times the current, and no segment is
over it (record ``runs/r46_release_1_9.rst``).

The sign-off solves no IO rail, so the IO figures are estimates. Of the pads' 29.8 mW in r20,
29.7 mW is in the 27 lane output pads. The switching power of the 5 pF board loads at 3.3 V makes 22.6 mW of it
(each lane clock pad takes 1.960 mW, which is 5 pF x 3.3 V x 3.3 V x 36 MHz). The rest, 7.1 mW, is
nearly all the pads' internal power, which the Liberty splits between IOVDD and VDD and the power
report does not. The IOVDD current is therefore between 22.6 mW / 3.3 V = 6.9 mA and
29.8 mW / 3.3 V = 9.0 mA on the workload, at the typical corner and with 5 pF on every lane pin.
The pads' VDD share, at most 7.1 mW or 5.9 mA, comes on top of the core VDD figures, since the grid
solve leaves the pads out.

Reset sequence
--------------

1. Hold ``rst_n`` low, and ``test_mode`` and ``scan_en`` low, while the supplies and the three clocks
   start.
2. Release ``rst_n``. It needs no timing relation to any clock, because each clock domain releases its
   reset through its own synchronizer, on the second edge of its clock after ``rst_n`` rises. A domain
   whose clock is not yet running stays in reset until that clock starts.
3. Start SPI frames no earlier than 40 ns after ``rst_n`` rises.

After reset every channel is set to 960H NTSC, measures its camera on the first full-width horizontal
sync and relocks on the second. The
datapath starts once the input FIFO holds three words, and the lanes send blanking until their
channels' first complete lines.

Resets of one domain
--------------------

The host can reset one domain over SPI while the others run. A soft reset takes effect two to three
``core_clk`` periods after the sixteenth rising edge of ``spi_sclk`` in its frame. No port accepts a
transfer while the logic behind it is in reset, and an access in the first cycle after a reset ends
is served normally.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 28 22

   * - Reset
     - Set by
     - Held in reset
     - Seen at the pins
     - Restart
   * - Chip
     - ``rst_n`` low
     - everything
     - lane data 0x10, lane clocks run with ``out_clk``
     - blanking until each channel's first complete line
   * - AFE
     - ``CONTROL.AFE_RESET`` (bit 0)
     - AFE capture and the input FIFO
     - AFE pins ignored. Lanes end open lines with blanking and EAV. Underflow status set once.
     - datapath restarts once three input words are in the FIFO
   * - Lane k
     - ``CONTROL.LANEk_RESET`` (bits 1 to 3)
     - lane k and the output FIFOs of its two channels
     - ``lanek_d`` shows 0x10, ``lanek_clk`` runs on. A line cut by the reset gets no EAV. Other
       lanes run on.
     - blanking, then each channel's next line start
   * - Channel c
     - ``CHC_CONTROL.RESET``, or a change of standard
     - channel c's context and output backlog
     - its lane ends the open line with blanking and EAV, and its lane partner runs on
     - levels measured on the first full-width sync, relock on the second, then the next complete line
   * - BIST
     - ``CONTROL.BIST_START`` (bit 4)
     - all six channel contexts until BIST is done
     - every lane ends its open lines with blanking and EAV
     - every channel relocks

The bench runs each of these resets alone in mid-traffic ("Verification", runs ``resets_local`` and
``resets_global``).

Bring-up register sequence
--------------------------

1. Read ``CHIP_ID`` (0x00) and expect 0x56.
2. Write each channel's ``CHC_CONTROL`` (0x40 + 8C) with its standard: bit 0 for PAL and bit 1 for
   960H. A write that changes the standard resets that channel's context by itself.
3. If the camera's rates are known, preload the resampler step (``CHC_STEP0`` to ``CHC_STEP2``) and the
   subcarrier increment (``CHC_NCO0`` to ``CHC_NCO2``), least significant byte first. Write all three
   bytes of one preload before any byte of another. Without a step preload, a camera off its nominal
   line rate decodes right only from about the seventh line sent after each lock. The channel relocks
   on the second full-width H sync after the standard write of step 2, one to two lines later. A step
   preload that lands before that relock gives a right first line, and one that lands after it is
   right only from about the seventh line after it (see Preloads in the interface).
4. Write ``IRQ_ENABLE`` (0x05) with the events the host wants: loss of line lock per channel (bits 0 to
   5), input underflow (bit 6) and BIST done (bit 7).
5. Optionally run memory BIST before video starts, as under Memory BIST below (189.9 us).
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
   * - ``spi_miso``
     - ``sg13g2_IOPadOut4mA``
     - 10 pF in the timing constraints, as in the SPI timing table
   * - ``irq``
     - ``sg13g2_IOPadOut4mA``
     - 5 pF in the timing constraints
   * - all inputs
     - ``sg13g2_IOPadIn``
     - 0.22 pF pad capacitance

The sign-off drives the AFE data and the clock pins like a 16 mA pad and the control inputs like a
4 mA pad. The 5 pF lane load lies above the 16 mA pad's Liberty capacitance limit at slow (2.10 pF)
and typical (4.21 pF), while its delay tables reach 15 pF. The sign-off therefore times the pads at
5 pF and holds their pad pins to the range of the delay tables instead of the Liberty limits.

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

I/O timing at the pins
----------------------

The sign-off times the AFE inputs against ``afe_clk`` at its pin and the lane outputs against their
forwarded clocks at their pins, on both edges. An AFE bit may change from 0.0 ns to 6.0 ns after each
edge of ``afe_clk``. A lane receiver may need up to 6.0 ns of setup and no hold. The slacks include
5% OCV, 0.28 ns of setup and 0.05 ns of hold uncertainty, and the extracted wires.

.. list-table:: Worst slack at the pins in functional mode (ns), run r20
   :header-rows: 1
   :widths: 26 12 26 12 12 12

   * - Pins
     - Check
     - Budget at the pin
     - Slow
     - Typical
     - Fast
   * - ``afe_ch0_d`` to ``afe_ch5_d``
     - setup
     - change at most 6.0 ns after each edge
     - 3.487
     - 5.006
     - 5.878
   * - ``afe_ch0_d`` to ``afe_ch5_d``
     - hold
     - may change at the edge itself
     - 1.353
     - 0.792
     - 0.519
   * - ``lane0_d`` to ``lane2_d``
     - setup
     - 6.0 ns before each capture edge
     - 0.679
     - 3.250
     - 4.657
   * - ``lane0_d`` to ``lane2_d``
     - hold
     - no change before the capture edge
     - 1.745
     - 0.866
     - 0.448

The worst pins in r20: ``afe_ch3_d[1]`` for AFE setup at every corner (into a rising-edge capture
flop), ``afe_ch2_d[0]`` at slow and typical and ``afe_ch5_d[1]`` at fast for AFE hold (into
falling-edge ones), ``lane2_d[2]`` for lane setup and ``lane1_d[0]`` for lane hold. The AFE figures
are the worst functional input paths (to a ``D`` pin) of the sign-off's path tables (``sta.tsv`` of
each corner), and the lane figures the sign-off's own items. The ECO of r12, r14 and r20 gave lane 2's
forwarded clock multiplexer a stronger cell (in r20 its pad input had 2.195 ns of slew at slow), which
moved that lane's clock earlier and left 0.592 ns of setup at slow in r14 and 0.679 ns in r20, against
1.266 ns in r17, where no clock pin came over the ECO's slew bounds. Run r07 missed AFE input hold into the
falling-edge capture flops by 0.442 ns at slow, which the flow's 0.6 ns input hold margin has mended
since.

What the lanes deliver
----------------------

Lane k carries channel 2k (the even channel) and channel 2k+1 (the odd channel), one byte of each per
``out_clk`` period. The receiver captures the even channel's byte on the falling edge of
``lanek_clk`` and the odd channel's byte on the rising edge. The flow delays each data bit so that it
changes after the clock edge that launches it, at every corner. In run r17 the earliest change comes
0.46 ns after the clock edge at the pins (``lane1_d[2]`` at fast, the hold slack against a zero hold
budget). At slow every bit is stable at least 6.0 + 1.266 = 7.27 ns before its capture edge, with the
0.28 ns of uncertainty already taken off.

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

Test mode and scan
------------------

Scan follows "From Scan Test to At-Speed Test: DFT evolution, OCC, clock gating and reset strategy",
sections 3.2 and 4.2. A tester enters it as follows.

1. Hold ``rst_n`` high, and set ``test_mode`` high with ``scan_en`` low. Every clock gate is then
   forced on, every functional reset is held released, and the SPI soft reset bits are forced
   inactive.
2. Drive ``core_clk``, ``afe_clk`` and ``out_clk`` from one 20 MHz clock.
3. Set ``scan_en`` high to shift. The scan inputs are ``afe_ch0_d[4:0]`` and ``afe_ch1_d[2:0]``, and
   the scan outputs take over ``lane0_d[7:0]`` through a multiplexer ahead of the pads.
4. Set ``scan_en`` low for capture, on the same 20 MHz clock. No at-speed capture is timed.
5. To leave test mode, set ``scan_en`` and ``test_mode`` low and run the reset sequence above, since
   every flop then holds pattern data.

.. list-table:: Scan chains of run r24 (release 1.3)
   :header-rows: 1
   :widths: 10 16 22 22 30

   * - Chain
     - Clock
     - Scan input
     - Scan output
     - Flops
   * - 0
     - ``core_clk``
     - ``afe_ch0_d[0]``
     - ``lane0_d[0]``
     - 1,674
   * - 1
     - ``core_clk``
     - ``afe_ch0_d[1]``
     - ``lane0_d[1]``
     - 1,674
   * - 2
     - ``core_clk``
     - ``afe_ch0_d[2]``
     - ``lane0_d[2]``
     - 1,674
   * - 3
     - ``core_clk``
     - ``afe_ch0_d[3]``
     - ``lane0_d[3]``
     - 1,675 (release 1.2: 1,674)
   * - 4
     - ``core_clk``
     - ``afe_ch0_d[4]``
     - ``lane0_d[4]``
     - 1,674
   * - 5
     - ``core_clk``
     - ``afe_ch1_d[0]``
     - ``lane0_d[5]``
     - 1,673
   * - 6
     - ``afe_clk``
     - ``afe_ch1_d[1]``
     - ``lane0_d[6]``
     - 556, the first 30 on the falling edge
   * - 7
     - ``out_clk``
     - ``afe_ch1_d[2]``
     - ``lane0_d[7]``
     - 366, the first 24 on the falling edge

The chains hold 10,966 flops in release 1.3. Of the 188 spare flops, the one that holds
``CONTROL.IRQ_ACTIVE_LOW`` (``spare_g052_sdfrbpq_1_0``) is stitched into chain 3 between
``irq_enable[2]`` and ``lane_reset[2]``, and the other 187 are on none (release 1.2: 10,965 flops, no
spare flop on a chain). A full load or unload takes as many shift cycles as the longest chain,
1,675 cycles or 83.75 us at 20 MHz. ``make check-scan`` shifted a random pattern through every
chain of the r24 layout at 20 MHz, and every bit came out after exactly its chain length. The
flow cuts the chains again for each new layout by placement, so the lengths of chains 0 to 5 can
change with a layout; a metal-only revision keeps them but for the flops that it stitches in.

The tester may change a scan input from 0 ns to 10 ns after each rising clock edge at the pins, and
strobes the scan outputs in the last 10 ns before the next rising edge.

.. list-table:: Worst slack at the pins in shift mode (ns), run r24 (release 1.3)
   :header-rows: 1
   :widths: 28 12 24 12 12 12

   * - Pins
     - Check
     - Tester budget
     - Slow
     - Typical
     - Fast
   * - scan inputs
     - setup
     - change at most 10 ns after the edge
     - 10.962
     - 12.368
     - 13.153
   * - scan inputs
     - hold
     - may change at the edge itself
     - 0.436
     - 0.218
     - 0.120
   * - scan outputs on ``lane0_d``
     - setup
     - valid 10 ns before the edge
     - 29.602
     - 33.468
     - 35.450
   * - scan outputs on ``lane0_d``
     - hold
     - held until the edge
     - 7.760
     - 4.565
     - 2.983

The figures come from ``make eco-paths`` on r24's revision database, which times the ``shift``
mode one corner a session on OpenROAD's extraction with the sign-off's capacitance scale for the
corner; the scan input setup and the scan output hold equal the sign-off's own items. Release 1.2's
database gives the same figures (r24's base). The worst scan input for setup is ``afe_ch1_d[2]``,
whose chain starts with flops on the falling edge of ``out_clk``, so it has half a shift period. The
worst for hold is ``afe_ch0_d[4]`` at every corner, into the head of chain 4 (run r07, before the
ECO put delay cells at the head of the ``core_clk`` chains, missed at the head of chain 5 by
1.808 ns at slow). The scan output figures are over ``lane0_d[0]`` to ``lane0_d[7]``,
the worst being ``lane0_d[5]`` for setup and ``lane0_d[6]`` for hold. Run r17 had 0.522, 0.285 and
0.186 ns of scan input hold.

Every scan port is timed for setup and hold against the clock of its own chain. The tester's budget
at ``afe_ch1_d[1]`` and ``lane0_d[6]`` counts from the ``afe_clk`` pin, and at ``afe_ch1_d[2]`` and
``lane0_d[7]`` from the ``out_clk`` pin. The first flops of chains 6 and 7 capture on the falling
edge, so their scan inputs hold by about half a shift period and need no delay cells.

Memory BIST
-----------

Memory BIST tests the twelve line store memories at once, at the functional ``core_clk`` of 108 MHz,
with March C- in solid and in column patterns ("Ahlen-VDEC interface", section Memory BIST). It
needs only the SPI port and ``core_clk``, with ``test_mode`` and ``scan_en`` low.

1. Write ``IRQ_ENABLE`` (0x05) with bit 7 (``BIST_DONE``) set if the end should raise ``irq``.
2. Write ``CONTROL`` (0x01) with bit 4 (``BIST_START``) set, together with the soft reset bits to
   keep. ``STATUS`` (0x02) reads 0x04 (``BIST_RUNNING``) while BIST runs.
3. Wait for ``irq``, or poll until ``STATUS.BIST_DONE`` (bit 1) is set.
4. Read ``BIST_FAIL0`` (0x03) and ``BIST_FAIL1`` (0x04). A set bit m marks macro m as failing, and
   macro m is memory m mod 2 of channel m / 2 (rounded down).
5. Write ones to ``IRQ_STATUS`` (0x06) to clear ``BIST_DONE`` and the ``SYNC_LOSS`` bits that BIST
   set.

A run takes 20,506 ``core_clk`` cycles (20,506 x 9.259 ns = 189.9 us) from the sixteenth rising edge
of ``spi_sclk`` in the start frame to ``irq``. ``make check-bist`` measured this on the final netlist
of run r17, with the kit's SRAM model, in a simulation without delays, while video ran on all six
channels. The ``bist`` timing mode meets every register-to-register ``core_clk`` path in run r17 (see
Board clocks). The lanes send blanking while BIST runs, and every channel relocks afterwards.

The fail bits depend on the layout. Every layout built from RTL before d9a0006, the layouts of runs
r07 and r08 among them, ORs the two macros of a channel into one bit. A failing macro m there sets bit
m / 2 (rounded down), and bits 6 to 11 stay 0. Every failing macro is still detected, but the bit
names only its channel. Commit d9a0006 gives each macro its own bit. On the final netlist of r17
each of the twelve macros, with one data bit stuck at 0 in its model, fails the run on its own bit
alone, macro 0 on ``BIST_FAIL0`` bit 0 to macro 11 on ``BIST_FAIL1`` bit 3.

Spare cells
-----------

The base layers hold 94 groups of spare cells, ``spare_g000`` to ``spare_g093``, for a logic change
after tapeout that needs only new metal masks. Every group holds the same cells: two ``sg13g2_inv_2``,
two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1``, one
``sg13g2_xor2_1``, one ``sg13g2_buf_4`` and two ``sg13g2_sdfrbpq_1`` flops, named
``spare_gNNN_<cell>_<k>`` (``spare_g012_nand2_1_1``, say), with four ``sg13g2_tielo`` cells
(``spare_gNNN_tie_0`` to ``_3``) on nets ``spare_gNNN_low_0`` to ``_3``. Every input is tied low
through them, the flops' reset included, so each flop holds 0; outputs are open. The flops' clock
pins are on the ``core_clk`` tree, so a change that uses them rewires only their data, scan and reset
pins; their scan inputs are not on a chain. A change cuts a spare's inputs from its tie net and joins
them and its output by metal; the sign-off's ``[frozen]`` comparison with ``base_layers`` then shows
that no cell moved. The groups lie on a regular pitch over every free area of the core (see the
specification, Spare cells), so that no register lies more than 200 um from a group centre.
``make check-spares`` lists them and their cells; the table below gives each group's centre.

Release 1.3 uses eight cells of ``spare_g052`` for ``CONTROL.IRQ_ACTIVE_LOW`` (listed in
``eco/used_spares.txt``, and in the run record of release 1.3 with their pins): one flop, the
multiplexer, the XOR, both NORs, both inverters and the AND-OR-invert. The group's buffer, second
flop and NANDs stay tied, and the other 93 groups are as in release 1.2. ``make check-spares`` and
``make check-scan`` on the revision read that list: a listed spare must be joined as listed, and any
other spare must still be tied, open and unmoved.

.. include:: spare_groups.rst

Known limits
------------

* ``afe_clk`` must not drift. An ``afe_clk`` that runs slow comes up one input word short about every
  nine lines at 50 ppm (2,288 x 50e-6 = 0.11 words a line) and sets the underflow status each time. One
  that runs fast drops an input word each time the input FIFO is full, and this is not reported.
* ``out_clk`` must be frequency-locked as well. The lane must drain a channel at least as fast as it
  is produced, at most 35.91 MB/s for a 960H camera 1% fast, so ``out_clk`` may be at most 0.25% slow.
  The bench runs cover 100 ppm fast and slow.
* A channel sends no line between a reset and its relock, so a channel without a camera sends only
  blanking.
* Cameras within 1% of their nominal line rate are supported. The grids keep the resampler's step at
  1.0 or above for cameras 1% fast, and the line-start levels cover cameras 1% slow. A step preload
  outside the steps of cameras 1% fast and 1% slow loads as the nearer of them. A channel that
  loses lock for eight lines starts again from its standard's nominal step and measures its camera
  again, so a camera changed at any moment is relocked about ten lines later, whatever its picture.
* The AFE must hold a camera's blanking within 64 codes of 240 and its sync tip at 96 codes or
  below (a signal at 64% or more of its nominal level). The front end takes no level outside that
  range, so a camera outside it is never measured and never locks.
* A camera whose colour subcarrier is not locked to its line rate leaves more chroma in luma. With
  its lines 100 ppm off and its subcarrier at the nominal frequency, the comb leaves up to 1.08% of
  the subcarrier in luma in 960H NTSC, 6.27% in 720H NTSC, 9.08% in 960H PAL and 9.83% in 720H PAL.
  Cameras that derive both rates from one crystal leave at most 2.80% at 100 ppm. Both figures come
  from the unit models (``scripts/check_chroma_in_luma.py`` at ee4d6e4, with and without
  ``--free-subcarrier``), not from the chip.
* BIST overwrites the line history, and the lanes send blanking while it runs. Every channel relocks
  afterwards, so BIST belongs to bring-up or to times when a short loss of video is acceptable.
* The BIST simulation has no delays and runs one format (NTSC 960H), from random starting values at
  three seeds with the reset release flops started released. It injects faults on read data only,
  not on addresses, enables or write data.
* ``test_mode`` and ``scan_en`` must be low in functional use. In test mode ``lane0_d`` carries the scan
  outputs.
* The setup margin at slow is 0.226 ns in run r46 (release 1.9), in the functional and ``bist``
  modes, against the sign-off's goal of 0.185 ns. The worst path runs between ``core_clk``
  registers in the chroma demodulator's burst accumulator, from ``context_ring[443]`` to
  ``context_ring[48]``, and the comb's paths follow from 0.262 ns. The interface's own SPI read
  figures hold (38.765 ns against 40 ns at slow). The typical corner has 0.888 ns and the fast
  one 1.210 ns. A slow part at high temperature and low supply has no more room than
  that at 108 MHz.
* Hold at fast has 0.059 ns in r46.
* Lane 2's setup at the receiver had 1.024 ns at slow in r38 (``lane2_d[5]``), the least of the
  lanes. r46's lane margins are not reported one by one: its sign-off holds every lane output to its
  constraint. A receiver that needs more than 6.0 ns of setup, or a duty-cycle error of ``out_clk``,
  comes directly off this margin.
* The ``core_clk`` register trees are built to the specification's clock tree plan and balanced on
  the routed database, unit by unit, to the mean of the two halves (see the specification, Clock
  distribution and Clock tree plan). In run r46 the registers' mean arrival at slow is 2.109 ns, the
  halves 2.107 ns north and 2.110 ns south, and the arrivals spread over 0.261 ns (``make
  stage-timing``; the own check ``check-spread``, which leaves the unused spare flops out, gives
  0.247 ns). The macros are clocked ahead of the registers' mean by design. Each layout balances its
  own tree, so a metal-only change that touches a clock net should be timed again.
* The clock balance items of releases 1.2 to 1.4 (a mean arrival of 2.385 ns in r20 and 2.563 ns in
  r37 at slow, and a spread of 0.626 ns in r37 against a bound of 0.65 ns) are closed for release 1.5:
  the tree has six levels below each half's root where release 1.4's had eleven, 62 dummy loads where
  it had 541, and 15.13 mW of clock power where it had 17.55 mW.

Earlier runs left the following items open. Run r14 closed those of release 1.0, and run r17, the
release run of 1.1, closed the last six. The figures are r17's, but for the last rows, which run
r20, the release run of 1.2, closes, with its own figures; r20 keeps the others closed.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Item
     - Figure in r17
     - Runs
   * - BIST fail bits
     - Each of the twelve stuck macros fails the run on its own bit. On layouts before d9a0006 a
       failing macro set the bit of its channel.
     - r08 (the miss); r11, r12, r14 and r17 (closed)
   * - Lane 2 clock pad and clock pins
     - No pin over its limit, and the worst register clock pin sees 80.3 ps at typical against
       150 ps. In r11 ``u_pad_lane2_clk/c2p`` saw 2.515 ns of slew at slow against 2.5 ns, and one
       register clock pin 221 ps. The ECO gives such clock nets a stronger driver. In r14 it did so
       for lane 2's clock, which took lane 2's setup at the receiver from 1.710 ns to 0.592 ns at
       slow. In r17 no clock pin needs it, and lane 2 has 1.266 ns.
     - r11 (the miss); r12, r14 and r17 (closed)
   * - Hold after the ECO
     - Hold met with 0.047 ns at fast. In r12 one scan data input (``stored0[16]`` of channel 3's
       line store) missed by 0.063 ns, because a clock net that the ECO routed again lost its
       detour after the ECO's hold repair. The second ECO round repairs what the first round's
       routing leaves, one delay cell in r14 and none in r17.
     - r12 (the miss); r13, r14 and r17 (closed)
   * - Scan branch of ``afe_ch0_d[0]`` in functional mode
     - 17.219 ns under the 27.777 ns bound of one ``afe_clk`` period at slow. In shift, where it
       carries data, the scan inputs meet setup and hold (see Test mode and scan). The branch
       carries no data while ``scan_en`` is low.
     - r09; r14 and r17 (closed)
   * - Lane data pins in the ``bist`` timing mode
     - 15.996 ns under the bound of one ``out_clk`` period at slow. The lanes send only blanking in
       BIST and are timed against their budget in functional mode.
     - r09; r14 and r17 (closed)
   * - SRAM pin slew and load
     - No pin over the macro's limits at any corner. r08 had 27 inputs over 0.595 ns and one
       ``A_DOUT`` pin at 72 fF against 64 fF.
     - r08 (the miss); r09, r14 and r17 (closed)
   * - Parasitics
     - Complete for every net. The ECO takes the non-default rule and the wires off the macro clock
       nets and routes them again, and before beebb78 its router left them open.
     - r08 (the miss); r09, r14 and r17 (closed)
   * - Metal density
     - Passes with the 2 um fill, as does every other DRC rule (591 rules) and LVS (24 of 24
       items). With the fill of 87684d4 two Metal2 windows were at 24.84% and 24.85% against 25%
       (MFil.h).
     - r07 (the miss); r09, r14 and r17 (closed)
   * - Supply figures
     - 118.3 mW on the workload, 0.39% of IR drop at 1.25 times it and EM at 36.2% of the derated
       limit.
     - r07; r14 and r17
   * - Clock leaves routed without detours
     - The clock route check finds the worst ``core_clk`` detour on the final database at 233.8 um,
       on the net from the first buffer tier, against its bound of 400 um (248.0 um at global
       route). On r14's final database a leaf net ran 1,611.8 um beyond its tree, and the worst
       setup path carried five hold delay cells that the repair at global route placed while such
       leaves looked late.
     - r10, r11 and r14; r17 (closed)
   * - Via cuts of the ``core_clk`` trunk
     - At least two cuts at every via level, as the trunk check lists them: Via3 4, Via4 4 and
       TopVia1 2 at the pad end, Via1 2, Via2 4, Via3 4, Via4 4 and TopVia1 2 at the buffer end.
       The C V f limit is 0.480 mA, set by the trunk's Metal3 at 0.40 um, against 0.0052 mA. In r14 a
       single Via3 cut set it at 0.240 mA.
     - r14 (one cut); r17 (closed)
   * - Scan ports in shift
     - Every scan input and output is timed for setup and hold against the clock of its chain. The
       least slacks are 11.291 ns for setup and 0.186 ns for hold at the scan inputs, and 29.459 ns
       and 2.913 ns at the scan outputs (see Test mode and scan). The scan inputs of chains 6 and 7
       hold by 25.6 ns or more. In r14 the shift constraints set those two inputs against
       ``core_clk`` as well as against their own chain's clock.
     - r14; r17 (closed)
   * - Inverters that drive nothing
     - The four inverters on ``ch_clear_resample[1]`` to ``ch_clear_resample[4]`` of r14's netlists
       are gone at synthesis, 45,499 logic cells against 45,503.
     - r14 (four); r17 (closed)
   * - Fatal line of the GDS step
     - The GDS step prints no fatal line. In r14 it printed ``fatal: not a git repository (or any of
       the parent directories): .git``.
     - r14; r17 (closed)
   * - Supply current by pad
     - Split from r17 itself by ``make pad-current`` (see Supplies). Each rail's six pads add up to
       its grid current within 0.01%. Up to r14 the table gave the split of r07 (layout of f091cc4).
     - r07; r17 (closed)
   * - Reset release of the line stores
     - Synthesis kept one of the six line stores' release registers (``store_held``) and drove all six
       stores from it, where the RTL has one each. It now maps kept registers a bit at a time: r20's
       netlist has ``store_held[0]`` to ``store_held[5]``, 10,965 flops.
     - r17 (merged); r20 (closed)
   * - Clock tree halves
     - North 2.381 ns, south 2.389 ns mean register clock arrival at slow (r17 2.149 and 2.096 ns);
       arrival spread 0.517 ns (r17 0.800 ns).
     - r17; r20 (closed)
   * - Signal nets led round the middle row
     - ``make net-detours``: the ten largest detours over the spanning tree cross the middle macro row
       as buffered long wires; none is on a path within 0.5 ns of the worst (least slack among them
       3.125 ns at slow, worst +0.435 ns). Global routing needed 9 extra overflow rounds (r17 10).
     - r17; r20 (reported, no fix needed)
   * - Supply current caption
     - ``make signoff`` needs ``RUN_NAME`` and the table above reads "run r20 (layout of cf9fc37)".
     - r17; r20 (closed)
   * - Cells that drive nothing
     - ``make check-loads`` in ``make signoff`` finds none but the tree builder's 497 dummy loads and
       the 1,128 spare gates and flops, which it counts by name; it fails on r14's four inverters.
     - r14; r20 (closed, checked)
   * - Floorplan check after placement
     - ``scripts/check_floorplan.tcl`` reads wires without ``getShapes``, which this OpenROAD lacks, and
       passes on r20's placed and final databases and on every stage of r17.
     - r17; r20 (closed)
   * - AFE input hold at the pins
     - Restated for r20 in the table under I/O timing at the pins: +1.353, +0.792 and +0.519 ns at
       slow, typical and fast.
     - r12; r20 (closed)
