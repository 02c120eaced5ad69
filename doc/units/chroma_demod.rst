chroma_demod
============

``chroma_demod`` turns the comb's separated luma and chroma into BT.601 levels for ``bt656_pack``. One
datapath serves the six channels in their turns. It has two sides. The grid side watches the
arriving line on the grid bus, runs a subcarrier NCO per channel, measures the burst and keeps the
result for one line. The sep side regenerates the reference of the separated line, which is one line
older, mixes its chroma down to U and V, filters and decimates them to 4:2:2 and scales luma and
chroma to BT.601 codes. A turn yields at most one chroma and one luma level.

The unit consists of ``chroma_demod_burst`` (grid pipeline and per-channel line state),
``chroma_demod_angle`` (a CORDIC engine shared by the channels), ``chroma_demod_mixer`` (reference,
mixers and luma gain) and ``chroma_demod_filter`` (chroma low-pass, decimation and chroma gain). Its
constants are in ``chroma_demod_pkg``, which ``model/gen_demod_tables.py`` generates, and
``model/demod.py`` is the bit-exact model.

Ports
-----

================================= ===== ====== ==============================================================
Port                              Dir   Width  Function
================================= ===== ====== ==============================================================
``core_clk``                      in    1      clock
``rst_n``                         in    1      core reset, active low, asynchronous assertion
``test_mode``                     in    1      holds the clock gates open
``ch_clear``                      in    6      synchronous clear of a channel's context
``cfg_nco_load``                  in    6      loads ``cfg_nco_value`` as the channel's NCO increment
``cfg_nco_value``                 in    24     increment in units of 2^-24 cycle per grid sample
``grid_*``                        in           grid bus (valid, ch, count, s0, s1, x, line_start, std)
``sep_*``                         in           sep bus (valid, ch, pair, y0, y1, c0, c1, index,
                                               line_start, field, vblank, std)
``demod_valid``, ``demod_ch``     out   1, 3   a sep turn leaves the unit
``demod_emit``                    out   1      the turn carries one chroma and one luma level
``demod_line_start``              out   1      first levels of a line, with ``demod_field``,
                                               ``demod_vblank`` and ``demod_std``
``demod_chroma``, ``demod_luma``  out   10     levels in quarter codes, 0 to 1,023
``st_burst_locked``               out   6      the channel's reference is locked to its burst
================================= ===== ====== ==============================================================

``demod_valid`` follows every sep turn ten cycles after it. ``ch_clear`` of a channel also suppresses
its levels that are still in flight. Of the grid bus tags only ``grid_std`` is an input, and
``sep_line`` is not.

Subcarrier NCO
--------------

Each channel has a 24-bit phase in cycles, advanced by the increment for every grid sample of its
turns. The grid is locked to the line, so for a camera whose subcarrier is locked to its line the
increment per grid sample is fixed by the standard. The first line start after a clear loads the
nominal increment unless software has loaded one.

The phase must follow the grid index, not the count of samples, or the phase that one line adds
would change with every realignment. Two kinds of grid index carry no sample.

* A realignment restarts the grid at index 96 (``ANCHOR_X``), and the indices from the check point
  to 95 are not produced. The line's second turn with samples stores an anchor, its phase plus 96
  increments, together with bit 1 of its index (the index is 1 or 2). The turn that starts at index
  96 takes its phase from the anchor, so the phase at index 96 is always the phase at index 0 plus
  96 increments, whether or not the grid was realigned.
* A line start that straddles the end of the line drops the line's last index. The grid context
  keeps whether the last turn with samples ended on the last index (``grid_line(std) - 1``). A line
  start at index 0 without it advances the phase by two increments.

Each line then adds exactly its grid length times the increment, and the burst phase measured
against the NCO moves from line to line only by the camera's own frequency error. A relock starts
its line at another index. Its line has no anchor turn and no measured burst, so the frequency
loop skips it.

========== ============ ===================== =================== ==========================
Standard   Grid / line  Subcarrier / line     Nominal increment   Cycles per grid sample
========== ============ ===================== =================== ==========================
NTSC 720H  1,716        227.5                 2,224,252           0.132576
PAL 720H   1,728        283.7516              2,754,955           0.164208
NTSC 960H  2,260        227.5                 1,688,857           0.100664
PAL 960H   2,276        283.7516              2,091,635           0.124671
========== ============ ===================== =================== ==========================

Burst measurement
-----------------

