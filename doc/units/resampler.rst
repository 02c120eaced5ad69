resampler
=========

``resampler`` puts each channel's clamped samples onto a grid locked to its line timing. Per channel
it keeps a phase, a step and the last three input samples, and a 4-tap polyphase interpolator with 64
phases computes the grid samples. A turn of two input samples yields zero, one or two grid samples.
The line-lock loop predicts each line start, accepts a sync edge only near the prediction, realigns the
phase to the accepted edge and trims the step once a line. The grid bus carries the samples with their
grid index and line tags to ``line_store``, ``comb`` and ``chroma_demod``. Like ``frontend``, the unit
holds its contexts in a ring of six registers.

Ports
-----

==================== ===== ======= ================================================================
Port                 Dir   Width   Function
==================== ===== ======= ================================================================
``core_clk``         in    1       core clock, 108 MHz
``rst_n``            in    1       core reset, active low, asynchronous assertion
``ch_clear``         in    6       channel c's context is cleared while bit c is high
``cfg_std``          in    12      standard of channel c on bits 2c+1:2c (bit 0 PAL, bit 1 960H)
``cfg_step_load``    in    6       pulse: load ``cfg_step_value`` as channel c's step
``cfg_step_value``   in    24      step, unsigned 1.23, held to the bounds under Step loads
``fe_*``             in            turn bus from ``frontend``, with ``fe_ahead_hsync``, the H sync of the next turn
``grid_valid``       out   1       turn of channel ``grid_ch``, also when ``grid_count`` is 0
``grid_ch``          out   3       channel
``grid_count``       out   2       grid samples in this turn, 0 to 2
``grid_s0``          out   12      first grid sample, signed, blanking 0, 5.6 LSB per IRE
``grid_s1``          out   12      second grid sample (index ``grid_x + 1``)
``grid_x``           out   12      grid index of ``grid_s0`` within the line
``grid_line_start``  out   1       ``grid_s0`` is the first sample of a line
``grid_field``       out   1       BT.656 F of the line (0 for the first field)
``grid_vblank``      out   1       BT.656 V of the line
``grid_line``        out   10      frame line, 1 to 525 or 625, BT.656 numbering
``grid_std``         out   2       standard of the turn, as ``cfg_std``
``st_locked``        out   6       channel c's loop is locked (not hunting)
``hunt_restart``     out   6       one-cycle pulse: clear channel c's front end context, to ``frontend``
==================== ===== ======= ================================================================

Samples beyond ``grid_count`` are not defined. The tags are driven on every turn and describe the
current line. A loaded step applies from the channel's first turn that starts two or more cycles
after the pulse, so ``cfg_step_value`` must hold for six cycles after the pulse.

Grid
----

Grid index 0 is the 50% point of the H sync leading edge as the loop predicts and corrects it. The
grid has a fixed number of samples per line, and the nominal step is the input line length over it.

========== ============ ============ ================ =============== ============= ==============
Standard   Grid / line  Input / line Nominal step     ``ACTIVE_X0``   Burst window  Relock index
========== ============ ============ ================ =============== ============= ==============
NTSC 720H  1,716        2,288        11,184,811       244             152 to 199    224
PAL 720H   1,728        2,304        11,184,811       264             160 to 207    224
NTSC 960H  2,260        2,288        8,492,538        308             200 to 263    288
PAL 960H   2,276        2,304        8,491,807        336             208 to 271    288
========== ============ ============ ================ =============== ============= ==============

The active region holds 1,440 (720H) or 1,920 (960H) samples from ``ACTIVE_X0``, and 16 guard samples
lie on each side of it. The 720H origins are the BT.601 ones (122 and 132 samples of 13.5 MHz after
0H). The 960H grid runs at 35.56 MHz, so its 1,920 samples span 54.0 us, and we centre them on the
960H picture (9.0 us to 62.3 us in NTSC, 9.8 us to 63.1 us in PAL). After the last guard sample 16
(NTSC) and 4 (PAL) grid samples remain before the next line's index 0. Measured from 0H, the active
region starts at 8.66 us (NTSC 960H), 9.45 us (PAL 960H), 9.04 us (NTSC 720H) and 9.78 us (PAL
720H). The burst windows lie inside the burst, 5.6 us to 7.4 us (NTSC) and 5.9 us to 7.7 us (PAL),
clear of its rise and fall. For a camera off the nominal rate all these times scale with its line.

Formats
-------

================= ================== ===============================================================
Quantity          Format             Notes
================= ================== ===============================================================
phase             unsigned 9.24      position of the next grid point from the start of the next turn
step              unsigned 1.23      input samples per grid sample, 1.0 to 2.0 less one LSB
history           3 x signed 11      the last three clamped input samples
edge position     signed 12.8        in the loop arithmetic, samples from the turn's window
realignment       signed 12.12       target position of the new grid, 1/4096 sample
grid samples      signed 12          interpolator output
================= ================== ===============================================================

