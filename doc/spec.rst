==========================
Ahlen-VDEC specification
==========================

Ahlen-VDEC decodes six composite cameras into BT.656-style 4:2:2 byte streams for the recording SoC
of a hybrid DVR. Each camera is 960H or legacy 720H, in NTSC or PAL, and reaches the chip as 10-bit
samples at 36 MSa/s from an external AFE. The chip is one flat design in IHP SG13G2 with a pad ring,
about 64,000 standard cells after scan, clock tree and repair (planned at about 32,000) and twelve
1024x32 single-port SRAMs, on a 108 MHz core clock. It runs
sealed and nonstop for ten years, so the supply grid is derated for that life.

Design
======

One datapath, two samples wide, serves the six channels in a fixed rotation. Channel c owns core
cycle c of every six, so each channel gets a turn of two samples every 6 cycles and the datapath
carries 216 MSa/s. Every unit keeps the state of each channel in a six-entry context array and works
on the channel whose turn it holds.

The samples pass through the units below in this order. The line store serves two points of the flow,
since it keeps both the comb's line history and the output backlog of its channel.

.. list-table::
   :header-rows: 1
   :widths: 16 10 56 10

   * - Unit
     - Clock
     - Function
     - Cells (estimate)
   * - ``afe_capture``
     - afe
     - DDR capture of the 30 AFE pins, one 60-bit word of six samples per ``afe_clk`` period
     - 400
   * - ``afe_fifo``
     - afe, core
     - asynchronous FIFO of 8 words with Gray pointers, popped two words at a time
     - 1,500
   * - ``frontend``
     - core
     - rotation control, pair assembly, clamp, sync low-pass, slicer, line and field sync detection
     - 3,500
   * - ``resampler``
     - core
     - line-locked phase and step per channel, 4-tap polyphase interpolator with 64 phases,
       line-lock loop
     - 5,500
   * - ``comb``
     - core
     - adaptive comb over the arriving line and two stored lines, luma and chroma separation
     - 3,000
   * - ``line_store`` (x6)
     - core
     - two SRAM wrappers each, line history for the comb, output backlog, BIST compare
     - 3,600
   * - ``chroma_demod``
     - core
     - burst-locked subcarrier NCO per channel, I/Q mixers, chroma low-pass, 4:2:2 decimation
     - 8,500
   * - ``bt656_pack``
     - core
     - rounding, clipping to 1 to 254, byte order, line tags
     - 1,500
   * - ``out_fifo`` (x6), ``out_lane`` (x3)
     - core, out
     - one asynchronous FIFO of 8 entries per channel, BT.656 sequencer per channel, DDR output per
       lane
     - 3,500
   * - ``spi_regs``
     - core
     - SPI slave oversampled by ``core_clk``, registers, interrupt, throughput counters
     - 2,000
   * - ``mbist``
     - core
     - March controller for all twelve SRAMs
     - 800

The cell counts are the planning estimates. They add up to 33,800, which is 1,800 above the first
target of about 32,000 before the delay cells at the SRAM inputs and the clock tree. The chroma
low-pass length ``CHROMA_TAPS`` (11 by default, 7 to 15 accepted) moves area the most, and it is set
after the first synthesis to bring the count nearest 32,000. ``vdec_core`` carries that length, and it
is the top at which another length is simulated. It has the chip's signals without the pads, with
channel c on ``afe_d[5c+4:5c]`` and lane k on ``lane_d[8k+7:8k]`` and ``lane_clk[k]``. At 7 taps, the least accepted, the
design is larger than planned.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Measured size
     - Value
     - Run
   * - Logic cells after synthesis, buffers and ties aside, as the size check counts them
     - 45,339
     - r07
   * - The same at the released RTL (d9a0006)
     - 45,545
     - r20
   * - Placed standard cells after the ECO, as the sign-off counts them
     - 66,343
     - r20
   * - Registers after the ECO, spare flops aside
     - 10,965
     - r20
   * - Standard cell area after the ECO, 24,048 um2 of spare cells included
     - 1.245 mm2
     - r20

The locked size limit of 64,000 cells is twice the first plan, since synthesis settings alone move
the count by about half, and the size check compares the logic cells with 1.5 times it.

The resampler turns each line into a fixed grid of samples, 1,920 active samples in 960H and 1,440 in
720H, with 16 guard samples on each side. The comb and the demodulator work on that grid, and every
active grid sample becomes one output byte, so a line leaves its lane as exactly 1,920 or 1,440
bytes between SAV and EAV. Each lane carries two channels byte-interleaved in double data rate, at
36 MB/s per channel.

The chip's targets are summarized below. The Budgets section derives the sizes and margins behind
them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock
     - 108 MHz (9.259 ns), setup at slow (1.08 V, 125 C) with 5% OCV and 0.28 ns uncertainty
   * - Hold
     - slow and fast corners, 0.05 ns uncertainty
   * - Throughput
     - 216 MSa/s (``FIGURE throughput_msps``)
   * - Port budgets
     - 6.0 ns of external delay in each 13.9 ns half-period, both edges, against the clock at the pin
   * - Utilization
     - 56% of the core for macros and cells
   * - Static IR drop
     - 2% per rail at 1.25 times the workload's power, which is 1.6% (19 mV) at the workload
   * - Electromigration
     - rings, straps, vias, pad connections and the ``core_clk`` trunk under 60% of the LEF's DC
       current density at 1.25 times the workload's current

Clocks and modes
================

The chip has three clock inputs and forwards one clock with each lane.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Clock
     - Pad
     - Frequency
     - Domain
   * - ``core_clk``
     - south
     - 108 MHz, 9.259 ns
     - whole datapath, line stores, SPI, BIST
   * - ``afe_clk``
     - west
     - 36 MHz, 27.777 ns
     - ``afe_capture``, write side of ``afe_fifo``
   * - ``out_clk``
     - east
     - 36 MHz, 27.777 ns
     - read side of the output FIFOs, lane sequencers, DDR output
   * - ``lane0_clk`` to ``lane2_clk``
     - east, south
     - 36 MHz
     - generated on the output ports from ``out_clk``

All three inputs come from one board reference, so the average rates of ``afe_clk`` and ``out_clk``
are exactly one third of ``core_clk``. No phase between them is assumed, and every crossing between
them goes through a ``vdec_sync`` synchronizer or a Gray-pointer FIFO. Both edges of ``afe_clk`` and
``out_clk`` carry data, so their duty cycle enters the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Mode
     - Setting
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, SRAM ``A_BIST_EN`` = 0
     - as above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - all three clock pins at 20 MHz (50 ns)
   * - ``bist``
     - ``test_mode`` = 0, SRAM ``A_BIST_EN`` = 1
     - ``core_clk`` at 108 MHz

Slow capture (``test_mode`` = 1, ``scan_en`` = 0) is timed in the flow with ``scan_en`` free. Setup is
signed off at the slow corner and hold at the slow and fast corners (1.32 V, -40 C), with 5% OCV and
an uncertainty of 0.28 ns for setup and 0.05 ns for hold in every mode.

Pipeline and the turn
=====================

Rotation
--------

The frontend divides time into rotations of six ``core_clk`` cycles. A rotation pops two words from
``afe_fifo`` and gives each channel one turn with its two samples, the older first.

* The first rotation, and the first after an underflow, runs once ``afe_fifo`` shows three words.
* A started rotation runs when at least two words are visible.
* With fewer than two words at a rotation's start, the frontend sets the underflow status, skips all
  six turns and waits for three words again.

The rotation never changes its phase, so a channel's turns are always exactly six cycles apart.

The turn
--------

A turn travels down the pipeline as a bus that carries a valid bit, the channel number, the data and
the line tags. Each unit has a fixed latency. A unit reads a channel's context when the channel's turn
enters it and writes the context back before the same channel's next turn enters, at most 6 cycles
later, with a bypass where its own pipeline is longer.

The phase loop of the resampler is the tightest case. The phase must be read, advanced and written
back within 6 cycles, context access included. This is a stated hazard of the design, and an
assertion in the resampler checks it on every turn.

.. list-table:: Buses between units (all on ``core_clk``)
   :header-rows: 1
   :widths: 14 30 56

   * - Prefix
     - From, to
     - Contents
   * - ``core_``
     - ``afe_fifo`` to ``frontend``
     - visible word count, the two oldest words, pop of two words
   * - ``grid_``
     - ``resampler`` to ``line_store``, ``comb``, ``chroma_demod``
     - channel, 0 to 2 grid samples, grid index, line start, field, vertical blanking, line number,
       standard
   * - ``sep_``
     - ``comb`` to ``chroma_demod``
     - channel, at most one separated pair of luma and chroma, sample index, tags of line n-1
   * - ``pk_``
     - ``bt656_pack`` to ``line_store``
     - channel, 0 to 2 bytes in stream order, line start with its tag
   * - ``ofifo_``
     - ``line_store`` to ``out_fifo``
     - 9-bit entry (byte, or start tag with F, V, 960H and PAL), free entries seen by the writer