The burst is mixed with the NCO in two halves of equal length inside the resampler's burst window.
Each half spans a whole number of periods of the mixer's double-frequency product, which then
cancels from the half's sum. A turn contributes once, at the centre of its samples. Two samples
give their sum at the NCO phase plus half an increment. A lone sample counts twice, less
``single_trim`` 32nds, which matches the pair's gain of 2 cos(pi f).

========== ============= ============== ============ =============
Standard   First half    Second half    Ready at x   single_trim
========== ============= ============== ============ =============
NTSC 720H  161 to 175    176 to 190     447          5
PAL 720H   163 to 183    184 to 204     461          8
NTSC 960H  201 to 230    231 to 260     517          3
PAL 960H   208 to 239    240 to 271     528          5
========== ============= ============== ============ =============

The half of a turn is chosen by ``grid_x`` of its first sample. The turn's value ``p`` is halved and
clipped to -127 .. 127, multiplied by 63 sin and 63 cos of the NCO phase (a 256-entry table), rounded
to eighths and summed into four 16-bit accumulators per channel, which are cleared at each line
start. On the line after a PAL line whose switch is undecided (see Line results), the top eight bits
of that line's ``theta`` are added to the table index, so the burst is measured against a reference
turned by that line's burst phase. The angle engine adds the turn back to the line's ``theta``.

The first turn at or beyond the end of the second half posts the channel to ``chroma_demod_angle``.
The engine takes the lowest posted channel, loads its accumulators and line state, vectors both
halves with ten CORDIC steps each and works out the line's results in six more cycles, 28 cycles in
all. Six channels are served within 168 cycles.
A line's result counts only if the line reaches its ready point (at least 128 turns after the post),
so the engine's order never shows in the output.

Line results
------------

Angles are in 2^-12 cycle. The burst phase ``theta`` is the mean of the two half angles. A line is
measured when both half magnitudes, with the CORDIC gain of 1.647, reach 2,000. A nominal burst
gives about 6,000 to 11,000.

NTSC bursts lie at 180 degrees, so the line's offset is ``theta - 2048``. A PAL burst lies at 135
degrees on lines with V positive and 225 degrees on lines with V negated (switch set). PAL decides
the switch from the step between the raw angles of this line and the last one, which is the
frequency error of the line plus or minus a quarter cycle, and the offset is then ``theta - 1536``
or ``theta - 2560``.

The step between two lines follows the camera only where the line lock realigned the grid of both
lines. A line counts as realigned when a turn starts at index 96 after a turn that did not reach
index 95, which is how an accepted edge shows on the grid bus. On a line whose edge the line lock
rejected, or whose sync is missing, the grid runs on its step, and after a trim that step can be
tenths of a percent off the camera's. Over a whole line that moves the burst by half a subcarrier
cycle or more, so such a step says nothing about the camera's subcarrier. The relock line and the
line after a relock are not a realigned pair either.

The line-to-line step of the offset is taken as the nearest one, within half a cycle (NTSC), or
within a quarter cycle of the nearest half cycle (PAL, where the parity of the half cycles gives the
switch).

* A line without a measured burst keeps the offset and toggles the PAL switch.
* A measured line without a realigned pair takes its offset from its own burst, toggles the PAL
  switch, and leaves the increment and the lock as they are.
* With this line and the last one measured and realigned, the increment changes by half the step
  minus a sixteenth (960H) or half plus a sixteenth (720H). That is a quarter of the frequency error
  that the step shows, which keeps the loop free of overshoot with the one line that the change
  waits.
* The lock is set when such a step is under 256, and cleared when it is not. It holds through lines
  without a burst or without a realigned pair.
* A step of 512 or more on a locked channel is a phase hit, such as input words lost to an AFE reset
  or a stopped ``afe_clk``, after which the subcarrier has moved on while the NCO stood still. The
  increment is kept, the lock clears, and in PAL the switch is the toggle of the last line's, since
  the parity of a hit says nothing about V. The next line's step is measured against the hit line
  and locks again.

A measured PAL line whose last line was not measured, such as the first measured line after a
clear or a relock, has no step from which to take its switch. Its toggled switch is kept in the line
state marked undecided, until the next line's burst has been measured against the reference turned
by the undecided line's phase (see Burst measurement). When the undecided line has V positive, the
next burst lies a quarter cycle ahead of it and its ``v2`` is positive. When it has V negated, the
next burst lies a quarter cycle behind and ``v2`` is negative. The line state's switch is therefore
read as the sign of the arriving line's ``v2``, and where that differs from the toggle, the offset
moves by the quarter cycle between ``theta - 1536`` and ``theta - 2560``. The angle engine and the
mixer both read the line state this way. Both read it only after the arriving line's burst window
has ended (it ends at index 272 in 960H PAL and 205 in 720H PAL, and the separated line starts when
the arriving line reaches its first guard sample at 320 and 248).

