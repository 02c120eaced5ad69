Verification
============

The chip is verified by one self-checking testbench, ``vdec_tb``, that drives ``ahlen_vdec`` at its
pins and compares every line that leaves the lanes with the reference model. The bench was written
from the interface section of the specification and does not look inside the design. Its runs are
short scripts of pin and register activity. The camera signals and the expected lines of each run are
generated beforehand by the model and kept in ``tests/cases``.

Testbench
---------

The bench has six parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Module
     - Function
   * - Top
     - ``vdec_tb``
     - Clocks, ``rst_n``, the case script, the watchdog and the final verdict
   * - AFE driver
     - ``vdec_tb_afe_driver``
     - ``afe_clk`` and the 30 data pins from one sample stream per channel
   * - SPI master
     - ``vdec_tb_spi_master``
     - Mode 0 frames of 16 bits at 10 MHz
   * - Lane receiver
     - ``vdec_tb_lane_receiver``
     - Captures each lane on the documented edges and splits it into two channel streams
   * - BT.656 checker
     - ``vdec_tb_bt656_checker``
     - Timing codes, reserved values, line lengths, blanking and colour bar signs of one channel
   * - Scoreboard
     - ``vdec_tb_scoreboard``
     - Received lines of one channel against the model's expected lines

Clocks
~~~~~~

``core_clk`` runs at the period given by ``+period_ns`` (9.259 ns). Every clock edge is placed on an
absolute time grid, so average periods are exact although the simulator resolves 1 ps. ``afe_clk``
toggles every 1.5 ``core_clk`` periods from a common start with a 2.1 ns offset, which keeps its
average rate exactly one third of ``core_clk`` at a fixed phase. ``out_clk`` runs at 27.777 ns with
its own phase. Some runs move ``afe_clk`` or ``out_clk`` off frequency by a stated number of ppm.

AFE driver
~~~~~~~~~~

The driver presents bits 9:5 of a sample before the rising edge of ``afe_clk`` and bits 4:0 before the
falling edge. Each half changes 6.0 ns after the opposite edge, the latest point that the input budget
allows, and then holds until its capture edge. A channel's samples come from a stream file and a start
offset, and a channel without a camera rests at blanking (code 240). A stream file that is missing or
short ends the run. The driver counts camera words,
which are periods of camera time, so a stopped ``afe_clk`` loses the samples of the stopped periods
as a real AFE would.

Lane receivers and checkers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver captures the even channel's byte on the falling edge of ``laneK_clk`` and the odd channel's
byte on the rising edge. The data reaches the receiver through a 1 ns board delay, which stands for the
output delay of at least 0.6 ns that the design places after each clock edge and that zero-delay
simulation does not have. A receiver that used the wrong edges would swap the two channels of a lane,
and the scoreboard then fails at the first line.

Each channel's checker holds the BT.656 rules of the interface section.

* SAV and EAV are FF 00 00 XY with correct protection bits, and EAV repeats the F and V of its SAV.
* Exactly 1,920 or 1,440 active bytes lie between SAV and EAV.
* 0x00 and 0xFF appear nowhere but in timing codes.
* Blanking alternates 0x80 and 0x10, starts with 0x80 after EAV, and SAV follows a 0x10.
* After ``rst_n`` a lane shows 0x10 until its first blanking byte, 0x80.

Where a script asks for it, the checker also counts lines per field. The count starts once the
decoder has taken its line numbers from a vertical sync, and each change of F or V after that closes
one count, which must equal the BT.656 figure below. A run must close the number of counts that its
script states, so a run that never completes a field fails.

.. list-table::
   :header-rows: 1

   * - Count at the pins
     - 525 lines
     - 625 lines
   * - Active lines (V = 0) of the first and the second field
     - 244 and 243
     - 288 and 288
   * - Blanking lines (V = 1) before the first and the second field
     - 19 and 19
     - 24 and 25
   * - Lines from V rising to the change of F, to F = 0 and to F = 1
     - 3 and 2
     - 2 and 2
   * - Lines from one start of active picture to the next, ending in the first and the second field
     - 262 and 263
     - 312 and 313
   * - Lines with F = 0 and with F = 1
     - 262 and 263
     - 312 and 313

