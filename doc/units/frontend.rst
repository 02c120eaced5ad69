frontend
========

``frontend`` takes the input words from the core side of ``afe_fifo``, splits them into one turn of
two samples per channel, and for every turn clamps the samples, filters them for sync detection,
slices the result and classifies the sync pulses. Its output is the turn bus to ``resampler``. All
per-channel state sits in a ring of six context registers, so the unit has no 6:1 context read.

Ports
-----

================== ===== ======= ==================================================================
Port               Dir   Width   Function
================== ===== ======= ==================================================================
``core_clk``       in    1       core clock, 108 MHz
``rst_n``          in    1       core reset, active low, asynchronous assertion
``ch_clear``       in    6       channel c's context is cleared while bit c is high
``hunt_restart``   in    6       one-cycle pulse: clear channel c's context, its line lock hunting again
``core_count``     in    4       words visible in ``afe_fifo`` (0 to 8)
``core_word0``     in    60      oldest word, channel c on bits 10c+9:10c
``core_word1``     in    60      second oldest word
``core_pop2``      out   1       pops both words; high for one cycle per rotation that runs
``st_underflow``   out   1       one-cycle pulse when a started rotation finds fewer than two words
``st_rot_slot``    out   1       one-cycle pulse at every rotation boundary from the first run onward
``st_rot_run``     out   1       one-cycle pulse for every rotation that runs its six turns
``fe_valid``       out   1       turn of channel ``fe_ch`` carries samples
``fe_ch``          out   3       channel of the turn, present in every cycle
``fe_s0``          out   11      clamped first sample, signed, blanking 0
``fe_s1``          out   11      clamped second sample
``fe_edge``        out   1       an H sync leading edge was sliced in this turn
``fe_edge_pos``    out   10      edge position, unsigned 2.8 samples (see below)
``fe_hsync``       out   1       a full-width H sync ended in this turn
``fe_ahead_hsync`` out   1       ``fe_hsync`` of the turn that is on the turn bus four cycles later
``fe_vsync``       out   1       the first broad pulse of a vertical interval reached 160 turns
================== ===== ======= ==================================================================

The turn bus carries a channel number in every cycle, valid or not, and the channel sequence is
0, 1, 2, 3, 4, 5 without a break from reset onward. ``resampler`` relies on this to keep its own
context ring aligned.

Rotation
--------

A free-running slot counter divides time into rotations of six cycles. In slot 5 the unit decides
on the next rotation from ``core_count``.

* Before the first rotation and after an underflow the rotation runs once three words are visible.
* A started rotation runs when at least two words are visible. With fewer it pulses
  ``st_underflow``, skips all six turns and waits for three words again.

A running rotation asserts ``core_pop2`` in slot 0 and takes both words into a 120-bit holding
register at the same edge. The turn of channel c is issued from that register in slot c + 1, and
channel 5 in slot 0 of the following rotation, before the register is overwritten. Because the
decision uses the count of slot 5, four cycles after the last pop, ``afe_fifo`` may show a pop in its
count with up to four cycles of delay. ``core_pop2`` and the status outputs are registered.
``st_rot_slot`` rises in slot 0 of every rotation from the first that ran, and ``st_rot_run`` in slot 0
of every rotation that runs.

Turn processing
---------------

Sync low-pass
   A one-pole low-pass, run once per sample, ``y = y - (y >> 3) + code``. The level ``y`` is an unsigned
   13-bit value in eighths of an AFE code. The first sample after a clear or a pause of the turns loads
   ``y = code << 3`` instead, the low-pass's settled value for that code. Chroma at 3.58 MHz passes with a gain of about 0.2, so
   saturated colours stay clear of the slicing level.

Slicing level
   The threshold is ``(blank + tip + 1) >> 1``, midway between the tracked blanking and sync tip levels,
   and a pulse ends when the level reaches the threshold plus 24 codes (192 in level units). The
   slicer works on the first sample of the turn and then the second, so a pulse can begin or end at
   either sample.

