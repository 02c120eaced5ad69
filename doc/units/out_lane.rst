out_fifo and out_lane
=====================

Each channel's bytes cross from ``core_clk`` into ``out_clk`` through its own ``out_fifo``, and each
of the three ``out_lane`` units frames two channels as BT.656 streams and interleaves them on eight pins
at double data rate. Lane k carries channel 2k (even) and channel 2k+1 (odd). A lane has one
sequencer per channel (``out_lane_sequencer``), a retiming register for the even channel and the
output multiplexers (``out_lane_ddr_mux``).

out_fifo
--------

``out_fifo`` is an asynchronous FIFO of eight 9-bit entries with Gray-coded 4-bit pointers. An entry
is a byte (bit 8 clear) or a line start tag (bit 8 set, bits 7:0 = F, V, 960H, PAL and four zeros).

================ ===== ====== ======= ==============================================================
Port             Dir   Width  Clock   Function
================ ===== ====== ======= ==============================================================
``core_clk``     in    1      core    write clock
``core_rst_n``   in    1      core    write side reset (see Reset)
``core_clear``   in    1      core    write side synchronous clear (see Reset)
``ofifo_wr``     in    1      core    writes ``ofifo_wdata``; only when ``ofifo_space`` > 0
``ofifo_wdata``  in    9      core    byte or start tag
``ofifo_space``  out   4      core    free entries seen by the writer, 0 to 8; 0 during reset or clear
``out_clk``      in    1      out     read clock
``lane_rst_n``   in    1      out     lane reset, synchronized
``lane_pop``     in    1      out     removes the head entry; only when ``lane_valid`` is set
``lane_valid``   out   1      out     the head entry is present
``lane_data``    out   9      out     head entry
================ ===== ====== ======= ==============================================================

``ofifo_space``, ``lane_valid`` and ``lane_data`` are registers and already account for a write or a
pop in the cycle after it. A write with no space is not checked and corrupts the FIFO, so the
writer must obey ``ofifo_space``. The head entry is loaded only when the synchronized write pointer
covers it, so an entry is read at least two ``out_clk`` periods after it was written.

* A byte written at a ``core_clk`` edge is presented at the third ``out_clk`` edge after it (56 to
  83 ns).
* A pop shows as space at the third ``core_clk`` edge after it (19 to 28 ns).

Inside a line the lane takes one entry per ``out_clk`` period, which is the channel's full rate. The
loop from a pop to the refill that follows it takes one ``out_clk`` period to reach the writer, the
writer's own response, and three periods to reach the head. Eight entries keep the head filled as long
as the writer answers new space within about nine ``core_clk`` cycles and writes faster than one byte
per three cycles on average. The FIFO only crosses the clock. The buffer that absorbs slow cameras is
the backlog in the line store, which releases a line's start tag only once the line's start level is
buffered.

Sequencer
---------

A sequencer sends one byte per ``out_clk`` period. Its states are as follows.

========== ======================================================================================
State      Bytes sent
========== ======================================================================================
IDLE       blanking, 0x80 and 0x10 alternating, starting with 0x80
SAV        FF 00 00 XY with H = 0, the FF replacing the 0x80 of a blanking pair
ACTIVE     exactly 1,920 (960H) or 1,440 (720H) bytes from the FIFO
EAV        FF 00 00 XY with H = 1, then back to IDLE
========== ======================================================================================

XY is 1 F V H P3 P2 P1 P0 with P3 = V xor H, P2 = F xor H, P1 = F xor V and P0 = F xor V xor H. F, V
and the line length come from the line's start tag and hold for its SAV and EAV. The PAL bit is not
used by the lane.

* In IDLE a start tag at the head is taken at the next pair boundary, that is after a 0x10 or right
  after an EAV, and the SAV begins in the same period. Bytes at the head in IDLE are discarded.
* In ACTIVE each period takes the head byte. If the head is empty, or holds a start tag, the line
  is finished with blanking values (0x80 at even positions for Cb and Cr, 0x10 at odd positions for Y)
  and then its EAV. Bytes that arrive later in that line are discarded, and a start tag stays at the
  head for the next line.