The checker is armed when ``rst_n`` is released, so nothing is judged before reset has acted. During a
reset of a lane or of the chip, a window relaxes the framing rules, because a line cut by such a reset
never gets its EAV. Inside the window a framing error drops the line, but a reserved value or a bad
protection bit still ends the run. A dropped line also restarts the field counts.

For each complete line the checker computes the CRC-32 of the active bytes (the polynomial of
IEEE 802.3, as ``zlib.crc32``) and keeps the first and last 16 bytes. It also measures Cb and Cr in the
middle quarter of each of the eight equal parts of the line, where the colour bars lie.

Scoreboard
~~~~~~~~~~

The expected lines of a channel are listed in order, each with its F and V bits, length, CRC and first
and last 16 bytes. A received line must match the next expected line. Every camera line carries
noise, so no two lines have the same CRC, and a repeated or stale line cannot pass. The lines of the
noise-free cameras of ``resets_local`` and ``picture_lock`` can repeat, so a repeated line there is
caught only by the count of lines in its segment.

Where the bench cannot know the exact sample at which a reset takes effect, the model computes each
candidate, and the scoreboard follows every candidate whose lines match until one remains. Candidates
that give the same lines are merged when the cases are generated. A run with a reset splits a
channel's lines into segments, before and after the reset. Inside a disturbance window a channel may
lose up to two lines, move on to its next segment, and deliver one line that its lane ended early with
blanking. Each segment must reach a minimum number of matched lines by the end of the run.

Lines marked for a colour check must show Cb and Cr of the sign of each bar: white and black within 12
of 128, and the six coloured bars at least 4 on the side of their sign, which allows a hue error of
about 7 degrees. A line is marked when its yellow and blue bars carry chroma (which leaves out the
half lines of picture at the field ends), it is at least the third line of its segment, it was not
cut short, and the channel's line lock was settled. The lock is settled
when it accepted the edges of the line and of the next one and no edge in the last five lines
trimmed the resampler's step by 1,024 or more. Such a trim follows an edge that moved by half a
sample or more (input words lost, a camera that moved), and the chroma on the grid is then off
frequency for a few lines, so the hue slopes across the line. The three lines around input words
that never reached the chip (AFE reset, ``afe_clk`` stopped) are not marked either. Unmarked lines
are still compared with the model. This check does not rest on the model.

Registers and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

The scripts read registers and compare them under a mask, poll for a value with a time-out, and
check the ``irq`` pin. The workload reads ``ROT_RUN`` and ``ROT_SPAN`` at its end and prints
``FIGURE throughput_msps``, computed as 12 x ``ROT_RUN`` / (6 x ``ROT_SPAN`` x period) x 1000.

The two counters are also checked as values, not only as a ratio. ``ROT_RUN`` may never exceed
``ROT_SPAN``. The bench notes the sixteenth rising edge of the write that cleared them and the
eighth rising edge of the read of ``ROT_RUN0``. The clear acts two to three ``core_clk`` cycles after
the first and the read samples three to four cycles after the second, so the number of rotation slots
between them lies in a range of at most three values. ``ROT_SPAN`` may not exceed that number. Where the script states
that no rotation is skipped, as in the workload, ``ROT_RUN`` must equal ``ROT_SPAN`` and both must lie
in that range.

Every run has a watchdog of one and a half times its expected length. A run passes when its script
reaches its end, every channel has its minimum of matched lines, colour checks and field counts, and
nothing failed. The last line is then ``BENCH PASS``.

Stimulus
--------

The camera streams are made by ``model/stimulus.py``. A camera is NTSC (525 lines of 63.556 us) or PAL
(625 lines of 64 us), sampled at 36 MSa/s in AFE codes (sync tip 16, blanking 240, white 800).

* Colour bars are 100% saturated (100/0/100/0), or 75% (75/0/75/0) on the relocked PAL cameras of
  ``picture_lock`` and the noise-free cameras of ``resets_local``, from white to black, with NTSC at no setup. They fill the decoder's active window
  of the camera's format, which is the content timing of 960H or 720H, and are cut to the standard's
  picture area. Bar edges rise in 100 ns (960H) or 140 ns (720H).
* The block cameras of ``picture_lock`` show black and 90% white blocks of 2.56 us instead, black
  first from the start of the active window, with edges of 200 ns, no colour and no noise.
* The grey cameras of ``bist``'s camera change part show eight parts in the places of the bars, at
  60, 60, 20, 60, 60, 75, 60 and 60% of white, with the bars' edges and no colour.