We do not estimate the drift from the phase difference between the two burst halves. That
difference carries a bias of up to about 30 (the double-frequency product does not cancel exactly
away from the nominal frequency) and, in 720H NTSC, noise of the same size, and a drift estimate
scales it by the grid length over the distance between the halves (71 to 114). Unwrapping towards
such an estimate takes wrong whole cycles and throws a camera on the nominal subcarrier out of lock.

The results of a line become the line state at the next line start (when the line reached its ready
point), together with the NCO phase captured at the first guard sample, plus half an increment, as
the reference of that line, whether the line was realigned, and whether its switch is undecided. The
change of the increment takes effect at the same line start.

Reference of the separated line
-------------------------------

The sep bus carries line n-1 while line n arrives. At its first pair the mixer starts a 20-bit phase
at the captured reference plus the offset of line n-1, and latches the switch and twice the increment
(rounded to 2^-20 cycle). Every pair advances the phase by that step. The reference therefore belongs
to the same line as the chroma, and a new line start on the grid while the separated line still
runs, which happens in PAL, changes nothing.

Mixers
------

Chroma of a pair is summed and halved, clipped to -511 .. 511 and multiplied by 127 sin and 90 cos of
the reference (256-entry tables, with entries at the middle of each phase step). The products,
rounded to 1/128, are the 10-bit I and Q samples of the pair. The sine amplitude carries the Cb gain
and the cosine amplitude the smaller Cr gain (90/127 = 0.3253 / 0.4588).

Because the table entries lie at the middle of each phase step, the other three quarters of a cycle
mirror and negate the first, so the mixer and burst tables hold only the first quarter.

The pair sum has the gain 2 cos(pi f) at the subcarrier. The chain is exact for PAL 720H, and the
other standards are trimmed down after the filter by ``chroma_correction`` / 128.

Chroma low-pass and 4:2:2
-------------------------

The low-pass is symmetric with ``CHROMA_TAPS`` taps at the pair rate (7, 9, 11, 13 or 15, default
11). Its taps sum to 272, the DC gain that with the mixer amplitudes maps U and V to Cb and Cr. Output
pair ``k`` of the active line (``k`` = ``sep_index`` / 2 - 8 - ``CHROMA_TAPS`` / 2) carries Cb when
``k`` is even and Cr when it is odd, both filtered around the centre of the even pair, so Cb and Cr
are co-sited with the even luma sample. Per channel the unit holds I of the last ``CHROMA_TAPS`` - 1
pairs, Q of the last ``CHROMA_TAPS`` pairs and luma of the last ``CHROMA_TAPS`` / 2 pairs. Levels are
emitted only for ``k`` from 0 to 719 (720H) or 959 (960H), which the guard samples support for every
tap choice.

======= ======================================== ===================================================
Taps    Taps from the outside to the centre      Response at 0.05, 0.075, 0.1, 0.2, 0.25 of the pair
                                                 rate (dB)
======= ======================================== ===================================================
7       12, 34, 57, 66                           -1.0, -2.2, -4.0, -20.1, -42.7
9       4, 16, 34, 52, 60                        -1.3, -2.9, -5.2, -26.0, below -60
11      2, 7, 19, 34, 48, 52                     -1.6, -3.8, -6.9, -36.2, -42.7
13      -1, -1, 4, 17, 35, 52, 60                -1.1, -2.7, -5.0, -30.8, below -60
15      -2, -5, -7, -2, 14, 39, 63, 72           0.1, -0.4, -2.0, -28.6, below -60
======= ======================================== ===================================================

The pair rate is 17.78 MHz (960H) and 13.5 MHz (720H). The double-frequency product of the mixer
folds to 0.17 .. 0.25 of the pair rate in the worst case (PAL 720H), which sets the stop band.

Levels
------

All levels leave in quarter codes. Luma is the pair sum times 25/128, plus 16 codes, held to 0 ..
1,023. Blanking gives 16 and white (560 LSB) 234.75, which rounds to 235.