Edge timing
   A pulse that begins where the previous level was at or above the threshold is a timed edge. Its
   fraction is ``((before - threshold) << 8) / (before - after)``, the linear interpolation between the
   two levels either side of the threshold, computed by a restoring divider, two quotient bits per
   stage. ``fe_edge_pos`` is 1.0 plus the fraction when the crossing lies between the previous turn's
   last sample and the first sample, and 2.0 plus the fraction when it lies between the two samples of
   the turn. Position 0 is the sample two before the turn's first sample, the origin of the resampler's
   phase.

Pulse classes
   A counter per channel counts turns since the pulse began. At the end of a pulse its width in turns
   gives the class. A broad pulse is recognised while it lasts, when the counter reaches 160.

   ================ ================= ===============================================
   Class            Width (turns)     Use
   ================ ================= ===============================================
   glitch           below 16          ignored
   equalizing       16 to 63          ignored
   H sync           64 to 112         ``fe_hsync``, arms the vertical sync detector
   broad            reaches 160       ``fe_vsync`` when armed, then disarms
   ================ ================= ===============================================

   A turn is two samples at 36 MSa/s, 55.6 ns, so the H sync window is 3.6 us to 6.2 us and the broad
   pulse threshold is 8.9 us. Serrations are the gaps between broad pulses and need no class of their
   own, since only falling edges are timed. The field is decided in ``resampler`` from the line
   position of ``fe_vsync``.

Clamp
   The blanking level follows ``blank += (y - blank) >> 3`` once per turn in turns 62 to 77 after the end
   of an H sync (3.4 us to 4.3 us after the trailing edge, behind the burst). The sync tip level
   follows the same rule in turns 16 to 31 of any pulse. Only levels that a camera at the expected
   AFE codes can give there are taken: a blanking sample from 176 to 304 codes (240 codes plus or
   minus 64), a sync tip sample at 96 codes or below. Other turns of the windows leave the levels as
   they are. Until a cleared context has measured its camera, the first turn of each window whose
   sample is taken loads the level itself instead, and the first blanking load marks the context
   measured. The samples leave as ``code - ((blank + 4) >> 3)``, 11 bits signed, with the blanking
   level of the turn's start.

Level range
   The slicing level is midway between the two levels, so with them in range it lies at 200 codes
   or below, and the release level, 24 codes above it, stays below the camera's blanking at 240
   codes. A pulse therefore ends at the camera's blanking, and only a part of the picture that the
   low-pass holds below the slicing level for 64 turns (3.6 us) could be classed an H sync. The
   low-pass passes at most 21% of the colour subcarrier, and on 100% colour bars it stays at
   240.9 codes or above in the model, at or above blanking. Without
   the range, a camera change that put bright picture into the blanking window after the old
   camera's last H sync lifted the slicing level to about 220 codes. The release level then lay
   above blanking, the burst and back porch joined into pulses, the tip window took the back porch,
   and dark parts of a colour picture were classed H syncs. The line lock accepted one of them near
   its prediction on every line and never hunted again.

Context
-------

================ ====== ============ ===============================================================
Field            Bits   Reset        Contents
================ ====== ============ ===============================================================
``level``        13     128          low-pass output after the turn's second sample
``blank``        13     1920         tracked blanking level (240 codes)
``tip``          13     128          tracked sync tip level (16 codes)
``in_pulse``     1      1            level is inside a pulse
``after_hsync``  1      0            the last pulse was an H sync, ``count`` times the clamp window
``count``        8      255          turns since the pulse began or the H sync ended, saturating
``armed``        1      0            an H sync was seen since the last broad pulse
``restart``      1      1            the next valid turn loads the low-pass from its first sample
``measured``     1      0            ``blank`` and ``tip`` hold the camera's levels, edges and H syncs pass
================ ====== ============ ===============================================================

The reset values are written as an entry moves from the last ring register into the head, one cycle
before the entry's turn. This happens in the six cycles after ``rst_n``, whenever the channel's
bit of ``ch_clear`` was high two cycles before the turn, and after a pulse on the channel's bit of
``hunt_restart`` (below). Stage 1 then starts from a plain register, with no clear in front of its arithmetic. Turns
of a cleared channel leave with ``fe_valid`` low. A hunt restart does not clear the channel in the
other units, and its turns stay valid.