* The test chart cameras of the same part (channels 4 and 5, 960H and 720H NTSC) show, in
  microseconds after 0H of a 960H NTSC line and at the same fractions of other lines: black from
  10.2, eight 75% colour bars of 1.91 us from 11.1, black from 26.4, a 90% block from 28.3, a ramp
  from 5% to 95% from 30.5, black from 32.7, fourteen blocks of 20% and 75% in turn from 35.9, and a
  50% part from 60.7 to 62.6. Each edge between parts rises in 100 ns.
* Cameras 1% fast or slow keep the nominal subcarrier, except those marked "with its subcarrier",
  whose subcarrier follows the line rate as from one crystal (``picture_lock``, ``field`` and the
  hunt relock part of ``bist``).
* Horizontal sync is 4.7 us with raised-cosine edges of 140 ns. The vertical interval has the
  equalizing and broad pulses of each standard (six and six in NTSC, five and five in PAL) at
  half-line spacing. Half lines of picture are kept at the field ends. A camera can also leave out
  its H sync pulses while keeping its burst and picture (``picture_lock``).
* The burst is 9 cycles at 5.3 us (NTSC, 180 degrees) or 10 cycles at 5.6 us (PAL, 135 and 225
  degrees alternating with the V switch). Burst is sent on every line with a normal sync outside the
  vertical sync, without the PAL burst blanking sequence.
* Noise is triangular from -7 to +7 codes: the sum of the two low 3-bit fields of a 16-bit Galois LFSR
  (x^16 + x^14 + x^13 + x^11 + 1) advanced eight steps per sample, minus 7. Each stream has its own
  seed.
* A camera with a rate offset has every line timing scaled, so a camera 1% fast has lines 1% shorter.
  Its subcarrier stays at the nominal frequency, as for a camera whose subcarrier is not locked to its
  line rate. The cameras 100 ppm off of the ``field`` run scale their subcarrier with their lines
  instead, as a camera does that derives both from one crystal.
* Until its camera appears, a channel's input rests at blanking (code 240, without noise). Every
  camera appears mid-line after the registers are written. Preloads are written before that too, so
  that the first line lock never depends on when a preload took effect, except in the parts of
  ``restarts`` and ``picture_lock`` that load steps while a channel is held, while the AFE domain is
  held or as the camera locks. Loss of signal rests the input at blanking again, and a camera that
  returns starts at another point of its line.
* In ``restarts`` and ``picture_lock`` a channel also gets a new camera while it is held in reset by
  ``CHC_CONTROL.RESET``. The new camera's timeline is moved by an even number of words, so that after
  the release the channel sees, paired as at the start of a run, what the camera shows in a run of its
  own at the same moment after its first appearance.
