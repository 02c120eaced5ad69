Line store
==========

Each channel has its own ``line_store`` with two ``vdec_sram`` macros. The
pair keeps the two lines before the arriving one for the comb, and its spare
words hold the channel's output backlog between ``bt656_pack`` and the
channel's output FIFO. The six instances differ only in the parameter
``CHANNEL``, which selects the turns and bytes that belong to them from the
shared grid bus and byte bus.

The grid bus runs from the resampler to all six line stores, which stand far
apart beside their macros. Each line store therefore registers the bus at its
input and makes every decision from its own copy, one cycle after the turn was
on the bus. Every macro input comes straight from a register in the line
store, and each ``A_DOUT`` goes straight into a register with no logic ahead
of it. The read data is therefore used one cycle after the macro's
clock-to-output, and the whole following cycle is left for the wire to the
comb in the centre channel.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - core clock, asynchronous reset (synchronized core reset)
   * - ``test_mode``
     - in
     - 1
     - holds every clock gate of the line store open
   * - ``ch_clear``
     - in
     - 1
     - synchronous clear of this channel's state
   * - ``bist_busy``
     - in
     - 1
     - memory test in progress, acts as ``ch_clear`` and hands the macros to the test bus
   * - ``lane_clear``
     - in
     - 1
     - reset of this channel's lane, keeps the backlog empty
   * - ``grid_*``
     - in
     - bus
     - grid bus from the resampler, used when ``grid_ch`` equals ``CHANNEL``
   * - ``pk_*``
     - in
     - bus
     - byte bus from ``bt656_pack``, used when ``pk_ch`` equals ``CHANNEL``
   * - ``comb_pair``, ``comb_index[9:0]``
     - out
     - 11
     - a separated pair is due, and its word index in the line
   * - ``comb_current[23:0]``, ``comb_stored0[23:0]``, ``comb_stored1[23:0]``
     - out
     - 72
     - the arriving pair and the words read from memory 0 and memory 1
   * - ``comb_older``
     - out
     - 1
     - the memory that holds line n-2
   * - ``comb_field``, ``comb_vblank``, ``comb_line[9:0]``, ``comb_std[1:0]``
     - out
     - 14
     - tags of line n-1
   * - ``ofifo_wr``, ``ofifo_wdata[8:0]``
     - out
     - 10
     - write into the channel's output FIFO, registered
   * - ``ofifo_space[3:0]``
     - in
     - 4
     - free FIFO entries seen by the writer
   * - ``mb_en``, ``mb_men``, ``mb_wen``, ``mb_ren``, ``mb_addr[9:0]``
     - in
     - 14
     - memory test command, broadcast from ``mbist``
   * - ``mb_pattern[1:0]``, ``mb_expect[1:0]``, ``mb_clear``
     - in
     - 5
     - write pattern, expected read pattern, clear of the fail bits
   * - ``mb_fail[1:0]``
     - out
     - 2
     - sticky compare failure of memory 0 and memory 1

All ``comb_*`` outputs are registers or fixed functions of registers. They
are valid in the fourth cycle after the grid turn of the channel, and the comb
reads them in that cycle only. In every other cycle they are zero, except
``comb_pair``, which is high in no other cycle. The comb therefore merges the
six line stores with an OR, and no select has to reach all six.

Line window
-----------

Only the guard and active samples of a line are stored. The window starts 16
samples before the active origin ``ACTIVE_X0`` and holds ``N + 32`` samples,
where ``N`` is 1,920 for 960H and 1,440 for 720H. The relative position of a
sample is ``grid_x - (ACTIVE_X0 - 16)``, and samples outside the window are
ignored.

.. list-table::
   :header-rows: 1

   * - Standard
     - ``ACTIVE_X0``
     - Window on the grid
     - Line words
   * - 960H NTSC
     - 308
     - 292 to 2,243
     - 0 to 975
   * - 960H PAL
     - 336
     - 320 to 2,271
     - 0 to 975
   * - 720H NTSC
     - 244
     - 228 to 1,699
     - 0 to 735
   * - 720H PAL
     - 264
     - 248 to 1,719
     - 0 to 735

The active origins belong to the resampler's specification. The line store
holds its own copy as constants, which must match it. It compares ``grid_x``
with both ends of the window directly, in parallel with the subtraction that
gives the word address. Every window starts at an even grid index, so bit 0 of
``grid_x`` is the parity of the relative position.

Samples are stored in pairs. Word ``w`` holds relative positions ``2w`` (bits
11:0) and ``2w + 1`` (bits 23:12), and bits 31:24 are written as zero. A turn
carries zero, one or two samples, so a sample at an even position that
arrives without its partner waits in a 12-bit register. A word is complete
when the turn carries a sample at an odd position, which happens at most once
per turn.

Line roles
----------

The memory that holds line n-2 is overwritten by line n. Its number is kept
in ``older``, which toggles on every turn with ``grid_line_start``, so the
line just written becomes line n-1. For each complete word in the window the
line store reads word ``w`` of both memories and then writes the new pair
over word ``w`` of the older memory.