A turn sees a window of five samples, the three held ones and the two new ones. Position 0 is the
oldest held sample's successor, so a grid point at position p (0 <= p < 2) lies between window
samples ``floor(p) + 1`` and ``floor(p) + 2`` and uses window samples ``floor(p)`` to ``floor(p) + 3``.
The turn's points are the phase and the phase plus the step, while they lie below 2.0. The step is at
least 1.0, so the third point, phase plus twice the step, always lies at 2.0 or beyond, and a turn
never has more than two grid samples. The phase then advances by ``count`` steps less two samples.

Interpolator
------------

The taps come from ``model/gen_interp_coeff.py``, a least-squares fractional delay over 0 to 0.15 of
the input rate (5.4 MHz) with the taps held to a sum of one, quantized to 1/256. The interpolator
phase is the phase's top six fraction bits, truncated. The outer taps are never positive and at most 19/256 in
magnitude. The tap on the sample before the point is 256 less the others, so each sample is
``(256 t1 + 128 + c2 (t2 - t1) - m0 (t0 - t1) - m3 (t3 - t1)) >> 8`` with two 12 x 5 and one 12 x 8
products. The taps' absolute sum is at most 328/256, so no output saturates. Over the 64 phases the
gain at 3.58 MHz and 4.43 MHz stays within 0.3% of one, and the delay error within 0.16 degree of the
subcarrier.

Line-lock loop
--------------

The edge from ``frontend`` is stored with its position and an age in turns. Its position in a later
turn is ``edge_pos - 512 age - EDGE_LAG`` in 1/256 sample. ``EDGE_LAG`` is 1,229 (4.8 samples), the
delay of the sliced low-pass against the 50% point of a 140 ns sync edge.

Check
   While the channel is locked, the turn that starts with grid index 64 or 65 compares the stored
   edge with the old grid. The error is the edge position less the position of old index 0,
   ``edge + ((64 + x0) step >> 4) - (phase >> 16)``, where x0 is bit 0 of the index. An error within
   28 samples each way accepts the edge. Whatever the result, the stored edge is used up.

Realignment
   An accepted edge restarts the grid at index 96, placed at the edge position plus 96 steps. The
   indices from the old point to 95 lie in the sync tip and are not produced. The turns until the new
   point carry no samples. Because the window is 28 samples and 32 steps lie between 64 and 96, the new
   point never falls behind the turn (31 or 32 steps lie between the checked index and 96).

Step trim
   An accepted edge adds eight times the error (in 1/256 sample) to the step in 2^-23 units, which is
   the error in samples divided by 4,096. That corrects 55% (960H) or 42% (720H) of a line length error
   per line. The step is held between 1.0 and 2.0.

Flywheel
   Without an accepted edge the grid runs on with its step, and the index wraps from the last sample of
   a line to 0. Edges at half-line positions in the vertical interval lie outside the window.
   Equalizing and broad pulses that start at a whole line begin where an H sync would, so they are
   accepted like one.

Relock
   A line that ends with no accepted edge counts a miss. After the eighth miss in a row the channel
   hunts, which is also its state after reset and after a clear. The eighth miss restarts the hunt:
   it sets the nominal step of the standard, starts the count of misses again and sets the
   context's ``clear_pending``, so that the front end measures the camera again. While the hunt
   lasts it restarts at every eighth line. From the relock to the first check lie 2,061 to 2,091 input
   samples, so for a camera within 1% of its nominal rate that check lies at most 21 samples off,
   inside the window, whatever step the channel held before the hunt. A hunting channel accepts the
   next full-width H sync (``fe_hsync``) wherever it lies: the grid restarts at the relock index, placed at
   the stored edge plus that many steps, and the next sample starts a new line. The interrupted line
   ends short. The relock index lies between the burst window and the first guard sample, since the
   H sync is only known at its trailing edge, so the relocked line has its full active region and no
   burst. The hunt ends, and ``st_locked`` of the channel rises. After a clear or a restart the front
   end passes on no ``fe_hsync`` or ``fe_edge`` until it has measured the camera on the next
   full-width H sync, so the relock falls on the one after it. A channel that loses its camera
   therefore relocks about ten lines after the change, and a release just before the vertical
   interval, whose hunt restarts inside it, relocks on the second full-width H sync after it.