* Channels differ in the moment their camera appears, so their syncs lie apart by stated offsets,
  30 us for the two unrelated cameras of lane 0 in the rates run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - Checks
     - Findings
   * - ``workload``
     - six 960H NTSC, syncs 8.6 us apart
     - Ten lines of every channel against the model, with step and NCO preloaded over SPI. Prints
       ``FIGURE throughput_msps``. ``ROT_RUN`` equals ``ROT_SPAN``, and both match the slots between
       the clear and the read. No underflow, every channel locked.
     - R11, R13, R15, R16
   * - ``formats``
     - 960H PAL, 720H NTSC, 720H PAL, 960H NTSC, 960H PAL, 720H PAL
     - Lines and colour bar signs in every format. ``afe_clk`` runs 500 ppm slow from the fifth line,
       and the underflow status and interrupt status must be set while the output stays exact.
       ``out_clk`` runs 100 ppm fast.
     - R12, R13, R17
   * - ``rates``
     - 960H NTSC 1% fast and 1% slow (lane 0, syncs 30 us apart), 720H PAL 1% fast and 1% slow, 960H
       NTSC 1% slow beside 720H NTSC
     - Full lines of 1,920 and 1,440 bytes from cameras 1% off, with two unrelated cameras on every
       lane. Steps and NCO increments preloaded. ``out_clk`` runs 100 ppm slow.
     - R3, R4
   * - ``standard``
     - channel 2 from 960H NTSC to 720H PAL, its partner channel 3 in 960H NTSC
     - Channel 3's lines match without any allowance while channel 2 changes. Every register kind:
       reset values, RO, RW, WO, W1C, unused addresses and channel blocks, the SYNC_LOSS interrupt and
       its clearing, and a read of ``CHIP_ID`` in the first cycle after ``rst_n``. The register checks
       hold all lanes in reset once, which opens a disturbance window of three lines on every channel.
     - R7
   * - ``resets_local``
     - six 960H NTSC, then noise-free 75% bars in 960H NTSC, 960H PAL, 720H NTSC, 720H PAL, 960H NTSC
       and 720H PAL, at the expected AFE codes or at 80% signal (sync tip at 61 codes)
     - Three rounds, each with one lane reset and two channel resets on other lanes. Every lane and
       every channel is reset once in mid-traffic, the undisturbed channels match without allowance,
       and the reset channels match their new segment after the release. Then every channel is held
       in reset, gets a noise-free camera, and is released twice, so that the release takes effect
       0.5 to 0.55 us and then 1.1 to 1.17 us before the leading edge of the camera's next H sync.
       Channels 1, 4 and 5 have 80% cameras in the first round and channels 0, 2 and 3 in the
       second, so every channel and format meets both levels. The case generator holds the first
       line sent after each release to the next three: in the middle half of every bar, no byte may
       differ from theirs by more than those lines differ among themselves plus two codes.
     - R1
   * - ``resets_global``
     - six 960H NTSC
     - ``rst_n`` in mid-traffic, with a register read in the first cycle after the release, then the
       AFE soft reset held for one line. Output matches the model after each, with no stale or repeated
       line, and the AFE reset sets the underflow status.
     - R1
   * - ``afe_clock``
     - three 960H NTSC, three 720H NTSC
     - ``afe_clk`` stopped for three lines and restarted. The underflow status and interrupt are set
       once, are cleared, and stay clear to the end, while the output matches the model.
     - R2
   * - ``vertical``
     - 960H NTSC and 720H PAL through their vertical interval, a 960H NTSC and a 960H PAL camera lost
       for three lines
     - Every line through the equalizing and broad pulses has its full length and the model's F and V.
       The lost cameras return off their old timing, and after eight lines without an accepted
       edge the channels measure them again and relock on the next full-width H sync. Channel 2's
       camera returns 20 us later in its line. Channel 5's
       returns one line and 233 samples earlier, so that its relock cuts the line being demodulated
       after 62 bytes, two short of the 960H line-start level, and that line must never be sent.
     - R12, R14, R15
   * - ``bist``
     - 960H NTSC, 960H PAL, 720H NTSC, 720H PAL, 960H NTSC and 720H NTSC, grey pictures and the
       test chart for the camera change part, then 960H NTSC on channels 0 to 2 and 720H PAL on
       channels 3 to 5, 1% fast or slow with their subcarriers, for the hunt relock part
     - Three parts. BIST is started during video and a second time while it runs. Running and done
       status, both fail registers zero, done and SYNC_LOSS interrupts. The lanes end their open
       lines with blanking and EAV and send no reserved value. Every channel relocks, matches the
       model and reads ``LINE_LOCKED``. Then every channel's camera gives way to a camera on the
       same timing, grey on channels 0 to 3 and the test chart on channels 4 and 5, and seven lines
       later, 5.4 to 6.0 us after 0H of one of its lines, its input changes at once to the same
       camera 15 to 35 us into its own line, so that the clamp window after the old camera's H sync
       falls on a 60% part of the grey picture, or on the chart's 90% block and ramp while its blue
       and black bars lie near the old camera's next H sync. Every channel must restart its hunt
       after eight lines without an accepted edge, measure the new camera again and relock, about
       ten and a half lines after the change. A disturbance window covers the 13 lines after the
       change, and every line after it must match the model. The case generator holds those lines
       to the lines before the change: in the middle half of every part, no byte may differ from
       theirs by more than they differ among themselves plus two codes, on the chart after a shift
       of up to one luma pair either side. Last, every channel is held with its input at blanking
       and released, hunts, and restarts its hunt at the wrap of its eighth missed line. A camera
       1% off appears about 1.5 lines before that wrap, placed by the generator so that the channel
       relocks on its second full H sync in the turn of the restart or in the turn after (channels
       0, 1 and 3 in the restart's turn, 4 in the turn after, 2 and 5 in either, by the release's
       turn). The generator checks in its own run of the model that the relock falls there, and
       holds the lines after it: ten or eleven complete lines, one per camera line, each starting
       within 12 words of the same point of the camera's line. Every channel reads
       ``LINE_LOCKED`` at the end of each part.
     - R8 (functional part), R14
   * - ``restarts``
     - 960H NTSC, with 720H NTSC on channels 1 and 3 for the clamp window part, then six 720H NTSC
     - Four parts in sequence. Channels 0 to 3 are released from a channel reset 0.3, 0.55, 0.8 and
       1.0 us into an H sync pulse, one line apart, and channel 4 changes to 720H 0.6 us into a pulse
       and back in its picture. Meanwhile lane 0 is held in reset for 132 us from 40 bytes before the
       end of a line of channel 0, and every line after its release must match in full. Then
       channels 1 and 3 get 720H cameras, ``afe_clk`` stops for one line and 4 us from 8.6 us after
       0H of channels 0 and 1 (8.3 us for channel 3), inside their clamp windows, and later the AFE
       domain is held in reset over the same part of a line. Each channel must relock with its
       blanking level right. Then ``rst_n`` is released so that the first turn falls 0.3 to 1.0 us
       into the pulses of 960H cameras on channels 0 to 3. Every release must measure the camera
       on the next full-width H sync and relock on the one after it. Last, six 720H channels get step and NCO preloads while they are held in
       reset (lost, so the nominal step), while the AFE domain is held (taken as written), and once
       more after a channel reset released while the AFE domain is held (kept).
     - R1, R2
   * - ``picture_lock``
     - three 960H PAL and three 720H PAL, then four 960H NTSC beside two channels of block cameras
       (960H and 720H, PAL and NTSC), then 960H NTSC 1% fast and 1% slow, 720H NTSC, 720H PAL and 960H
       PAL
     - Three parts in sequence. Every PAL channel is reset twice by ``CHC_CONTROL.RESET`` and
       relocks at phases where the camera's V switch falls either way, each release outside the
       camera's H sync. The first line sent after each lock and relock must match the model, whose
       75% yellow is Cb 44 to 49 and Cr 140 to 145 on those lines. Then the cameras of channels 0 to
       3 jump mid-picture by 20 samples (channels 0 and 1, each way) or 10 samples (channels 2 and
       3), inside the line-lock window, and from the next line on their H syncs are missing for seven
       lines, and again eleven lines later. The increment stays put through the lines without
       realignment, the hue is right on the settled lines after the syncs return, and
       ``BURST_LOCKED`` reads 1 after them. Meanwhile channels 4 and 5 show alike lines of black and
       white blocks from two PAL cameras at other grid phases and one NTSC camera each, where the
       model puts every luma edge at its grid position with Cb and Cr within a code of 128 (comb
       section, Separation). Last, channels 0 and 2 are loaded with the steps of their 960H cameras
       1% fast and 1% slow and then get cameras 2% off at another phase, channels 3 and 4 are loaded
       with 1.0 and the largest step, and channel 1 with 1.0 after its first lines. Every channel
       must lock, the swapped ones after a hunt that restarts from the nominal step.
     - R12, R14

