afe_fifo
========

``afe_fifo`` carries the AFE words from ``afe_clk`` into ``core_clk``. It is an asynchronous FIFO of
eight 60-bit entries with Gray-coded pointers, written one word per ``afe_clk`` period and read two
words at a time by the frontend's rotation. The core side only ever pops pairs, so its pointer counts
pairs, the store is split into an even and an odd bank of four entries, and the two head words come
from a 4:1 multiplexer each.

Ports
-----

================ ===== ====== ============ ========================================================
Port             Dir   Width  Clock        Function
================ ===== ====== ============ ========================================================
``afe_clk``      in    1      afe          write clock
``afe_rst_n``    in    1      afe          AFE domain reset, synchronized, includes the soft reset
``afe_word``     in    60     afe          word from ``afe_capture``, written every period
``core_clk``     in    1      core         read clock
``core_rst_n``   in    1      core         core side reset (see Reset)
``core_clear``   in    1      core         core side synchronous clear (see Reset)
``core_pop2``    in    1      core         removes the two oldest words; only when ``core_count`` >= 2
``core_count``   out   4      core         words visible to the core side, 0 to 8
``core_word0``   out   60     core         oldest word, valid when ``core_count`` >= 1
``core_word1``   out   60     core         second oldest word, valid when ``core_count`` >= 2
================ ===== ====== ============ ========================================================

All three core outputs are registers. ``core_count`` and the head words already account for a pop in
the cycle after it.

Pointers
--------

The write pointer is 4 bits (3 address bits and a lap bit). The read pointer is a 3-bit pair pointer
(2 pair-address bits and a lap bit), so the word address is the pair pointer followed by a zero. Each
pointer has a Gray copy in a register of its own, which goes through ``vdec_sync`` into the other
domain and is converted back to binary there. The pair pointer has its own 3-bit Gray code, because
the Gray code of a word address that steps by two changes two bits at once.

The writer writes every period unless the FIFO is full, that is unless the write pointer is exactly
eight words ahead of the synchronized pair pointer. A word that meets a full FIFO is dropped, since
the AFE cannot be held off.

The core side computes the count of the next cycle as the synchronized write pointer minus the next
read pointer. A head word is loaded only when that count covers it, and holds otherwise. A word is
therefore loaded at least two ``core_clk`` periods after its entry was written, and the store's
crossing into ``core_clk`` is qualified by the write pointer's synchronizer.

Latency
-------

* A word written at an ``afe_clk`` edge is counted and presented at the third ``core_clk`` edge after
  it (18.5 to 27.8 ns), one edge later if the first synchronizer stage resolves late.
* A pop frees its pair for the writer at the second or third ``afe_clk`` edge after the pop.

Depth
-----

With ``afe_clk`` frequency-locked at a third of ``core_clk``, the writer adds two words per rotation of
six ``core_clk`` cycles and the frontend removes two. The level is set when the rotation starts at
three visible words and then stays put. Before a pop the core side sees at most four words, and at
most one more word is in flight through the synchronizer. The writer also still counts the pair
popped during the last two or three ``afe_clk`` periods. In our unit testbench (40 random clock
phases) the core side saw at most five words and the writer at most seven, so eight entries leave one
word of margin and no word is dropped in steady operation. A slow ``afe_clk`` shows as underflow at
the frontend. A fast one drops a word each time the writer finds the FIFO full, and this is not
reported.

Reset
-----

The FIFO is reset as a unit. ``afe_rst_n`` clears the write pointer and the synchronizer of the read
pointer. ``core_rst_n`` clears the pair pointer, the synchronizer of the write pointer and
``core_count``. ``core_clear`` clears the pair pointer and ``core_count`` at a clock edge and keeps
the head words, so the core side shows no words while it is reset or cleared. The store and the head
words have no reset. The surrounding logic must drive the three inputs as follows.

* ``core_clear`` is high from the first ``core_clk`` edge after ``afe_rst_n`` falls at the latest. The
  write pointer's jump to zero reaches ``core_count`` only at the third edge, so the core side never
  counts stale entries.
* ``core_clear`` falls only after ``afe_rst_n`` is released, synchronized into ``core_clk``.
* ``afe_rst_n`` is asserted whenever ``core_rst_n`` is.

``vdec_core`` drives ``core_rst_n`` from a release register of the chip reset, and ``core_clear`` from
``CONTROL.AFE_RESET`` or ``afe_rst_n`` through a ``vdec_sync``. Neither carries a clear from
``afe_clk``, so the soft reset reaches every ``core_clk`` register over a timed path. A side that were
reset alone would see the other side's pointer jump and count stale entries as new words.
After the release the writer resumes at the first ``afe_clk`` edge, the core side counts the new words
from zero, and the rotation restarts by its three-word rule.

Verification
------------

A unit testbench ran ``afe_capture`` and ``afe_fifo`` at 36 and 108 MHz with a random phase per run,
for 40 seeds. It drives the pins at double data rate, models the rotation with its three-word start
and underflow rule, and checks that every popped pair holds consecutive samples of all six channels
with none missing or repeated. Each run applies, in mid-traffic, twelve AFE resets, six chip resets,
six stops of ``afe_clk`` and six periods in which the core stops popping until the FIFO is full. After
every reset the first word popped must have been sampled after the reset began. All 40 runs passed.
With the core side reset released before the AFE side (the failing case of the design review) the
same testbench reports stale words. That testbench drove the core side from a reset synchronizer and
was not run again with ``core_clear``, which the chip testbench covers (runs ``resets_global``,
``afe_clock`` and ``irq_polarity``).