Line lock and the grid
----------------------

The resampler keeps per channel a 24-bit phase, a 24-bit step (input samples per output sample) and
the last three input samples. A turn produces zero, one or two grid samples. The grid has a fixed
length per line, chosen so that the step stays at 1.0 or above for cameras up to 1% fast, and a turn
therefore never needs more than two outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 20 22

   * - Standard
     - Grid / line
     - Input / line
     - Active
     - Nominal step
     - Step, camera 1% fast
   * - NTSC 960H
     - 2,260
     - 2,288
     - 1,920
     - 2288 / 2260 = 1.0124
     - 2288 / 1.01 / 2260 = 1.0023
   * - PAL 960H
     - 2,276
     - 2,304
     - 1,920
     - 2304 / 2276 = 1.0123
     - 2304 / 1.01 / 2276 = 1.0023
   * - NTSC 720H
     - 1,716
     - 2,288
     - 1,440
     - 4/3
     - 1.3201
   * - PAL 720H
     - 1,728
     - 2,304
     - 1,440
     - 4/3
     - 1.3201

The slicer times each horizontal sync edge to a fraction of a sample by interpolating between the two
samples either side of the threshold. A whole-sample realignment would leave up to 29% of the chroma in
luma after the comb. The line-lock loop predicts each line start and accepts an edge only in a window
around the prediction. It flywheels through the equalizing and serration pulses of the vertical
interval and through missing syncs, so every line has its full length and the store address never
passes the end of the line. An accepted edge realigns the phase to the predicted, edge-corrected start
and trims the step once a line.

A realignment can place a third old-grid sample in one turn. That sample falls on the sync tip and is
dropped, so the bound of two outputs per turn holds without exception. An assertion in the resampler
checks the bound on every turn.

After 8 consecutive lines with no accepted edge, the loop hunts. Its front end measures the camera's
sync tip and blanking levels again on the next full-width sync and passes on no edge until it has,
so the loop accepts the full-width sync after that one wherever it lies, sliced at the camera's own
levels. It restarts the line and its store address there and abandons the interrupted line. The
hunt restarts, and the camera is measured again, every 8 lines until the loop relocks. The front end
takes its levels only from samples that a camera at the expected AFE codes can give there: blanking
from 176 to 304 codes and a sync tip at 96 codes or below. The slicing level then stays at 200 codes
or below, so a pulse ends at the camera's blanking and the picture under the clamp window, whatever
it shows, neither hides the camera's H syncs nor turns a dark part of the picture into one. A
changed camera is therefore relocked about ten lines after the change. A restart's clear of the
front end waits while the channel may still relock on an H sync that was sliced before the clear,
and a relock drops it, so a relock in the turn of a restart holds. A channel is in the same state
after reset and after a context reset. The
abandoned line stops short, and its lane completes it by the rule for missing data below. Until the
first relock after a reset the channel sends no line.

Separation, demodulation and output
-----------------------------------

The comb combines the arriving line n with the two stored lines (NTSC weights around the middle line,
PAL on the lines two apart) and weights the vertical and horizontal estimates by the line differences.
It delivers luma and chroma of line n-1, so the video leaves one line late. The line and field tags
travel with the comb output and are one line late as well.

The subcarrier phase at one grid position differs from line to line, by 180 degrees in NTSC and 90
degrees in PAL on an ideal grid and by an unknown amount for a camera whose subcarrier is not locked to
its line rate. The burst phase and the PAL switch are therefore measured on the arriving line, kept for
one line in the channel's context, and the demodulator regenerates line n-1's reference from them. It
mixes the chroma with that reference, filters I and Q with the symmetric low-pass and decimates to
4:2:2. Output values are clipped to 1 to 254, because 0 and 255 are reserved for timing codes. A turn
yields at most one luma and one chroma byte.

The bytes of each channel enter that channel's backlog in the spare words of its line store. The line
store releases a line's start tag into the channel's output FIFO only once the line-start level is
buffered, 64 bytes in 960H and 384 in 720H, and then keeps the FIFO topped up from the backlog. Each
channel has its own backlog, output FIFO and fill count, so two unrelated cameras on one lane never
block each other.

On a start tag the lane sequencer of the channel sends SAV, the line's active bytes and EAV, and
blanking (0x80 and 0x10 alternating) between lines. The standard and format of a line travel with its
start tag, so the output domain reads no configuration.

If a channel's output FIFO is empty while its sequencer is inside the active part of a line, the
sequencer sends blanking values for the missing bytes (0x80 in Cb and Cr positions, 0x10 in Y
positions), then EAV. It then discards FIFO entries until the next start tag. This rule ends every
line that stops arriving, whether by relock, context reset, standard change or BIST, and the receiver
always sees a complete line.

.. include:: units/afe_capture.rst

.. include:: units/afe_fifo.rst

.. include:: units/frontend.rst

.. include:: units/resampler.rst

.. include:: units/comb.rst

.. include:: units/line_store.rst

.. include:: units/chroma_demod.rst

.. include:: units/bt656_pack.rst

.. include:: units/out_lane.rst

Memories
========

Each channel has two ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros (416.64 x 336.46 um, signal pins on
one long edge on Metal2, supply on Metal4), twelve in all. A word holds two 12-bit samples. The two
memories of a channel hold lines n-1 and n-2 and swap roles every line. In a turn the line store reads
both at position x and writes the arriving pair over the older line.

.. list-table:: Use of the 1,024 words of each memory
   :header-rows: 1
   :widths: 16 26 58

   * - Format
     - Line words
     - Spare words
   * - 960H
     - 0 to 975
     - 976 to 1,023 (48 words), of which the backlog ring uses 32
   * - 720H
     - 0 to 735
     - 736 to 1,023 (288 words), of which the backlog ring uses 256

A line with its guard samples needs (1,920 + 32) / 2 = 976 words in 960H and (1,440 + 32) / 2 = 736
in 720H. The burst is not stored. Backlog words alternate between the two memories of the channel,
and the schedule in the line store section gives each memory at most three accesses in a turn of six
cycles.

Every macro sits behind ``vdec_sram``. Address, data and enables come straight from registers in the
line store next to the pins, and ``A_DOUT`` goes straight into a register with no logic ahead of it.
``A_DLY`` is tied to 1 as the datasheet requires, ``A_BM`` and ``A_BIST_BM`` to all ones, and
``A_BIST_CLK`` takes the same clock as ``A_CLK``. ``A_BIST_EN`` is registered in each line store from
the enable that ``mbist`` broadcasts, so the long wire ends at a register and is timed in every mode.
No access is made in the cycle before or after a change of ``A_BIST_EN``, as the datasheet demands.

Memory BIST is started over SPI. ``mbist`` broadcasts address and control to all twelve macros through
their BIST ports. Each line store makes its own data pattern and compares locally, and twelve sticky
fail bits and a done bit are read over SPI. The Budgets section gives the read path and the input hold
at the macro pins.

Resets, test and configuration
==============================

Resets
------

``rst_n`` is asserted asynchronously and released in each clock domain through a ``vdec_reset_sync``,
two edges after it rises. SPI control bits reset the AFE domain, each lane and each channel's context
on their own. No port accepts a transfer while the logic behind it is in reset, and an access in the
first cycle after a reset ends is served normally.