Every run checks the BT.656 rules, the byte count of every line (R13) and the absence of 0x00 and 0xFF
outside timing codes (R15). Every run captures at the documented lane edges (R16). The assertions of
at most two grid samples per turn and of the six-cycle context loop sit in the resampler's RTL and are
active in every run (R9).

Run lengths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Lines per channel
   * - ``workload``
     - 1.00 ms
     - 10
   * - ``formats``
     - 0.91 ms
     - 8 or 9
   * - ``rates``
     - 0.96 ms
     - 8 or 9
   * - ``standard``
     - 1.04 ms
     - 6 to 11
   * - ``resets_local``
     - 3.23 ms
     - 24 to 32, in four segments
   * - ``resets_global``
     - 1.26 ms
     - 9 or 10, in two segments
   * - ``afe_clock``
     - 1.10 ms
     - 8 or 9
   * - ``vertical``
     - 2.01 ms
     - 24 to 27
   * - ``bist``
     - 4.17 ms
     - 41 or 42, in three segments
   * - ``restarts``
     - 5.22 ms
     - 44 to 55, in four segments
   * - ``picture_lock``
     - 4.37 ms
     - 37 to 44, in four segments

The sign-off command takes twelve runs at most, so ``bist``, ``restarts`` and ``picture_lock`` each
hold several parts. Parts with a global event (``rst_n``, an ``afe_clk`` stop, an AFE or lane reset) follow one
another, and parts on different channels overlap. The scoreboard keeps four segments of expected
lines a channel, so some channel resets start no new segment and add their outcomes to the segment's
alternatives instead. The twelve runs of ``design.json`` simulate 25.9 ms together. The Verilator
build of the kit's models simulates about 450 us a second on an idle core, which gives about 58 s
for all twelve, 21 s of them for ``restarts`` and ``picture_lock``. Lines per channel are the
expected lines of each segment's first alternative in ``tests/cases``, summed over the segments.