A count of line starts since the last relock saturates at three. Pairs are
passed to the comb only when it is three, that is when both stored lines
were written in full after the relock. A clear sets the count to zero, and
line starts at ``grid_x`` 0 leave a zero count as it is, so the grid that
hunts after a clear sends no line. The first two lines after a relock are
stored but not separated.

A relock starts its line at grid index 288 (960H) or 224 (720H), ahead of
every window, and leaves the line before it cut short. A line start with
``grid_x`` other than 0 therefore sets the count to one, so the cut line is
never read as line n-1 or n-2. The lane sends no line for the relock line
itself, and the first line separated after a relock is the one after it.
Separated output thus reads only words written after the last clear or
relock, whatever the macros held before, which keeps the output of a
simulation that starts the memories at random values the same as the
model's.

The tags of a line (``grid_field``, ``grid_vblank``, ``grid_line`` and
``grid_std``) are captured from the bus at its start. At the next line start
they move to the tags of line n-1, which the comb takes with each pair and
sends with the separated line.

Backlog memory map
------------------

The backlog is a ring of 32-bit words interleaved over the two memories.
Backlog word ``b`` is in memory ``b mod 2``, at the address below. Byte 0 of a
word is the first in stream order and sits in bits 7:0.

.. list-table::
   :header-rows: 1

   * - Standard
     - Line words
     - Unused
     - Backlog words in each memory
     - Address of backlog word ``b``
     - Backlog size
   * - 960H
     - 0 to 975
     - 976 to 991
     - 992 to 1,023
     - 992 + (b / 2 mod 32)
     - 256 bytes
   * - 720H
     - 0 to 735
     - 736 to 767
     - 768 to 1,023
     - 768 + (b / 2 mod 256)
     - 2,048 bytes

We leave 16 words unused in 960H and 32 in 720H so that both rings are a
power of two. The byte pointers are then 11-bit counters, and the address is
a slice of them. The 960H ring is four times the line-start level and the
720H ring more than five times.

The ring geometry follows the 960H bit of the last start tag taken from the
byte bus. A change of standard always comes with a clear of the channel.

Access schedule
---------------

Cycle 0 is the cycle after the grid bus carried the channel's turn, when the
turn is in the input registers. The decision for an access is made in the
cycle before it appears on the macro pins. Each cycle drives at most one
access, in this order of priority: line read, line write, backlog read,
backlog write.

.. list-table::
   :header-rows: 1

   * - Cycle at the macro pins
     - Memory holding n-1
     - Memory holding n-2
   * - 1
     - line read of word ``w``
     - line read of word ``w``
   * - 2
     -
     - line write of word ``w``
   * - 3
     -
     -
   * - 4
     - backlog read, if the word is in this memory
     - backlog read, if the word is in this memory
   * - 5
     - backlog write, if the word is in this memory
     - backlog write, if the word is in this memory
   * - 0
     -
     -

A backlog write that would go to the memory read in cycle 4 of the same turn
waits for the next turn. The next read then goes to the other memory, because
backlog words alternate between the memories, so a write waits at most one
turn. Each memory therefore sees at most one backlog access per turn, and at
most three accesses in all. The read data of cycle 1 is in the output
registers in cycle 3, and that of cycle 4 in cycle 0 of the next turn. Cycle 3
is the fourth cycle after the grid turn, when the comb reads the words.

A six-cycle slot counter keeps the schedule when no turn arrives. Every turn
of the channel sets it, and the rotation never changes its phase.

Backlog and line-start release
------------------------------

Bytes enter at the write pointer, up to two per turn. Three assembled bytes
wait in a register, and a completed word is held until its write. The start
tag of a line (``pk_line_start``) records the write pointer as the tag
position, with the F, V, 960H and PAL bits. Bytes before the first start tag
after a clear are ignored.

The reader holds one word and writes its bytes into the output FIFO, one per
cycle while ``ofifo_space`` is larger than the write being presented in that
cycle. It stops at the tag position while a tag is pending. The tag is
written when all bytes before it have gone and the line's bytes received
reach the line-start level.

.. list-table::
   :header-rows: 1

   * - Format
     - Line-start level
     - Tag entry ``ofifo_wdata``
   * - 960H
     - 64 bytes
     - ``{1, F, V, 1, PAL, 0000}``
   * - 720H
     - 384 bytes
     - ``{1, F, V, 0, PAL, 0000}``

Byte entries carry bit 8 low. A read is issued when the reader is empty, or
when it holds at most three bytes, no tag is pending and the FIFO has four or
more free entries. In the second case its bytes leave before the new word
arrives, so the reader can deliver a word per turn, twice the lane's rate. A
read whose data finds the reader still busy is dropped and issued again.

The levels follow from the slowest camera we support, 1% slow. A 960H line
arrives at 1.956 grid samples per turn and leaves at 2 bytes per turn, so the
lane falls 1920 x (1 - 1.956 / 2) = 43 bytes behind over a line. Two turns of
burst and the crossing add about 8, and we round up to 64. The 720H figure
is 1440 x (1 - 1.485 / 2) = 371 bytes, rounded to 384.