Restart clear
   The front end takes a clear at the head load of the channel's second turn after the turn that
   sent it, but the channel's next turn was sliced before that, with the old levels, and may bring
   an H sync on which the hunting channel relocks. A clear taken after such a relock would withhold
   the edge of the next H sync, so the first check after the relock would find no edge and a camera
   1% off would miss the second by about 46 samples. The pending clear is therefore sent, as a
   one-cycle pulse on the channel's bit of ``hunt_restart``, after the first turn of the hunt that
   neither relocked nor is followed by a turn with an H sync (``fe_ahead_hsync``), and a relock
   drops it, in the restart's own turn too. Two assertions check that a sent clear belongs to a
   hunting channel and that the channel does not relock on its next turn.

Line boundaries
   A line starts with the first sample at index 0, or at the relock index. A turn whose two samples
   would span the end of a line drops its first sample (index L - 1, in the front porch), so every turn
   belongs to one line and ``grid_line_start`` always marks ``grid_s0``.

Vertical sync
   ``fe_vsync`` comes 160 turns into the first broad pulse of a vertical interval. A grid index in the
   first half of the line means the broad pulses began at the line start, so the line is 4 (NTSC) or
   1 (PAL). In the second half it is 266 (NTSC) or 313 (PAL). Lines count from there and wrap after 525
   or 625. After a clear, lines count from the relock until the first vertical sync after it, and the
   line in which it is found keeps that count's tags. F and V follow BT.656 from the next line on. A
   vertical sync found while the channel hunts sets the count on the hunting grid, which the relock
   keeps, so that count too holds only from the first vertical sync after the relock.

Step loads
----------

A load is applied to the channel's entry at its next move into the head, whether its turn is valid
or not, so it takes the value that ``cfg_step_value`` shows within six cycles of the pulse. A load
that meets a clear of the channel (``ch_clear`` high) is dropped. The value is held to the steps of
cameras 1% fast and 1% slow in the channel's format.

======= ============ ============
Format  Lowest step  Highest step
======= ============ ============
720H    11,074,070   11,297,789
960H    8,407,730    8,578,321
======= ============ ============

In 960H the lowest is the step of a PAL camera 1% fast and the highest that of an NTSC camera 1%
slow. Far from nominal, a grid can span a whole number of camera lines other than one and lock there
(with 1.0 in 720H, every fourth grid line accepts every third camera edge). A step above the highest
also produces a line more slowly than the line-start level of ``line_store`` allows for.

Context
-------

=================== ====== ===============================================================
Field               Bits   Contents after a clear
=================== ====== ===============================================================
``phase``           33     0
``step``            24     nominal step of the standard, or the loaded one
``oldest``          11     0, history, oldest first
``older``           11     0
``newest``          11     0
``x``               12     0, the next grid index
``line``            10     0
``edge_pending``    1      0, a stored edge awaits a check or relock
``edge_age``        8      0, turns since the stored edge, saturating at 255
``edge_pos``        10     0
``hunt``            1      1
``misses``          3      0
``accepted``        1      0, an edge was accepted in this line
``start_pending``   1      0, the next sample starts a line after a relock
``clear_pending``   1      0, a hunt restart's clear of the front end waits to be sent
=================== ====== ===============================================================

Clears and step loads are applied as an entry moves from the last ring register into the head, one
cycle before the channel's turn, so stage 1 starts from a plain register. ``ch_clear`` is sampled a
cycle earlier still. An entry is cleared again on every pass until the channel's first valid turn
after reset or after ``ch_clear`` falls, so it takes the nominal step of the standard that ``cfg_std``
shows one cycle before that turn. A step loaded meanwhile is kept over these clears.

Pipeline
--------

================ ===================================================================================
Stage            Work
================ ===================================================================================
head load        clear and step load into the entry that reaches the head next
1                second grid point, edge position, target offset
2                phase advance, grid index and line tags, lock error, relock, tap lookup and differences
3                accept, context write, step trim, products
4                rounded grid samples
out              grid bus register
================ ===================================================================================

A turn on the turn bus appears on the grid bus four cycles later. The phase is read in stage 1 and
written back at the end of stage 3, so the phase loop closes in three cycles, and the ring returns the
context to the head after six. The RTL asserts this, as well as that a third grid point never falls
in a turn and that ``grid_count`` never exceeds 2.

Hazards
-------

* The ring stays aligned with the turns only because ``fe_ch`` steps through the channels in every
  cycle. An assertion checks that ``fe_ch`` repeats after six cycles on every valid turn.
* A realignment and a relock both place the grid ahead of the current turn. The check at index 64 and
  the 28-sample window guarantee it for an accepted edge, and a relock whose target falls behind the
  turn (a stale edge) is refused.
* After a relock ``grid_line_start`` comes with index 288 (960H) or 224 (720H) rather than 0.