Chroma is the filter sum rounded to quarter codes, less ``chroma_correction`` / 128 of itself, negated
for Cr on PAL lines with the switch set, plus 128 codes and held to 0 .. 1,023. The scaling is
Cb = 128 + 0.4588 U and Cr = 128 + 0.3253 V with U and V in grid LSB. The mean of each bar then
meets its BT.601 codes within three codes (75% yellow is 162, 44, 142 in BT.601), and the single bytes
of a steady line lie within 5 codes of them at 75% saturation and within 7 codes at 100%.

========== ====================== ==================
Standard   2 cos(pi f) / 2        chroma_correction
========== ====================== ==================
NTSC 720H  0.9145                 6
PAL 720H   0.8699                 0
NTSC 960H  0.9504                 11
PAL 960H   0.9243                 8
========== ====================== ==================

Rounding to bytes and the clip to 1 .. 254 are done in ``bt656_pack``.

Context and clear
-----------------

State that changes with every turn is kept in rings of six registers that advance every cycle. A
channel's entry is at the head of its ring exactly when the channel's turn is in the stage that
reads it, and the updated entry enters at the tail, so no channel select reaches these registers.
There are two rings:

* the grid context (NCO phase, standard, window flags, the captured reference, the anchor with its
  index bit and pending flag, whether the last turn ended on the line's last index, whether it
  reached index 95, and whether the line was realigned),
* the sep context (phase, step, switch and the line's tags).

The delay lines of the low-pass are six entries, one per channel. The filter reads the entry of the
channel on the mixer's output and writes it back only on that channel's valid pairs, through the
entry's own clock gate.

The rings rely on the rotation. Every channel keeps its slot of every six cycles on both buses, and
a turn that is not valid passes its entry on unchanged. Assertions in ``chroma_demod_burst`` and
``chroma_demod_mixer`` check that a valid turn has the channel of the valid turn six cycles before.

State that is read outside the turn of its channel is held per channel and written through a clock
gate of its own. This is the line state (reference, offset, theta, switch, measured, realigned,
undecided, locked and the standard of the last line), the increment, the two halves of the
accumulators and the engine's results. Whether the posted line was realigned is held per channel
for the engine. The grid pipeline reads the increment one stage ahead of the NCO and the accumulator
half of a turn one stage ahead of its adders, which the six cycles between a channel's turns allow.
The mixer reads the line state of the arriving channel and forms its start phase and step in its
input register.

``ch_clear`` marks the grid and sep contexts as cleared, and they read as zeros until the channel's
next turn writes them. It clears the line state, the increment's loaded flag and any posted
measurement. The accumulators are cleared at every line start, a measurement needs a line start after
the clear, and no level is emitted before a separated line start, so the delay lines need no clear.

Acquisition
-----------

Each separated line is demodulated with the burst of its own grid line, so the hue needs no settling
time. A camera whose subcarrier is locked to its line rate at the standard's ratio decodes correctly
from the first line that the lane sends after a lock or relock, with the nominal increment or with a
loaded one, as long as the camera runs at its nominal line rate or its step is preloaded before the
lock. A step preload that lands after the channel has locked changes the step in mid-line, and the
lines sent are right again from about the seventh line after it. In PAL the first line's switch is
decided by the burst of the line after it. The frequency loop adjusts the increment
from the second pair of measured and realigned lines on.

Without a step preload, a camera off its nominal line rate is right only from about the seventh line
sent after a lock. The step trim corrects 42% to 55% of the line length error a line, and a camera
1% off still has luma up to 39 codes and chroma up to 16 codes off on its fourth and fifth lines.

Lines whose edge the line lock rejects, such as lines with missing syncs, leave the increment where
it was, also while the grid runs on a step that a camera jump has trimmed. The hue is then right
again on the first realigned lines after them, once the resampler's step has settled (the case
generator leaves the five lines after a trim of 1,024 or more out of the colour check).

The unwrap holds the step of one line within half a cycle in NTSC and a quarter cycle in PAL, so the
loop follows a camera whose subcarrier per grid sample is within about 0.2% (NTSC) or 0.08% (PAL) of
the increment. The model settles a camera 0.1% off in NTSC and 0.05% off in PAL within about eight
lines. A camera further off, such as one 1% fast or slow with a subcarrier at the nominal frequency,
needs its increment loaded over SPI (subcarrier cycles per line over the grid's samples per line, in
units of 2^-24). With the increment loaded, such cameras decode within a few degrees of hue from the
first line, as cameras on the nominal subcarrier do.