Whole-field run
~~~~~~~~~~~~~~~

The ``field`` run (R14) follows six cameras from just before a vertical sync to the start of active
picture of the next field, 22.1 ms of simulated time. A field alone is 16.7 ms in NTSC and 20 ms in
PAL, somewhat less than the 24.6 ms of the twelve runs above together. At the sign-off build's speed
the run alone would take about 50 s, beyond the 40 s that the sign-off command allows for all runs,
so it is not one of the sign-off runs. ``make check-field`` builds the same bench with Verilator
from the kit's cell and memory models, runs ``+test=field`` and fails unless the log holds
``BENCH PASS`` and no failure or assertion. The build takes about a minute and the run about 100 s on one core.

.. list-table::
   :header-rows: 1

   * - Channels
     - Camera
     - Counts at the pins
   * - 0 and 4
     - 960H NTSC, 100 ppm fast, from frame line 519
     - 244 active lines in F0, F rising 2 lines after V, 19 blanking lines, 263 lines from line 20
       to line 283
   * - 2
     - 960H NTSC, nominal rate, from frame line 519
     - as channel 0
   * - 1 and 5
     - 720H PAL, nominal rate, from frame line 621
     - 288 active lines in F0, F rising 2 lines after V, 25 blanking lines, 313 lines from line 23
       to line 336
   * - 3
     - 960H PAL, 100 ppm slow, from frame line 621
     - as channel 1

Every channel also matches the model on all of its 342 or 344 lines, with 1,920 or 1,440 bytes on
every line, the BT.656 rules and 290 to 300 colour checks. The generator checks the F and V of the
model's lines against the BT.656 numbering from the line after the vertical sync on (335 or 338
lines a channel).

The field counts were seen to fail on bad expectations. A copy of the script that states 625 lines a
frame for channel 0 ended with ``BENCH FAIL channel 0: 244 active lines in field F0 where 288 are due
in a frame of 625 lines``, and one that asks channel 1 for five counts ended with ``BENCH FAIL a
channel fell short of its field counts``.

Generating the cases
--------------------

``python3 -m model.make_cases`` writes the streams, the run scripts and the expected lines in about
six minutes, more than half of it for the ``field`` run. The streams are shared by the runs, one
AFE code per line, and every generated file names the command in its first line. ``--scripts-only``
writes the streams and scripts without running the model.

The generator chains the unit models of each channel turn by turn, from the pairs of AFE codes that
reach the channel to the lines that its lane sends. It follows the chip's resets as the interface
section states them. The bench releases ``rst_n`` just after a falling edge of ``afe_clk``, and the
first sample taken is then the one whose upper half is presented at the second rising edge. A soft
reset acts two to three ``core_clk`` periods after its SPI frame, and a channel reset or a standard
change starts the channel afresh with its nominal step and increment. Every channel leaves ``rst_n``
in 960H NTSC, so the standard that a script writes before the cameras appear restarts the channel
as well.

The bench's clocks and SPI frames are placed on a fixed time grid, so the turn at which a write takes
effect follows from the script. Until the first underflow the rotation pops pair i of camera words
140 + 6i core cycles after the first clock edge, and the channel's turn of it is on the grid bus 13
cycles later, plus the channel number. An NCO preload reaches the first turn on the grid bus from the
cycle in which its write acts, a step preload the first one six cycles later, and a channel restarts
with the first turn 14 cycles after its clear ends. The generator computes these turns and keeps a
second candidate where the estimate lies within a cycle of a turn boundary. A release of ``rst_n``
on an even camera word starts the same schedule again, so the parts of ``restarts`` that time channel
releases come before its first underflow or after its ``rst_n``. Where the moment is known only
within a few samples (an AFE reset, ``rst_n``), every candidate is computed.