Inside ``core_clk`` each unit (front end, resampler, each line store, comb, demodulator, packer,
registers, BIST and the core sides of the input FIFO and of each lane's output FIFOs) leaves reset
from a release register of its own, one cycle after the core's synchronizer. The release then reaches each unit over a short net. The routed layout of ddab70b
missed recovery by 0.845 ns at slow on the demodulator, where the synchronizer's one net fanned out
across the die. The whole domain leaves reset in the same cycle, so the rotation starts one cycle
later than before (``ROTATION_START`` of the case generator is 140). Up to release 1.1 synthesis
took the six line stores' release registers, one kept six-bit register in the RTL, as one flop with
five copies of its output (width reduction), so one flop released all six stores across the three
macro rows. Since release 1.2 the synthesis script maps kept registers a bit at a time, and each
line store has its own release register, as the reason above wants.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset
     - Held in reset
     - Effect elsewhere and restart
   * - ``rst_n``
     - everything
     - Every channel starts in 960H NTSC. Lanes send blanking until their channels' first lines.
   * - AFE
     - ``afe_capture`` and ``afe_fifo``, both sides
     - The datapath stops and the lanes end open lines by the rule for missing data. The rotation
       restarts by the three-word rule.
   * - Lane k
     - the lane's sequencers and DDR stage, and the output FIFOs of channels 2k and 2k+1, both sides
     - The other lanes run on. The lane restarts at each channel's next start tag.
   * - Channel c
     - channel c's context in every unit and its backlog
     - Its lane partner runs on. The channel measures its camera on the first full-width sync,
       relocks on the second and sends its next complete line. A hunt that lasts 8 lines (a
       release just before the vertical interval) measures again on the next full-width sync.
   * - BIST
     - all six channel contexts and backlogs, until BIST is done
     - Bytes already read from the macros are discarded and the lanes end open lines by the rule for
       missing data. Every channel relocks afterwards.

An asynchronous FIFO is always reset as a unit. Its core side takes ``rst_n`` alone as an
asynchronous reset. An AFE or lane reset clears it synchronously instead: the soft reset bit, itself
a ``core_clk`` register, clears it from the next cycle, and the clear holds until the other side's
reset, passed through a ``vdec_sync`` into ``core_clk``, shows that side released. The core side
therefore leaves reset two ``core_clk`` edges after the other side, and no clear from ``afe_clk`` or
``out_clk`` reaches a ``core_clk`` register, so the assertion reaches the datapath only over timed
paths.
A standard change on one channel resets only that channel's context, because standard and format
travel with the data as line tags. The AFE and output domains have no configuration.

Channel contexts are arrays, so a channel reset is a synchronous clear of that channel's entries
inside ``core_clk``. The clear ``ch_rst_n[c]`` is low while the core reset, ``CHC_CONTROL.RESET``, a
standard change or a running BIST holds the channel.

Test mode and scan
------------------

Scan follows "From Scan Test to At-Speed Test: DFT evolution, OCC, clock gating and reset strategy",
sections 3.2 and 4.2.

* In test mode every clock gate (``vdec_clock_gate``, ``sg13g2_slgcp_1``) is forced on through its
  test enable, which is ``test_mode``.
* Every functional reset is held off through shift and capture by a multiplexer behind each reset
  synchronizer, so ``rst_n_out`` is high while ``test_mode`` is high.
* Every SPI reset bit (AFE, lanes, channels) is forced inactive by ``test_mode`` before it reaches any
  asynchronous clear, including the clears of the reset synchronizers. The SPI register flops are in
  the chains and take any value during shift, so without this gate a shifted pattern could clear a
  synchronizer in the middle of a chain.
* ``rst_n`` is a pin and is held high by the tester through shift and capture.

The flow inserts eight chains that never mix clocks: six on ``core_clk``, one on ``afe_clk`` and one on
``out_clk``. The scan inputs are ``afe_ch0_d[4:0]`` and ``afe_ch1_d[2:0]``, and the scan outputs replace
``lane0_d[7:0]`` through a ``test_mode`` multiplexer ahead of the pads. Negative-edge flops come first
in their chain, and no chain ends on a synchronizer's first stage. Shift runs at 20 MHz.

Configuration
-------------

``spi_regs`` holds the standard of each channel, the soft reset bits, the step and NCO preloads, the
BIST start, the status and interrupt bits and the throughput counters. The register map is in the
interface description (Ahlen-VDEC interface, section Registers).

Floorplan
=========

Core and die
------------

The core is 2,106.72 um wide and 2,366.28 um high, and the die 2,847 x 3,108 um (run r41, release 1.6). The macro
columns set the width and the utilization sets the height (see Area and utilization). Between the core
and the die edge lie 50 um to the pads, 180 um of pad, and 140 um of bond pad and seal ring offset.
The east side holds the most pads, 24 of 80 um, and needs 24 x 80 + 2 x 320 + 80 = 2,640 um, so the
pads do not limit the die.

Macros
------

The macros stand in three rows of four, one row flush with each of the north and south core edges and
one across the middle. Columns line up through the three rows, with 40 um between the two macros of a
channel, a 200 um channel down the centre and 80 um at each side: 2 x 80 + 4 x 416.64 + 2 x 40 + 200 =
2,106.56 um.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - Row
     - West pair
     - East pair
     - Pins face
   * - north, R0
     - channel 0
     - channel 1
     - upper band
   * - middle
     - channel 2, MX
     - channel 3, R0
     - upper band (west), lower band (east)
   * - south, MX
     - channel 4
     - channel 5
     - lower band

In R0 the signal pins lie on the macro's lower edge, so MX turns them north. The two bands between the
rows are each (2,366.28 - 3 x 336.46) / 2 = 678 um high. The 40 um gaps carry no cells, and rows stop a
10 um halo short of each macro. The centre channel beside the middle row carries no cells either, so
that its tracks serve the wires that cross the row. From release 1.4 the placement holds the cells
at the channel's two mouths, where the clock roots stand, to half the usual density, 75 um either
side of the channel and 156 um deep, so that the clock nets that start there find free tracks.

Units and data flow
-------------------

The data flows from the north-west corner to the south-east corner.

* ``afe_capture`` and ``afe_fifo`` sit at the west end of the upper band next to ``afe_clk``.
* ``frontend`` and ``resampler`` fill the west half of the upper band.
* The comb arithmetic sits in the centre channel above and below the middle row, between the line
  stores of both bands.
* ``chroma_demod``, ``bt656_pack`` and the output logic fill the lower band towards the east, with
  lanes 0 and 1 at the east edge and lane 2 at the south-east.
* ``spi_regs`` and ``mbist`` sit in the lower band west of the centre.

Over the macros only Metal5 is free, so the gaps and the centre channel carry all north-south wiring
across the macro rows.

Pads
----

The ring has 88 pads: 68 signal pads, six core VDD and six core VSS pads, and one IOVDD and one IOVSS
pad per side. Each side has three core supply pads, VDD, VSS and VDD on the west and east sides and
VSS, VDD and VSS on the north and south sides.
Inputs use ``sg13g2_IOPadIn``, the lanes and their clocks ``sg13g2_IOPadOut16mA``, and ``spi_miso`` and
``irq`` ``sg13g2_IOPadOut4mA``.

.. list-table::
   :header-rows: 1
   :widths: 12 62 13 13

   * - Side
     - Signals
     - Signal pads
     - All pads
   * - west
     - ``afe_ch0_d`` to ``afe_ch2_d``, ``afe_clk`` next to channel 0
     - 16
     - 21
   * - north
     - ``afe_ch3_d`` to ``afe_ch5_d``
     - 15
     - 20
   * - east
     - ``lane0_d``, ``lane0_clk``, ``lane1_d``, ``lane1_clk``, ``out_clk``
     - 19
     - 24
   * - south
     - ``lane2_d`` and ``lane2_clk`` (east half), ``core_clk`` (middle), ``rst_n``, SPI, ``irq``,
       ``test_mode``, ``scan_en``
     - 18
     - 23

Power grid
----------

Signals use Metal1 to Metal5, and the ``core_clk`` trunk also TopMetal1. The supply ring is on
TopMetal1 and TopMetal2 and joins the twelve core supply pads. Straps run on TopMetal1 (vertical) and
TopMetal2 (horizontal), Metal1 follows the rows, and Metal5 straps cross each macro and its Metal4
supply pins. The straps stand symmetric about the centre channel, so that none lies where the trunk
rises. The flow's present widths are a 12 um ring, 10 um straps at a 150 um pitch and 4 um Metal5
straps at a 40 um pitch over the macros. The Electromigration budget gives the current each may carry.

Clock distribution
------------------

The ``core_clk`` pad is at the middle of the south side, below the centre channel. The first buffer
tier, one ``sg13g2_buf_16``, stands just inside the core edge. The trunk from the pad to it is at most
300 um long at twice minimum width, on TopMetal1 under the ring's TopMetal2 edge, with Metal5 only for
jogs. From that buffer a spine runs north up the centre channel to a ``sg13g2_buf_16`` just south of
the middle macro row, about 950 um. That buffer drives one ``sg13g2_buf_16`` at each end of the
channel beside the middle row, and the tree builder grows a tree from each over its half of the
core, so that no net below the spine crosses the middle row.
TopMetal1 carries no other signal.

The tree builder balances each clock net's tree on its own, and before routing the estimates miss
the routed arrivals by up to 0.25 ns a tree (r17). Releases 1.2 and 1.3 therefore balanced the layout
on the extraction of the routed database, in the ECO, by buffers in front of each unit's root pin,
which padded the gated trees with 189 buffers (r20). Release 1.4 gave the two halves equal levels,
hung each clock gate at the depth of its registers and sized the units' first buffers in the ECO,
but its register trees were still the tree builder's binary trees, 11 cells deep with about four
loads a buffer and 483 dummy loads, and their arrivals spread over 0.626 ns at slow (r37).

From release 1.5 each half's register tree is built to the plan below. The ECO then sizes the two
halves' first buffers so that their mean register arrivals meet, and brings each unit to the mean
of the two: a unit is a clock gate's registers or the ungated registers below one level-1 buffer of
the plan, about 40 registers each. A unit takes the size of its first buffer and at most one delay
element in front of its root pin, and the second ECO round sizes those buffers again on its own
extraction. The targets at slow are the two halves' mean register arrivals within 50 ps of each
other and an arrival spread of at most 0.55 ns over the registers that the balance owns, gated
registers included and the unused spare flops apart.

The macros' tree is built apart, with two roots, one south of the channel's south mouth for the row
buffers south of the middle row's centre line and one north of the north mouth, on the spine, for
those north of it, so that no macro clock net crosses the middle row. Three ``sg13g2_buf_16`` stages
after ``u_clock_root`` clock the macros at 1.06 ns at slow (r37), ahead of the register mean by the
lead that the plan below derives.

Clock tree plan
---------------

The plan starts from the sinks of each half, the kit's fanout limit of 8 and the cells' delays at the
slow corner (1.08 V, 125 C), and fixes the levels, the cell and fanout of each level and the expected
arrivals. The tree builder still makes the leaves and the port clock trees. Its leaves group at most
8 sinks within 60 um, as the fanout limit and the leaf slew allow, and everything above them is ours.

.. list-table:: Sinks of ``core_clk`` by half
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - North
     - South
     - Both
   * - Register clock pins on the half's tree, the 188 spare flops included
     - 3,627
     - 2,606
     - 6,233
   * - Their leaf buffers (8 sinks within 60 um)
     - 503
     - 379
     - 882
   * - Clock gates on the half's tree
     - 94
     - 128
     - 222
   * - Registers in both halves, ungated and gated
     - 5,025
     - 5,019
     - 10,044

Of the 10,044 registers, 6,045 are ungated and 3,999 sit behind the 222 gates.

**Cells.** At slow, with an input slew of 0.15 ns, the kit's buffers give these delays (slow Liberty):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Cell
     - Input, pF
     - 0.03 pF
     - 0.06 pF
     - 0.1 pF
     - 0.2 pF
   * - ``sg13g2_buf_2``
     - 0.0025
     - 0.22 ns
     - 0.29 ns
     - 0.38 ns
     - 0.60 ns
   * - ``sg13g2_buf_4``
     - 0.0035
     - 0.22 ns
     - 0.26 ns
     - 0.31 ns
     - 0.42 ns
   * - ``sg13g2_buf_8``
     - 0.0080
     - 0.17 ns
     - 0.19 ns
     - 0.21 ns
     - 0.27 ns
   * - ``sg13g2_buf_16``
     - 0.0159
     - 0.16 ns
     - 0.17 ns
     - 0.18 ns
     - 0.21 ns

A clock wire takes 0.145 fF and 2.5 ohm a micrometre (the platform's clock wire figures), so 1 mm is
0.145 pF and about 0.15 ns of distributed RC delay. A leaf drives 8 register clock pins and about
100 um of wire, some 0.035 pF, in 0.22 ns with a ``sg13g2_buf_2``.

**Depth.** The register mean is bounded from below by the macros. A register that drives a macro's
address or data pin needs 0.58 ns of lead at slow (see SRAM read path and macro input hold), and the
5% OCV on the two clock paths below ``u_clock_root`` (about 2 ns for the registers, 1 ns for the
macros) adds 0.15 ns, so the earliest such register must arrive 0.73 ns after the macros. With the
macros at 1.06 ns, the registers that drive macro pins must arrive at 1.79 ns or later, and with a
spread of up to 0.55 ns around the mean the register mean must be at least about 2.0 ns in the
routed layout. The half root's output arrives at about 0.95 ns at slow on placement estimates, and a
tree level adds 0.18 to 0.27 ns. The fanout limit alone allows four levels below the half root
(503 leaves, 63, 8, 1), a mean of about 1.9 ns on the estimates and 1.6 ns routed, which would give
the macros a lead of only about 0.5 ns and bring back delay cells at up to 540 macro inputs. The
plan therefore takes six levels below the half root, leaf included, in both halves, for a mean of
about 2.25 ns on the estimates and 1.9 ns routed, a lead of about 0.85 ns.

**Levels.** From the leaves up:

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 34 28

   * - Level
     - Cell
     - Fanout
     - Span and load
     - Buffers north, south, on r37's leaves
   * - leaf
     - ``sg13g2_buf_2``
     - 8
     - 60 um, 0.035 pF
     - 503, 379
   * - 1
     - ``sg13g2_buf_4``
     - 5
     - about 150 um, 0.05 pF
     - 101, 76
   * - 2
     - ``sg13g2_buf_8``
     - 5
     - about 400 um, 0.1 pF
     - 21, 16
   * - 3
     - ``sg13g2_buf_16``
     - 8
     - about 600 um, 0.15 pF, with the clock gates
     - 14, 18
   * - 4
     - ``sg13g2_buf_16``
     - 8
     - the half, up to 1 mm
     - 3, 3
   * - 5
     - ``sg13g2_buf_16``
     - 8
     - joins the level-4 buffers
     - 1, 1

Each level groups the units below it by position, halving along the wider side, and puts its buffer
at the group's centre (``CLOCK_TREE_FANOUT`` and ``CLOCK_TREE_CELLS``). Levels 1 and 2 keep to five
loads so that their wires stay short enough for a ``sg13g2_buf_4`` and a ``sg13g2_buf_8``. A clock
gate's own tree is a root buffer and its leaves, so a gate with its tree is three cells deep, like a
level-2 buffer with its level 1 and leaves, and the gates join the units of level 3. That is why
level 3 takes up to eight loads: north it groups 21 level-2 buffers and 86 gates. No net of the plan
is longer than the 1,471 um at which the repair step puts a repeater on a clock wire, so the tree has
no repeaters, and its nets are routed at the default width on Metal2 to Metal5 like the other
signals. Registers that the tree builder hung on a branch join the nearest leaf with room, and its
dummy loads go from both register trees and the gated trees, since the balance in the ECO works on
each unit's mean. Both halves have the same number of levels by construction.

**Expected figures.** The register mean at slow comes to about 2.25 ns on placement estimates and,
as in r37, some 0.35 ns less once routed, about 1.9 ns, with the macros about 0.85 ns ahead. Without
the balance the arrivals spread over about 0.65 ns on the estimates, most of it between the level-1
subtrees, which is why the balance works on level-1 units.

**Clock power.** The tree's own switching is the capacitance of its nets, at 1.2 V and 108 MHz
1.56 mW for each 10 pF, and its buffers' internal power, about 2 uW for a ``sg13g2_buf_4`` and 9 uW for
a ``sg13g2_buf_16`` (r37's instances). In r37 the two register trees above their leaves held 330
``sg13g2_buf_8`` at 5.19 mW, and the dummy loads 0.42 mW. The plan's levels 1 to 5 hold 177 nets of
about 0.05 pF, 37 of 0.1 pF, 32 of 0.15 pF and 8 of 0.3 pF, about 19 pF or 3.0 mW, and 254 buffers
with about 1.0 mW of internal power. The estimate is therefore 5.6 - 4.0 = 1.6 mW below r37's
17.55 mW, about 15.9 mW, at the goal of 15.8 mW, with the leaves, the gates and the gated trees
unchanged. The estimate leaves out the shorter nets that the plan's grouping gives against the
binary tree's, which is where the rest of the saving must come from.

``afe_clk`` and ``out_clk`` keep release 1.4's trees: the tree builder builds them in the same call with
the same settings, and the plan and the removal of dummy loads leave them alone, so their 58 dummy
loads stay.

``afe_clk`` enters on the west side beside the capture registers, and ``out_clk`` on the east side
beside lanes 0 and 1.

Spare cells
-----------

A logic fix after tapeout (a polarity, a register default, a missed qualifier) should need only
new metal masks. The base layers therefore hold groups of spare cells, and a later change joins
them by metal alone, which the sign-off's ``[frozen]`` comparison with ``base_layers`` confirms.

Each group can build a small function on its own: two inverters (``sg13g2_inv_2``), two 2-input
NANDs and two 2-input NORs (``_1``), an AND-OR-invert (``sg13g2_a21oi_1``), a 2:1 multiplexer
(``sg13g2_mux2_1``), an XOR (``sg13g2_xor2_1``), a buffer of middle drive (``sg13g2_buf_4``) and two
flip-flops of the registers' own kind (``sg13g2_sdfrbpq_1``). With these a group makes, for example,
a two-bit register with a load enable and a qualifier, an inverted or XORed flag, or a gated strobe.
The 27 inputs are tied low through four ``sg13g2_tielo`` cells of the group (the kit's fanout limit
is 8), which holds every output static: the flops' reset input is tied low too, so they hold 0.
Outputs stay open. A group takes 255.8 um2 in two rows of about 33.6 um, the flops in one and the
gates and tie cells in the other.

The groups lie on a regular pitch in each free area of the floorplan: the two bands between the
macro rows (2,106.7 x 641.5 um inside the macro halos), the strips beside each macro row (70 um
wide) and the centre channels of the north and south rows (180 um wide); the middle row's centre
channel is blocked. In each area we take the fewest columns and rows of groups for which half the
column pitch plus half the row pitch is at most 190 um, so that every point of the area lies
within 190 um (Manhattan) of a group centre and every register within the 200 um target with
10 um to spare: 13 x 3 groups in a band (162 x 214 um pitch), 1 x 2 in each strip and channel
beside a macro row. That gives 94 groups, 24,048 um2, about 2% of the standard-cell area.

The spare flops hang on the ``core_clk`` tree. So they are clocked and timed with the others, and a
later change rewires only their data, enable and reset, with no change to the tree; a flop with its
clock tied would need a leaf net joined at that change, which moves that leaf's arrival. The cost
is 188 more clock sinks (1.8% of the registers) and their clock power.

The spares are placed before global placement, fixed (``FIRM``) and ``dont_touch``, so that no repair,
buffer removal, legalization or filler step resizes, moves, removes or uses them. The tree builder
stops at a ``dont_touch`` sink, so the flops are freed while it runs and held again after it. The
scan stitcher leaves them out of the chains by name, and tie repair leaves their tie cells alone.
Each instance is named ``spare_gNNN_<cell>`` after its group (``spare_g000`` to ``spare_g093``).
``make check-spares`` confirms all of this on the final database.

Budgets
=======

Area and utilization
--------------------

The macros take 12 x 416.64 x 336.46 um2 = 1.682 mm2. The standard cells were first estimated at
0.8 mm2 after scan, clock tree and repair, about 25 um2 per cell for 32,000 cells. The built design
has 1.245 mm2 of standard cells after the ECO, the spare cells included (run r20; 1.211 mm2 in r17). The floorplan sizes the core from the
synthesized cell area with 25% growth for scan, tree and repair (``CELL_GROWTH``). Releases 1.0
to 1.5 have the core of run r09's 0.854 mm2, 617 rows. The decoder repairs of release 1.6 bring the
synthesized cells to 0.873 mm2 (run r39), which 617 rows hold only at 58.1% placed (trial t39), so
the core is sized from the cells again. With the per-channel entries of the comb and the chroma
low-pass, the synthesized cells are 0.885 mm2 (run r41):

* Core area at 56%: (1.682 + 1.25 x 0.885) / 0.56 = 4.98 mm2.
* Core height: 4.98 mm2 / 2.10672 mm = 2.363 mm, which rounds up to 626 rows of 3.78 um (2,366.28 um).
* Die: 2,106.72 + 2 x 370 um by 2,366.28 + 2 x 370 um, which is 2,847 x 3,108 um or 8.85 mm2,
  against the goal of at most 9.115 mm2 for 56% of the built cells.
* Measured utilization: 57.5% at placement in runs r09, r14, r17 and r20, within two points of 56%,
  and 58.9% after the ECO in r17. The spare cells of release 1.2 (24,048 um2, 0.49% of the core) come
  on top: in r20 58.0% at placement and 59.5% on the final database with them, 57.5% and 59.1%
  without them.

The delay cells at the SRAM inputs add at most 540 x 16.33 um2 = 0.009 mm2 (see below).

Stage timing
------------

At the slow corner a register-to-register stage has the following budget. The flop figures are those
of ``sg13g2_sdfrbpq_1``, the scan flop that the flow puts in place of ``sg13g2_dfrbpq_1``, from the slow
Liberty at a clock slew of 0.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - Period
     - 9.259
   * - Setup uncertainty
     - -0.28
   * - Setup of the capture flop, 0.2 ns data slew
     - -0.40
   * - OCV on the clock paths after common-path removal (estimate)
     - -0.05
   * - Left for the launch path after the 5% late derate: 8.529 / 1.05
     - 8.12
   * - Clock-to-output of the launch flop, 23 to 39 fF
     - -0.44 to -0.50
   * - Logic and wire
     - 7.6

The period after uncertainty and derate is 8.979 / 1.05 = 8.55 ns, and we plan each stage for 7.0 ns
of logic, which leaves about 0.6 ns for wire and skew. A stage holds at most one multiplier of up to
12 x 12 bits and its adder. As planning figures, an 8:1 multiplexer of a context array takes about
1.2 ns and a 24-bit adder about 2 ns.

SRAM read path and macro input hold
-----------------------------------

The macro's clock-to-output at the slow corner is 7.32 ns in the datasheet. The slow Liberty gives
7.25 to 7.55 ns over its slews and loads, and 7.32 ns at a clock slew of 0.1 ns and 10 fF, which is one
register input and a short wire. The read path from ``A_CLK`` to the register beside the macro then
leaves:

  9.259 - 0.28 - 1.05 x 7.32 - 0.35 (setup) = 0.94 ns

for the wire from ``A_DOUT`` to the register and for the skew between the macro and the register. The
line store registers ``A_DOUT`` with no logic ahead and uses the data in the following cycle.

The inputs need the opposite care. The slow Liberty's hold requirements at ``A_CLK`` are below, taken
at the sharpest slews and at a 0.1 ns clock slew with a 0.06 ns data slew.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Pins
     - Slow, sharpest slews
     - Slow, 0.1 / 0.06 ns
     - Fast, sharpest slews
   * - ``A_ADDR``, ``A_BIST_ADDR``
     - 0.85 ns
     - 0.89 ns
     - 0.34 ns
   * - ``A_DIN``, ``A_BIST_DIN``
     - 0.91 ns
     - 0.89 ns
     - 0.36 ns
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.37 to 0.42 ns
     - 0.32 to 0.36 ns
     - 0.18 to 0.19 ns

A register beside the macro launches in 0.40 ns at slow and 0.17 ns at fast (``sg13g2_sdfrbpq_1``,
light load), 0.38 and 0.16 ns after the early derate. The address and data pins therefore need about
0.91 + 0.05 - 0.38 = 0.58 ns more at slow and 0.36 + 0.05 - 0.16 = 0.25 ns more at fast. One
``sg13g2_dlygate4sd3_1`` driving 10 fF gives about 0.60 ns at slow and 0.28 ns at fast after the
derate. It just covers both corners, with a few tens of picoseconds to spare, so hold repair may add a
second cell on some pins.

The budget counts one delay cell per register that drives macro pins. With 10 address, 32 data and 3
enable inputs per macro that is at most 45 x 12 = 540 cells. Registers that the line store shares
between the two macros of a channel, or between the functional and BIST pins, lower the count.
Clocking the macros about 0.6 ns early would remove most of these cells and add the same time to the
read path, and remains the alternative if hold repair at the macros congests the bands.

Port timing and the DDR output lag window
-----------------------------------------

The AFE data may change from 0.0 to 6.0 ns after each edge of ``afe_clk`` at the pins, and the lane
data is budgeted 6.0 ns of external setup and zero hold in each half-period against the forwarded clock
at its pin. A half-period is 27.777 / 2 = 13.889 ns.

Each lane carries the even channel's byte in the high phase of its clock and the odd channel's byte in
the low phase. The receiver captures the even byte on the falling edge and the odd byte on the rising
edge, so each byte is launched by the edge before its capture edge. For a lag L between a clock edge
and the data change at the pins, the budgets require:

* setup: L <= half-period - 6.0 ns
* hold: L >= 0, because the next byte is launched by the capture edge itself.

With matched clock and data paths L would be about zero. The output pads' rise and fall delays differ
by about 0.3 ns at the fast corner (``sg13g2_IOPadOut16mA``, 5 pF, 1.41 ns rising and 1.12 ns falling),
so data that falls against a rising clock would fail hold. Each data bit is therefore delayed after its
DDR multiplexer so that it changes between 0.6 ns after its clock edge at the fast corner and 7.0 ns at
the slow corner. The 0.6 ns covers the 0.3 ns pad difference with 0.3 ns left for OCV, and hold repair
places the delay cells against the SDC's minimum output delay. The forwarded clock goes through the
same kind of DDR output multiplexer with constant inputs, so that it shares the data's arc.

The half-periods at the pins are not exactly 13.889 ns. The input pad delays ``out_clk``'s falling edge
more than its rising edge (``sg13g2_IOPadIn`` at slow: 0.72 ns against 0.16 ns, at fast 0.32 ns against
0.06 ns), and the output pad delays the rising edge more (3.38 ns against 3.25 ns at slow, 5 pF). At the
slow corner the high phase at the lane pins is therefore about 13.889 + 0.56 - 0.12 = 14.33 ns and the
low phase about 13.44 ns. The odd byte, launched by the falling edge, has the short phase:

  setup: 7.0 ns <= 13.44 - 6.0 = 7.44 ns, a margin of about 0.44 ns

  hold: 0.6 ns >= 0, a margin of 0.6 ns at fast

The even byte has about 0.9 ns more setup margin. These figures assume a 50% duty cycle at the
``out_clk`` pin. Any duty-cycle error of the board clock comes off the 0.44 ns directly. The sign-off
timing derives the same arcs from the Liberty with the generated lane clocks, and its result decides.
In the release run r17 the lane outputs meet setup by 1.266, 3.603 and 4.866 ns and hold by 1.769,
0.889 and 0.463 ns at slow, typical and fast. At slow the data thus changes at most about
13.889 - 6.0 - 1.266 = 6.62 ns after the clock edge, 1.27 ns inside the 7.9 ns that the budget
leaves, and at fast at least 0.46 ns after it. Lane 2 has the least setup margin. In r14, where the
ECO gave its forwarded clock multiplexer a stronger cell and so moved its clock earlier, it had
0.592 ns.

The ``afe_clk`` pad distorts the capture clock in the same way. The falling edge, which captures bits
4:0, arrives about 0.56 ns later than the rising edge at slow, so hold repair is expected to add delay
on the AFE data inputs.

SPI read timing
---------------

``spi_sclk`` falling to ``spi_miso`` valid is at most 40 ns at the pins with 10 pF on ``spi_miso``
("Ahlen-VDEC interface", section SPI port). The path is asynchronous. The first stage of the SPI
synchronizer samples ``spi_sclk`` on ``core_clk``, the second stage passes the sample on, and the
``spi_miso`` register launches the new bit at the second ``core_clk`` edge after the sample. A falling
edge that arrives just too late for a sampling edge waits one more period, so three periods
(27.777 ns) go to the clock and 12.223 ns are left for the delays.

.. list-table:: Terms on the synthesized netlist, pin loads and ideal clocks (ns)
   :header-rows: 1
   :widths: 52 12 12 12

   * - Term
     - slow
     - typical
     - fast
   * - ``spi_sclk`` pin to the first stage's D (``sg13g2_IOPadIn``, falling)
     - 0.856
     - 0.562
     - 0.366
   * - First stage's setup
     - 0.234
     - 0.140
     - 0.081
   * - Three ``core_clk`` periods
     - 27.777
     - 27.777
     - 27.777
   * - ``spi_miso`` register clock to the pin (``sg13g2_IOPadOut4mA``, 10 pF)
     - 9.618
     - 6.030
     - 4.161
   * - Sum
     - 38.486
     - 34.509
     - 32.384

At slow the layout's wires and the two registers' clock skew have 1.51 ns. We split the 12.223 ns into
two bounds in the functional and BIST constraints and a skew allowance:

* 1.8 ns from the ``spi_sclk`` port to the first stage's D, setup included. The sign-off drives the
  port with a 4 mA pad model whose edge adds 0.16 ns at slow, and the pad's slow output edge raises
  the first stage's setup to about 0.39 ns, so pad, setup and driver take about 1.6 ns and the
  first stage must stand beside the pad.
* 10.3 ns from the ``spi_miso`` register's clock pin to the ``spi_miso`` pin. Clock-to-output and the
  pad take 9.94 ns at slow, so 0.36 ns is left for the wire, and the register must stand beside the
  pad. The pad's delay table ends at 10 pF, and a stronger pad would change the pinout.
* 0.12 ns for the ``spi_miso`` register's clock arrival after the first stage's. Both registers
  stand next to each other, so one leaf of the register tree can clock both.

The south macro row covers the SPI pads, so global placement puts both registers at the nearest free
point, beside the row's west end in the second and fourth rows above the core edge. Left to the
placer in trial t39 they stood 300 to 600 um from their pads, and the two bounds failed by 0.684 and
0.122 ns at placement, with a slack of +0.356 and +0.615 ns once placed beside the row.

Neither bound holds the skew, so ``make check-spi-timing`` (part of ``make signoff``) adds the terms
for the layout at slow, typical and fast, one corner a session, and fails above 40 ns or when a path
is missing. It counts from the pad cell's pad pin, leaving out the driver's edge, takes the falling
edge at ``spi_sclk``, the later edge at ``spi_miso``, the first stage's clock early and the
``spi_miso`` register's clock late, less the derate on the clock path that both share. The periods
are nominal, so ``core_clk`` jitter is not counted. The check has run on the synthesized netlist only
(the table above); the laid-out figure is its result on the final database.

FIFO depths
-----------

``afe_fifo`` has 8 words. The core side sees a written word one to two ``core_clk`` cycles after the
write, through the write pointer's synchronizer. One word arrives every 3 cycles and a rotation of 6
cycles pops two, so the rates match exactly.

* At the first rotation the visible count is 3 or 4, because it rises by one every 3 cycles and is
  tested every 6. After the pop 1 or 2 remain, and the next rotation finds 3 or 4 again. A
  synchronizer that resolves late can move one word across a rotation boundary, so a rotation sees at
  worst two words, which still runs. The underflow threshold of two words is therefore reached only
  when ``afe_clk`` stops or drifts.
* The write side sees a pop two to three ``afe_clk`` periods late, through the read pointer's
  synchronizer. Its count is at most the 4 visible words, plus 1 word in the write pointer's
  synchronizer, plus the 2 words of a pop not yet seen, which is 7. The writer never finds 8 words,
  and 8 is the next power of two, as the Gray pointers need.

Each ``out_fifo`` has 8 entries and only crosses the clock. The lane takes one entry per ``out_clk``
period (3 ``core_clk`` cycles) inside a line. The writer sees a pop up to 3 ``core_clk`` cycles late
(about 1 entry), a written entry reaches the lane after up to 3 ``out_clk`` periods of write pointer
synchronizer (3 entries), and the line store's reader may wait up to one turn for its next backlog
word (2 entries). That leaves 8 - 1 - 3 - 2 = 2 entries in the worst case. The line store can refill
at a word (4 bytes) per turn, twice the lane's rate, so the FIFO recovers after each dip. These counts
rest on the line store's reader as specified in its section, and the bench's sustained runs check that
no lane runs dry inside a line.

Line-start levels and backlog
-----------------------------

A line is produced at the grid rate and leaves its lane at 36 MB/s, faster than it is produced, so the
lane must start a line late enough that it never overtakes production. Over a line of N bytes the lane
gains N x (1 - r) bytes, where r is the ratio of production to lane rate. We support cameras up to 1%
slow, whose lines are 1% longer.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Format
     - r for a camera 1% slow
     - Lane gain over a line
     - Rounded up
   * - 960H NTSC
     - (2,260 / 2,288) / 1.01 = 0.97798
     - 1,920 x 0.02202 = 42.3
     - 43 bytes
   * - 960H PAL
     - (2,276 / 2,304) / 1.01 = 0.97807
     - 1,920 x 0.02193 = 42.1
     - 43 bytes
   * - 720H
     - 0.75 / 1.01 = 0.74257
     - 1,440 x 0.25743 = 370.7
     - 371 bytes

To this we add two turns of burst, because a turn yields zero to two bytes (2 x 2 = 4 bytes), and the
crossing latency from the backlog to the lane, at most about 8 ``out_clk`` periods (8 bytes). The sum
is rounded up to a whole backlog word of 4 bytes.

* 720H: 371 + 4 + 8 = 383, so 384 bytes.
* 960H: 43 + 4 + 8 = 55, so 56 bytes at least. We set 64 bytes, two words above the minimum.

The backlog rings lie in the spare words. The 960H ring is 2 x 32 words = 256 bytes and the 720H ring
2 x 256 words = 2,048 bytes. The backlog peaks at the line-start level plus the bytes produced while
the start tag crosses and the SAV goes out (at most 3 + 4 = 7 ``out_clk`` periods, 7 bytes). That is
71 bytes in 960H, 28% of its ring, and 391 bytes in 720H, 19% of its ring. A line ends before the next
one starts even for a camera 1% fast: in 960H production of the active line takes 1,920 / 35.91 MB/s =
53.5 us, the lane ends about 2 us later, and the line lasts 63.556 / 1.01 = 62.9 us.

Throughput
----------

Each rotation of 6 cycles processes two samples for each of six channels:

  12 samples / (6 x 9.259 ns) = 0.21601 samples per ns = 216.0 MSa/s

which is 36 MSa/s per channel, the AFE's rate. The bench's workload run prints ``FIGURE
throughput_msps`` from the throughput counters, which it reads over SPI since it cannot look inside
the chip. ``ROT_RUN`` counts the rotations that ran and ``ROT_SPAN`` the rotation slots from the first
rotation that ran through the last, inclusive. The figure is

  throughput_msps = 12 x ROT_RUN / (6 x ROT_SPAN x 9.259) x 1000

It counts the input samples that the datapath processed, divided by the time from its first turn to
its last, so the three-word start before the first rotation does not count against it. Any rotation
skipped inside the span lowers it below 216. With no rotation skipped and the bench's period of 9.259
ns it is 216.006. The bench runs ``afe_clk`` at exactly three ``core_clk`` periods, and must use the
period 9.259 ns, as every SDC does, because the exact 1000 / 108 ns gives exactly 216 and leaves the
result to floating-point rounding against the goal of 216.0.

IR drop
-------

The limit is 2% per rail at 1.25 times the workload's power. Static drop scales with current, so the
limit at the workload's power is 2% / 1.25 = 1.6%, which is 0.016 x 1.2 V = 19 mV. The sign-off IR
check uses 1.6% at the workload's power. The chip is hardened as one level, so the whole 1.6% belongs
to it.

The workload is ten lines of all six channels in 960H of noisy saturated colour bars, with the loops
preloaded over SPI, and its activity comes from the bench's sustained run. Until that run and the
power check exist, the grid is sized for the flow's estimate of 150 mW, which is 125 mA at 1.2 V.

Electromigration
----------------

Rings, straps, vias and pad connections stay under 60% of the LEF's DC current density at 1.25 times
the workload's current. The 60% is our derating for a 125 C junction over ten years. Since current
scales with power, the same bound is 0.6 / 1.25 = 48% of the LEF limit at the workload's own current.

.. list-table:: Limits from the technology LEF (``DCCURRENTDENSITY AVERAGE``)
   :header-rows: 1
   :widths: 22 20 29 29

   * - Layer
     - LEF limit
     - 60% (at 1.25 x current)
     - 48% (at the workload)
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
     - 0.48 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
     - 0.96 mA/um
   * - TopMetal1
     - 15 mA/um
     - 9.0 mA/um
     - 7.2 mA/um
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
     - 7.68 mA/um
   * - Via1 to Via4
     - 0.4 per cut
     - 0.24 mA
     - 0.19 mA
   * - TopVia1
     - 1.4 per cut
     - 0.84 mA
     - 0.67 mA
   * - TopVia2
     - 10 per cut
     - 6.0 mA
     - 4.8 mA

The LEF gives the cut figures without an area, and we apply them per cut of the kit's via size. For
the flow's present widths the metal limits give:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Structure
     - Width
     - Allowed at 1.25 x current
   * - Ring, TopMetal2 / TopMetal1
     - 12 um
     - 115 / 108 mA
   * - Strap, TopMetal2 / TopMetal1
     - 10 um
     - 96 / 90 mA
   * - Strap over a macro, Metal5
     - 4 um
     - 4.8 mA
   * - Row rail, Metal1
     - 0.44 um
     - 0.26 mA

As an estimate, 150 mW at 1.25 times is 156 mA, about 26 mA per core VDD pad if the six pads share it
evenly, and a ring segment beside a pad carries at most that. The twelve SRAMs draw at most 40 mW of
it: 61.88 uW/MHz (typical corner) at three accesses per 6 cycles (54 MHz) is 3.3 mW per macro, 2.8 mA
at 1.2 V and 3.5 mA at 1.25 times. That current spreads over the Metal5 straps that cross the macro
every 40 um, each allowed 4.8 mA.

core_clk trunk
--------------

The ``p2c`` pin of ``sg13g2_IOPadIn`` allows 0.512 pF at slow, but its delay tables end at 0.24 pF, so
we keep the pad's load within the tables. An unbuffered trunk to four quadrant buffers would load it
with about 0.49 pF before coupling.

The trunk's capacitance per um from the LEF is the area term plus two edges:

* TopMetal1 at 3.28 um: 3.28 x 5.64e-6 + 2 x 5.08e-5 = 1.20e-4 pF/um, so 0.036 pF for 300 um.
* Metal5 at 0.40 um: 0.40 x 7.13e-6 + 2 x 4.37e-5 = 9.0e-5 pF/um.

The LEF model leaves out coupling to neighbouring wires, so we double it, which gives 0.072 pF for the
whole trunk. With the 0.016 pF input of ``sg13g2_buf_16`` the pad sees about 0.09 pF, well inside 0.24
pF. The spine from the buffer to the core centre, about 1,050 um of Metal4 and Metal5 at 0.40 um, is
1,050 x 9.4e-5 x 2 = 0.20 pF, far below the buffer's 4.8 pF limit.

The one-way charging current of a net is C x V x f:

* trunk: 0.09 pF x 1.2 V x 108 MHz = 12 uA, 15 uA at 1.25 times
* spine: 0.21 pF x 1.2 V x 108 MHz = 27 uA, 34 uA at 1.25 times

The narrowest structure on either path, a double-width Metal5 jog of 0.40 um, may carry 0.6 x 2 x 0.40
= 0.48 mA, and a single Via4 cut 0.24 mA. Both nets stay below a sixth of the smaller bound even at
1.32 V (spine: 34 uA x 1.1 = 37 uA against 240 uA).
The trunk on TopMetal1 at 3.28 um may carry 0.6 x 15 x 3.28 = 29.5 mA. These capacitances are
estimates until extraction of the routed trunk.

Release 1.3
===========

Release 1.3 is a metal-only revision of release 1.2: one register bit, ``CONTROL.IRQ_ACTIVE_LOW``
(bit 5), inverts the level of ``irq`` for hosts whose interrupt input is active low (see the
interface note, Interrupt polarity). Release 1.2's cells, their places and its fill cells stay as they
are, and so do its clock tree, pins and outline; the change is made from spare cells (see Spare cells)
and wired in Metal1 to Metal3 and their vias. At release 1.3's commit, release 1.2's RTL, model, bench
cases and flow scripts stay as they are, so that ``make`` still rebuilds its database; the revision's
RTL, model and new bench case are a patch, ``eco/irq_active_low.patch``, that ``make`` applies to a
copy, and the revision's sign-off configuration reads that copy.

Release 1.4 takes the patch into the source (see RTL freeze). ``make`` at release 1.4's commit
therefore no longer rebuilds release 1.2 or release 1.3, and the release 1.3 targets are gone from
it. Each is rebuilt at its own commit: release 1.2 by ``make signoff`` at cf9fc37, and release 1.3 by
``make release-1.3`` at 99aaf39 (run r25). The patch stays in ``eco/`` as the record of the change.

Logic
-----

In the RTL the bit is one more register of ``CONTROL`` in ``spi_regs``: a write of ``CONTROL`` loads it
from write data bit 5, ``rst_n`` clears it, it reads back as bit 5, and the ``irq`` register takes
``(|(irq_status & irq_enable)) ^ irq_active_low``. The pin stays driven straight from that register.

In the layout the change uses one spare group, the one that holds the cells below and lies nearest to
the middle of the nets that the change taps:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Spare cell
     - Function
   * - ``sg13g2_sdfrbpq_1``
     - ``IRQ_ACTIVE_LOW``; reset from the nearest ``rst_n`` leaf of the SPI registers with room under
       the fanout limit of 8, and stitched into the scan chain link whose two ends lie nearest to it
   * - ``sg13g2_mux2_1``
     - its data: write data bit 5 while the ``CONTROL`` write strobe is active, its own output otherwise
   * - ``sg13g2_xor2_1``
     - the ``irq`` register's new input: any enabled status bit, XOR the polarity bit
   * - ``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_nor2_1``
     - decode of ``CONTROL``'s address for the read-back: the first NOR repeats release 1.2's decode
       of address bits 3 to 0 from its two inputs, and the second adds the global page
   * - ``sg13g2_a21oi_1``, ``sg13g2_inv_2``
     - read data bit 5: release 1.2's bit, or the polarity bit when ``CONTROL`` is read

Every net that gains or loses a load is routed again whole, alone, on Metal1 to Metal3, inside a box
round its pins: the tapped nets, the ``irq`` register's input, read data bit 5, the chain link of the
stitch and the group's tie nets. A tapped net must have had all its wire on those layers, or the
frozen layers would lose it; release 1.2's decode of the address (``_33663_``) reaches Metal4, so the
change repeats that NOR from the decode's two inputs rather than tapping it. Every other net keeps
its wire. The plan was to join each new load by a branch routed to the nearest pin of its net and to
leave the net's wire as it was; in run r22 that left the branch's and the net's Via1 cuts overlapping
on four such pins, which the sign-off's routing check found (see the design review, E4).

At release 1.3's commit the stage ``eco/irq_polarity.tcl`` stops on a base other than release 1.2
(by its fingerprint, a digest of each GDS layer and datatype and of the placed cells), on a tapped
net that is not what release 1.2 drives there, on a tap net over the fanout limit, on a net routed
again with wire above Metal3, and on any marker that the router leaves. It writes the list of used
spares, which ``make check-spares`` and ``make check-scan`` read from its committed copy,
``eco/used_spares.txt``.

The GDS step of the flow redraws fill around every instance and via, so a new via would move Activ and
GatPoly fill tiles. The revision's GDS is therefore release 1.2's GDS with only the changed layers
(Metal1, Via1, Metal2, Via2, Metal3, with their fill) taken from a fresh stream of the revision, and
``make check-gds-layers`` fails on any other layer or datatype that differs from release 1.2's and
gives the masks that the revision remakes.

RTL freeze
==========

The RTL was frozen at commit 088a94e, once every bench run passed against the model. From there an
RTL change needs a reason from a report, a review or a failing test, and the change names it.

A metal-only revision keeps the frozen RTL and carries its change as a patch on a copy, so that the
base still rebuilds. An all-layer revision takes the metal revision's change into the source, since
every mask is new and the change is then synthesized and placed like any other logic. Release 1.4
does so for release 1.3's patch. ``make check-release-source`` fails unless ``rtl/`` and ``model/``
equal release 1.3's commit (99aaf39) with ``eco/irq_active_low.patch`` applied, file for file, and
``design.json`` differs from that copy's only in the path of the ``irq_polarity`` case, which is now
one of ``tests/cases``. The decoder repairs below change ``rtl/`` and ``model/``, so that check holds
at commits up to 9b3f4bc (release 1.5) and is run there, outside CI and the sign-off. ``make check-cases`` fails unless the model writes every case of
``tests/cases`` again byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - 4e311f7
     - Each core unit leaves reset from a release register of its own, one cycle after the core's
       synchronizer (see Resets)
     - The sign-off of the routed layout of ddab70b: recovery -0.845 ns at slow on 114 demodulator
       flops, reached over the synchronizer's one net across the die
   * - d9a0006
     - Each macro's compare bit sets its own BIST fail bit (``bist_fail <= mb_fail``, twelve bits)
     - ``check-bist`` on the final netlist of r08: with one data bit of macro 7 stuck, BIST set
       ``BIST_FAIL0`` bit 3, not bit 7, because ``mbist`` ORed the compare bits in pairs and bits 6 to
       11 had no driver
   * - 0212fe8
     - Release 1.3: ``CONTROL`` bit 5, ``IRQ_ACTIVE_LOW``, inverts ``irq`` (see Release 1.3). The change
       is a patch in ``eco/`` that ``make`` applies to a copy, so release 1.2's RTL stays as it is.
     - Hosts whose interrupt input is an active-low level could not take ``irq`` without a board
       inverter
   * - Release 1.4
     - Release 1.3's patch, ``eco/irq_active_low.patch``, applied to ``rtl/``, ``model/``, the case
       generator and ``design.json``: ``IRQ_ACTIVE_LOW`` is an ordinary register bit of ``spi_regs``,
       and ``irq_polarity`` is a regular bench case
     - Release 1.4 is an all-layer revision of release 1.3, so the metal revision's change goes into
       the source
   * - cedc743
     - The PAL comb weight comes from the change of the vertical estimate over half a subcarrier
       period and from outer-line excesses of opposite sign (see Comb, Separation)
     - The comb edge part of the ``picture_lock`` run: on alike PAL lines every sharp luma edge took the horizontal
       estimate, one pair late with up to 43 codes of chroma beside it
   * - b1005e3
     - The first measured PAL line after a lock takes its switch from the next burst, and the
       increment follows only pairs of lines that the line lock realigned
     - The relock and camera jump parts of ``picture_lock``: the first line after half the PAL relocks turned
       by 90 degrees, and an increment that walked off during missing H syncs
   * - 06b4a5b
     - A cleared context starts inside a pulse, and a pause of the rotation restarts every
       channel's sync state and clamp window
     - The pulse and clamp parts of the ``restarts`` run: a relock on a pulse cut by a release, and a
       blanking level taken from picture after an input stop
   * - 0a168b9
     - The eighth missed edge restores the standard's nominal step, and a loaded step is held to the
       steps of cameras 1% fast and 1% slow
     - The step part of ``picture_lock``: a camera 1% fast swapped for one 1% slow, and a 720H step
       loaded as 1.0, relocked every eight lines for good
   * - bd12100
     - A step load is taken at the channel's next entry, dropped by a clear, and kept over the clears
       of an entry that waits for its first turn
     - The preload part of ``restarts``: preloads written while channels were held ran them at step
       1.0, taken from the shared holding register
   * - a1a0765
     - A lane reset keeps the backlogs of its two channels empty while it is held
     - The lane reset part of ``restarts``: after a reset held for two lines the lane replayed a stale line start
       and sent six lines of missing-data fill
   * - 64b56d7
     - The core sides of the input and output FIFOs take the AFE and lane soft resets as a
       synchronous clear
     - An OpenSTA trace on the synthesized netlist: the soft resets' assertion reached 396
       ``core_clk`` registers through clear arcs that the sign-off does not time
   * - fa72991, 0c664a9
     - The comb's histories and the chroma low-pass's delay lines are six per-channel entries each,
       read by the channel in the stage and written only on its pairs through a clock gate of their
       own, in place of rings that shifted on every edge (see Comb, Middle-line history, and
       chroma_demod, Context and clear)
     - The power check of r39 and r40: 114.76 mW on the workload against the 112.0 mW goal, with
       11.16 mW in the 1,734 ring registers of the two units
   * - 3eae4cb
     - The first valid turn of a cleared or paused front end context loads the sync low-pass with its
       first sample (see frontend, Context)
     - The relock part of ``resets_local``: a release 0.5 to 1.2 us before an H sync timed that
       sync's edge on a low-pass still rising from the sync tip, and the first line sent was combed
       with the misplaced relock line
   * - 7a9817f
     - A cleared front end context measures the sync tip and blanking of its first full H sync and
       passes on no edge or H sync until it has, so the channel relocks on the second. After a
       clear the line store counts held lines from the first relock (see frontend, Context, and
       line_store)
     - The 80% cameras of ``resets_local``'s relock part: the relock edge was sliced against the
       reset levels of 16 and 240 codes, so a camera with its sync tip at 61 codes relocked late and
       its first line sent differed from the next three by 33 to 83 codes
   * - a4957f4
     - Every restart of the line lock's hunt, at each eighth line in a row without an accepted
       edge, clears the channel's front end context, which measures the camera again before the
       relock (see frontend, Context, and resampler, Relock)
     - The camera change part of ``bist``: with a camera changed 5.4 to 6.0 us after 0H and the
       new camera's picture under the clamp window that follows the old H sync, the blanking level
       took that picture (536 codes), no H sync was classed again and the channel hunted for good,
       in all four formats
   * - 33c30a9
     - The front end takes a blanking sample only from 176 to 304 codes and a sync tip sample only
       at 96 codes or below (see frontend, Level range)
     - The test chart channels of ``bist``'s camera change part: a change 5.6 to 5.8 us after 0H
       put the chart's 90% block under the clamp window, the slicing level rose to about 220 codes,
       and the line lock accepted a dark part of the colour bars near its prediction on every line
       and never hunted again
   * - 33c30a9
     - A hunt restart's clear of the front end waits while the channel's next turn brings an H
       sync, and a relock drops it (see resampler, Restart clear)
     - The hunt relock part of ``bist``: a relock in the turn of the restart, or in the turn after,
       was followed by the clear, which withheld the next H sync's edge, so a camera 1% off missed
       the second check by about 46 samples and relocked again ten lines later
