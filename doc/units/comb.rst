Comb
====

The ``comb`` is one unit in the centre channel, shared by the six channels in
turn. For every pair that a line store passes on, it combines the arriving
line n with the two stored lines n-1 and n-2 and separates the middle line
n-1 into luma and chroma. The output therefore leaves one line late, with the
tags of line n-1. It forms a vertical and a horizontal chroma estimate and
mixes them with a weight taken from the difference between the lines.

Interface
---------

The comb follows the turns on ``grid_valid`` and ``grid_ch``. Four cycles
after a grid turn it takes the words and the tags of that channel's line
store. Only that line store drives its outputs in this cycle, and the others
drive zero, so the comb takes the OR of the six. The inputs ``ls_*`` are the
line stores' ``comb_*`` outputs, packed with channel c in element c.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - core clock and asynchronous reset
   * - ``test_mode``
     - in
     - holds the history entries' clock gates open
   * - ``grid_valid``, ``grid_ch[2:0]``
     - in
     - turn on the grid bus
   * - ``ls_pair[5:0]``, ``ls_index[5:0][9:0]``
     - in
     - pair due and its word index, per channel
   * - ``ls_current``, ``ls_stored0``, ``ls_stored1`` ``[5:0][23:0]``
     - in
     - arriving pair and the words of memory 0 and 1
   * - ``ls_older[5:0]``
     - in
     - memory holding line n-2
   * - ``ls_field``, ``ls_vblank``, ``ls_line``, ``ls_std``
     - in
     - tags of line n-1
   * - ``sep_*``
     - out
     - sep bus to ``chroma_demod``, registered

``sep_valid`` and ``sep_ch`` follow every grid turn, with or without a pair,
eight cycles after it. ``sep_index`` is twice the word index, so it counts
samples from the first guard sample. ``sep_line_start`` marks the pair at
index 0, and the tags are valid with it.

Separation
----------

For each of the two samples of a pair, ``a``, ``b`` and ``c`` are the samples
at the same position on lines n, n-1 and n-2, and ``h`` is the sample ``k``
positions earlier on line n-1. All values are signed 12-bit, and ``>>`` is an
arithmetic shift that rounds towards minus infinity.

.. list-table::
   :header-rows: 1

   * - Quantity
     - NTSC
     - PAL
   * - vertical chroma ``V``
     - ``(2b - a - c) >> 2``
     - ``(2b - a - c) >> 1``
   * - horizontal chroma ``H``
     - ``(b - h) >> 1``
     - ``(b - h) >> 1``
   * - line difference ``D``
     - ``|a - c|``
     - ``max(|V + V'|, M)``

In NTSC the subcarrier inverts from line to line, so lines n and n-2 are in
phase and ``a - c`` holds no chroma. The vertical estimate takes the middle
line against the mean of its neighbours. In PAL lines n and n-2 are in
opposite phase, so their mean is the luma of the middle line and the vertical
estimate is ``b`` less that mean.

In PAL no difference of ``a``, ``b``, ``c`` and ``h`` alone is free of both
chroma and horizontal luma detail, so the PAL difference also takes the values
of the sample ``k`` positions earlier on the same line, marked with a prime.
The chroma in ``V`` inverts over half a subcarrier period, so ``V + V'`` keeps
only the luma in which the middle line differs from its neighbours. The second
term uses ``G = a + c - b - h``:

.. code-block:: text

   M = min(|G|, |G'|)      if G and G' have opposite signs
   M = 0                   otherwise

Outer lines whose chroma does not cancel, as from a camera whose subcarrier is
not locked to its line rate, leave chroma in ``G`` that alternates with the
subcarrier, while a luma edge gives ``G`` one sign. On alike lines both terms
are close to zero, also at a sharp luma edge, so the vertical estimate holds
there as it does in NTSC. Luma detail that alternates within half a
subcarrier period also sets ``M``.

The horizontal estimate uses the sample half a subcarrier period back on the
middle line.

.. list-table::
   :header-rows: 1

   * - Standard
     - Grid samples per subcarrier period
     - ``k``
   * - 960H NTSC
     - 9.93
     - 5
   * - 960H PAL
     - 8.02
     - 4
   * - 720H NTSC
     - 7.54
     - 4
   * - 720H PAL
     - 6.09
     - 3

The weight ``W`` of the vertical estimate falls in eight steps of 16 LSB:

.. code-block:: text

   W = 0                   if D >= 128
   W = 8 - (D >> 4)        otherwise
   C = saturate(H + (((V - H) * W) >> 3))
   Y = saturate(b - C)

``saturate`` limits to -2,048 and 2,047. ``C`` and ``Y`` are sent as
``sep_c`` and ``sep_y``. The standard is that of line n-1.

Middle-line history
-------------------

The horizontal estimate needs the last five samples of line n-1 for each
channel. They are held in six 60-bit entries, one per channel. Stage 4
registers a one-hot select of its turn's channel, and stage 5 reads the
entry that the select picks. The updated entry is written back only on a
turn with a pair, through the entry's own clock gate (``vdec_clock_gate``,
held open in test mode), so an entry's registers are clocked only on its
channel's pairs. At index 0 the history is taken as zero, so the first ``k``
samples of the window (all guard samples) use ``h = 0``, and the history
needs no reset.

The PAL difference keeps the last four values of ``V`` and of ``G`` for each
channel in the same entries, with 52 and 20 more bits. ``G`` is kept as its
sign and its magnitude in steps of 16, held at 8, which gives the same weight
as the full value. These values also start each line from zero.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle after the grid turn
     - Stage
   * - 1 to 3
     - turn delayed, line store registers the turn and reads its memories
   * - 4
     - take the channel's words and tags, order lines n-1 and n-2, decode
       ``k``
   * - 5
     - ``V``, ``H``, ``D``, history updates
   * - 6
     - weight and product ``(V - H) * W``
   * - 7
     - ``C`` and ``Y`` with saturation
   * - 8
     - sep bus valid

Each stage holds at most one adder chain of 14 bits or one 14 by 4 bit
product. The tags of line n-1 travel with the pair from cycle 4 on.

Resets
------

``rst_n`` clears the valid and pair flags of every stage. The comb has no
channel state that needs a clear, because a line store that is cleared
passes no pair until three lines have started again, and the history of
each line starts from zero.