A line that the line store never releases (fewer bytes than the line-start level before it was cut)
is not expected at the lane, and a line cut short keeps only its whole backlog words, the rest being
blanking. A relock placed for an exact cut moves with any change to the line lock, so where a run
states the length of such a cut (62 bytes on channel 5 of ``vertical``), the generator fails unless
the model cuts and holds back a line of that length. A lane reset costs its channels every line whose
span from SAV to EAV at the lane meets the hold, because the line store drops the start tags that
come while the lane is held, and those lines are not expected. The generator places a line's SAV 21
camera words after the turn that gives the line its line-start level, and keeps a line within 16
words of either end of the hold expected. The line store also drops a start tag that came before
the hold and still waits for its line-start level, up to about 14 us into a 720H line, and this rule
does not cover that line, so the generator expects a line that the chip never sends. Every run
passes, but a window's skip of up to two lines may absorb such a line. A copy of ``standard`` with
lane 2 held while channel 5's start tag waits fails on it (channel 5's first line). Lines cut by a lane or channel reset fall
inside a disturbance window, which also lowers the segment's required colour checks by two lines for
each disturbance.

The generator also checks what the bench cannot check against the model. For the cameras that cross
their vertical interval, the F and V bits of each line after the vertical sync are compared with the
BT.656 numbering of the camera's line (F and V of lines 1 to 3, 4 to 19 and 20 on in NTSC, 624 and
625, 1 to 22 and 23 on in PAL). A difference makes the generator fail. It also lists the lines where
the model's own colour bar signs are wrong, which the bench will then fail on.

Chroma left in luma
-------------------

``python3 scripts/check_chroma_in_luma.py`` runs the models of the front end, the resampler and the
comb on colour bars from cameras 100 ppm fast, 100 ppm slow and at the nominal rate, in each of the
four formats. The cameras scale their subcarrier with their lines, as one does that derives both from
one crystal. The script skips 12 lines after the relock and measures the next 24. In the middle half
of each coloured bar it fits a tone at the subcarrier frequency on the grid to the luma and to the
comb's middle line (luma plus chroma), and the ratio of the two is the chroma left in luma. Noise is
left out, because on a bar it alone reads as about 2% of the subcarrier. The check fails when any bar
of any measured line exceeds 5%. A whole-sample realignment leaves 7% or more at 100 ppm in every
format, and the model's sub-sample edges less than 3%. The run takes about 30 s.

.. list-table:: Worst chroma left in luma, percent of the subcarrier
   :header-rows: 1

   * - Format
     - +100 ppm
     - -100 ppm
     - Nominal
     - Whole-sample edges, +100 and -100 ppm
   * - 960H NTSC
     - 0.73
     - 0.69
     - 0.03
     - 7.46 and 8.38
   * - 720H NTSC
     - 0.64
     - 0.58
     - 0.05
     - 12.96 and 13.43
   * - 960H PAL
     - 2.80
     - 1.69
     - 1.07
     - 8.32 and 8.64
   * - 720H PAL
     - 1.73
     - 1.78
     - 1.06
     - 9.84 and 9.56

The last column comes from ``--whole-sample-edges``, which makes the slicer report every edge on a
whole sample. The check then fails, as it must. With ``--free-subcarrier`` the subcarrier stays at
its nominal frequency while the lines are off rate, as for the bench's cameras 1% off. The comb then
leaves up to 1.1% in 960H NTSC, 6.3% in 720H NTSC and 9.8% in PAL. That comes from the subcarrier phase
that such a camera gains from line to line (8 degrees a line in NTSC, 20 degrees over the two lines
of the PAL comb) and not from the realignment, so the limit does not apply to it.

Coverage limits
---------------

* BIST can only pass in the bench. The bench cannot make a macro return a wrong word from the pins,
  so a failing BIST is not simulated. The runs check the fail registers at zero after BIST and the
  path from ``BIST_FAIL0`` and ``BIST_FAIL1`` to the SPI port.
* The sign-off runs cover no whole field. The ``field`` run covers one outside them and counts a field
  from one start of active picture to the next. The decoder learns its line numbers from the first
  vertical sync after reset, so the lines between two changes of F would need a whole frame after it
  (33.4 ms in NTSC, 40 ms in PAL) and no run counts them, although the checker holds their figures.
* The colour check holds signs, not values. Values are held by the comparison with the model.
* Timing at the pins is not simulated. The receiver's 1 ns board delay only orders data after its
  clock edge.