* SAV may follow EAV with no blanking in between, when the next line's tag is already waiting.

Double data rate output
-----------------------

``out_lane_ddr_mux`` is one ``sg13g2_mux2_1`` per bit, selected by ``out_clk``. While ``out_clk`` is
high the pins carry the even channel's byte, and while it is low the odd channel's. The odd byte comes
straight from its sequencer's register, which changes on the rising edge while the even byte is
selected. The even byte is copied on the falling edge into a register of its own and changes while
the odd byte is selected. Neither input of the multiplexer changes while it is selected, so the pins
change only on the select arc and never glitch.

The forwarded clock ``lane<k>_clk`` comes from an ``out_lane_ddr_mux`` of width one with the constant
inputs 1 (high) and 0 (low). It takes the same arc as the data, and the kit cell keeps synthesis from
reducing it to a wire.

At the pins the even channel's byte is launched by the rising edge of ``lane<k>_clk`` and is captured
by the receiver on the falling edge. The odd channel's byte is launched by the falling edge and
captured on the following rising edge. The data of both channels must change 0.6 ns (fast corner) to
7.0 ns (slow corner) after its clock edge at the pins, and the delay cells that achieve this are placed
by hold repair after the multiplexer. In RTL simulation the data and the clock change in the same time
step, so a receiver model in a testbench must sample a copy of the data delayed by a nanosecond or
two.

The even channel's byte reaches the pins one ``out_clk`` period after its sequencer register and the
odd channel's half a period after it.

Reset
-----

``lane_rst_n`` clears both sequencers to IDLE and holds the pins at 0x10. The first byte after the
release is 0x80. The lane then discards bytes until the next start tag, so it restarts at a line
boundary. A line interrupted by the reset never gets its EAV at the receiver.

Each ``out_fifo`` is reset as a unit. ``core_clear`` clears the write side's pointer and space at a
clock edge, as ``core_rst_n`` does asynchronously, and the three inputs must be driven as follows.

* ``core_clear`` is high from the first ``core_clk`` edge after ``lane_rst_n`` falls at the latest,
  and falls only after ``lane_rst_n`` is released, synchronized into ``core_clk``.
* ``lane_rst_n`` is asserted whenever ``core_rst_n`` is.

``vdec_core`` drives ``core_rst_n`` from a release register of the chip reset, and ``core_clear`` from
``CONTROL.LANEk_RESET`` or ``lane_rst_n`` through a ``vdec_sync``, so no clear from ``out_clk``
reaches the write side. While the write side is in reset or cleared, ``ofifo_space`` reads 0, so the
line store writes nothing. After the release it may write at the first cycle that shows space. The
rest of an interrupted line is then discarded by the lane. A channel context reset or a BIST run needs no FIFO reset, because the lane
ends the line that stops arriving by the rule for an empty FIFO.

Verification
------------

* ``out_fifo`` alone, at 108 and 36 MHz with a random phase, random write and pop rates, and 30 resets
  per run (20 lane resets and 10 chip resets in mid-traffic), 40 seeds. Every byte read is the next
  one written, the first byte after a reset was written after it began, ``ofifo_space`` is 0 during
  reset, and the writer writes in the first cycle that shows space. All runs passed. With the write
  side released before the lane side the same testbench reports stale bytes. That testbench drove the
  write side from a reset synchronizer and was not run again with ``core_clear``, which the chip
  testbench covers (runs ``resets_local`` and ``irq_polarity``).
* Two ``out_fifo`` units and one ``out_lane``, six lines per channel (960H NTSC on the even channel,
  720H PAL and one 960H PAL line on the odd channel), an odd channel that runs dry 501 bytes into a
  line, and a lane reset inside a line, 5 seeds. A receiver captures the pins on the documented edges
  and its streams are checked with the reference model of the lane: XY codes and protection bits,
  blanking order, exactly 1,920 or 1,440 bytes, the filled line byte for byte, and every line complete
  except the one cut by the reset. The model's cycle-level sequencer matched the RTL's bytes and pops
  in every cycle of these runs.