When the backlog holds 248 bytes (960H) or 2,040 bytes (720H), the bytes of
the arriving turn are dropped. This happens only while the output FIFO stays
blocked, for example while ``out_clk`` is stopped, and the lane restarts at the
next start tag. A lane reset never fills the backlog, because ``lane_clear``
keeps it empty (see Resets).

Every line starts on a word boundary of the backlog. A line of ``N`` bytes
fills whole words, so only a line cut short leaves a part word. Its bytes
wait in the assembly registers until the next start tag, which writes the
part word out and moves the write pointer to the next boundary before the
new line's bytes. By then the lane has ended the short line by its rule for
missing data and discards the late bytes, so a line cut short loses the
bytes of its last part word, and the lines after it are whole.

A start tag that arrives while the previous one is still pending replaces it.
The bytes of the line it abandons are then passed on after the previous
line's bytes. The byte bus delivers exactly ``N`` bytes per line, so this
happens only after a relock.

BIST
----

``ch_clear`` and ``bist_busy`` are combined into one clear register in each
line store. While it is high the address and enable registers take
``mb_addr``, ``mb_men``, ``mb_wen`` and ``mb_ren`` instead of their functional
values, and feed both the functional and the BIST pins of both macros. The
test bus is idle outside the memory test, so a channel clear alone makes no
access. ``A_BIST_EN`` comes from a register of ``mb_en`` in each line store.
``A_BIST_DIN`` comes from two registers, the value of the even and of the odd
data bits.

.. list-table::
   :header-rows: 1

   * - ``mb_pattern``, ``mb_expect``
     - Data word
   * - 0
     - ``0000_0000``
   * - 1
     - ``FFFF_FFFF``
   * - 2
     - ``5555_5555``
   * - 3
     - ``AAAA_AAAA``

A read command carries its expected pattern. The pattern follows the read
through three registers, so that it meets the read data in the output
registers, and a mismatch of a memory sets its bit of ``mb_fail``. A command
presented by ``mbist`` in cycle k shows in ``mb_fail`` in cycle k + 4. The
registered ``mb_clear`` clears both bits and wins over a failure in the same
cycle. Functional accesses stop from the cycle after ``bist_busy`` rises, so
``mbist`` must raise it at least two cycles before ``mb_en`` to keep the idle
cycle ahead of the change of ``A_BIST_EN``. It raises it two cycles ahead.

Clock gating
------------

Registers that load only on some cycles are clocked through ``vdec_clock_gate``
instead of holding their value through a multiplexer. ``test_mode`` holds
every gate open, so scan sees plain flip-flops.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clocked when
   * - grid bus input registers
     - the bus carries a turn of this channel
   * - line tags of lines n and n-1
     - that turn starts a line
   * - waiting sample
     - the turn leaves a sample without its partner
   * - macro address
     - the clear is high, or a line read or backlog access is made
   * - macro data
     - a line read or a backlog write is made
   * - byte assembly, one gate per byte
     - an accepted byte goes to that byte position
   * - completed backlog word
     - a word is completed
   * - reader word
     - a read word is loaded
   * - read data registers of each memory
     - the cycle after a read of that memory
   * - registers fed by the test bus
     - the clear is high

The read data registers take ``A_DOUT`` only in the cycle after a read, which
is the only value that is used, so they are not clocked in the other four or
five cycles of a turn.

The registers fed by the test bus (``A_BIST_EN``, ``A_BIST_DIN``, the expected
pattern and the compare pipeline) have the same inputs in all six line
stores. Synthesis would merge them into one register that drives the whole
chip, and the separate gate of each line store keeps them apart.

Resets
------

``rst_n`` clears the control state asynchronously. The clear register takes
``ch_clear`` or ``bist_busy`` and clears the state synchronously in the
following cycle: the line count and roles, the turn pipeline, all backlog
pointers, the pending tag, the held and returning read words and
``ofifo_wr``. While the clear register is high, turns and bytes are ignored and
no functional access reaches the macros, so bytes already read are dropped.
Memory contents, the waiting sample and the line tags are not cleared. They
are written before use, since separated output waits for three line starts.

The clear register lines up with the grid input registers, so a turn is
ignored exactly when ``ch_clear`` or ``bist_busy`` is high in the cycle the
turn is on the grid bus. A byte is ignored when either was high in the cycle
before it is on the byte bus. A turn in the first cycle after a clear, and a
byte in the second, are taken as usual. The sticky ``mb_fail`` bits are
cleared only by ``rst_n`` and ``mb_clear``.

A line cut short by a relock is never separated, and neither is the line
in which the relock happens (see Line roles), so words left from older
lines or never written after reset are not read for output.

``lane_clear`` is the lane's soft reset bit from the register file, and a
register in each line store follows it. While that register is high, the
reader moves in every cycle to the first word that is not yet in memory, reads
in flight and the held word are dropped, and the pending tag is cleared. The
bytes and start tags that arrive in the meantime are dropped in this way, so
the backlog stays empty, and the line side and the write side run on. After
the release the reader passes on the bytes from that word on, which the lane
discards up to the next start tag, and that line leaves complete at its usual
time. The register falls before the output FIFO's write side leaves reset, and
the reader waits for ``ofifo_space`` as usual.