* Scan shift, scan capture and four-state behaviour after reset are covered by their own scripts,
  not by this bench.
* Preloads follow the host rule of the interface section, three bytes of one value in a row.

Mutants that no run catches
---------------------------

The mutant draw of run r41's sign-off leaves four mutants that no run catches: the packer's PAL bit,
the line store's early read, the mixer's lower bound and the lane reset's tag clear. The first three,
and the angle engine's mutant below, were met in an earlier draw, when the bench had nine runs; we
then compared the lane, ``spi_miso`` and ``irq`` pins cycle by cycle with and without each of them.
The tag clear is new with the lane reset's repair. It was not compared at the pins; its reason below
comes from reading the RTL. The reasons follow from the RTL.

* The angle engine of the demodulator loads the line state of a job (``job_locked`` and the other
  ``job_`` registers) in its ``LOAD`` state. A mutant that also loads them in ``FINISH`` changes
  nothing, because the result of ``FINISH`` is formed from the values held since ``LOAD``, and the
  next job loads them again before any state reads them. No input can make it visible.
* The PAL bit of the packer's standard (``pk_std[0]``) only reaches bit 4 of a line start tag in the
  output FIFO. The lane sequencer takes F, V and the format from a tag and ignores its PAL bit, so no
  input can make a change of this bit visible.
* The line store reads the next backlog word early while the current one is still being sent, as
  long as no line start tag is pending. Without the early read, the store still delivers one word
  every 12 ``core_clk`` cycles while it has words to send, which is exactly what a lane takes at
  one third of the core rate. Where the writes limit the reads, both read each word in the same
  slot. The difference could only show as a lane running dry with an ``out_clk`` faster than the
  interface allows, which no run applies.
* While a lane is held, the line store clears its pending start tag and moves the reader to the
  first word not yet in memory. Without the clear, the tag stays pending with its pointer behind the
  reader. The reader only meets that pointer again after 2,048 bytes, the pointer's range, and the
  next line start, at most one line (1,920 bytes in 960H) later, writes a new tag first. Until then
  the reader sends the same bytes with and without the clear, since the stale pointer lies behind
  it. We found no input that makes the difference visible; a line start refused by a full backlog
  right after the release could be one, and no run makes it.
* The mixer's lower bound on the position of an output pair, ``position >= 0``, is read by Yosys as a
  comparison with a one-bit signed zero, and the mutant inverts that bit, which gives
  ``position >= -1``. The upper bound, ``position < 12'(half_active)``, compares without sign because
  ``half_active`` is unsigned, so a negative position reads as 2,048 or more and fails it. ``emit``
  is therefore low for every negative position whatever the lower bound says, and the mutant changes
  no output under any input. The model's bounds on the pair position (0 to 959 in 960H) agree.

We first read this mutant as emitting the pair at position -1, which could only show where a relock
cuts a line after exactly 62 bytes (960H), two short of the line-start level. Channel 5 of
``vertical`` now places its relock there. With the mutant made by hand in a copy of the RTL, that run
still passed, and the mixer's ``emit`` stayed low at position -1. An equivalence check of the mixer
alone in Yosys (``equiv_make`` and ``equiv_simple``, with ``DELAY`` at 3 as in the chip) proves all
917 compared signals equal with and without the change, while the same check fails on ``emit`` when
the bound is changed to ``position >= 1``. The sign-off command's own proof of the mutant did not
finish within its time limit, so it stays a survivor.

The cut at 62 bytes still tests the line-start level at its edge. With ``START_LEVEL_960`` set to 62
by hand, ``vertical`` fails at the held-back line (``BENCH FAIL channel 5 line 11``), while the run
as it stood before, without channel 5's relock, passes.

.. list-table:: Mutant run with the new ``vertical`` case (``--only bench,coverage,mutants``)
   :header-rows: 1

   * - Check
     - Result
   * - Bench, nine runs
     - pass, ``rtl_simulation_s`` 37.0 (37.2 in a bench run before the change, with the same simulated
       time)
   * - Coverage
     - pass, 99.40% of lines and 98.46% of branches
   * - Mutants
     - pass, 28 of 30 and 18 of 20 caught, with the four survivors above

In r41's sign-off the mutants passed with 93.3% of 30 and 90.0% of 20 caught, and the four
survivors named at the start of this section.