A cleared context starts inside a pulse, with ``count`` saturated, so that pulse ends with no class.
A pulse that the release cuts therefore gives neither an edge nor an H sync, and the first full-width
H sync after it is the first that the front end classes. The low-pass starts from the first sample of
the first valid turn, so it follows the camera from then on: when the input is at blanking or picture
at the release, the level leaves the pulse in that turn, and the leading edge of the next H sync is
timed as on any later line, however soon after the release it comes.

That first full-width H sync is used to measure the camera, not to lock. Its sync tip is loaded in
turn 16 of the pulse and the blanking level in turn 62 after it (or the first later turn of the
window whose sample is in range), each then tracked over the rest of its window, and the edge and ``fe_hsync`` of every pulse up to that point are held back. The
resampler therefore relocks on the second full-width H sync after the release, whose edge is sliced
midway between the camera's own levels. A camera whose signal reaches the AFE at 80% (sync tip at 61
codes) relocks at the same place as one at the expected codes.

A restart of the resampler's hunt, at each eighth line in a row without an accepted edge, clears
the context as ``ch_clear`` does, so that a changed camera is measured again. ``resampler`` sends
the clear as a one-cycle pulse on the channel's bit of ``hunt_restart``, which arrives while the
channel's entry is in the fifth ring register and is taken at the head load of the channel's second
turn after the turn that sent it. An assertion checks that alignment in every cycle. The channel's
next turn, already sliced with the old levels, reaches the resampler after the clear is taken, so
the resampler sends the clear only when that turn has no H sync and drops it when the channel
relocks first. ``fe_ahead_hsync`` gives that H sync from stage 4, the first stage of the edge
fraction, and an assertion checks that it reaches ``fe_hsync`` four cycles later. The channel then measures its
camera on the next full-width H sync and relocks on the one after, as after a clear.

A pause of the turns lets the camera run on while the counter stands still, so after it the clamp
window would lie elsewhere in the line. Every rotation that is skipped after the first one of an
underflow (an ``afe_clk`` stop, ``AFE_RESET``) therefore loads ``level``, ``in_pulse``, ``after_hsync``,
``count`` and ``restart`` of all six channels with their reset values and keeps ``blank``, ``tip``,
``armed`` and ``measured``, so the first edge after the restart is timed by a low-pass that starts from the input.
The clamp window then waits for the next full H sync, so the blanking level is not taken from
picture, and a pulse cut by the restart is ignored as after a clear. The single rotation that an
``afe_clk`` slightly slow skips loses no sample and leaves the state as it is.

Pipeline
--------

================ ===================================================================================
Stage            Work
================ ===================================================================================
issue            channel, samples and valid from the holding register
head load        reset values into the entry that reaches the head next, after a clear, a hunt restart or a pause
1                low-pass of the first sample, threshold, clamp level
2                low-pass of the second sample, slicer on the first sample, clamped samples
3                slicer on the second sample, edge operands, classes, level tracking, context write
4 to 7           edge fraction, two quotient bits per stage
out              turn bus register
================ ===================================================================================

A turn leaves on the turn bus seven cycles after its issue register. Stages 1 to 3 hold the context, and
three delay registers close the ring, so a channel's context returns to the head six cycles after it
left, exactly when the channel's next turn is issued.

Hazards
-------

* The ring stays aligned with the turns only because a turn, valid or not, is issued in every cycle.
  A skipped rotation issues six invalid turns, and their contexts pass unchanged unless the rotation
  restarts the sync state (see Context).
* ``ch_clear`` must be held for at least six cycles, so that the channel's entry is loaded into the
  head while it is high. A channel reset from the register port is far longer.
* A pulse that begins below the threshold after a level change gives no timed edge. The resampler
  then keeps the previous edge, which is too old to be accepted.
* An ``afe_clk`` stop of a few periods can skip a single rotation and then keeps the sync state. The
  samples that it loses move the clamp window later in the line by half a turn each.
