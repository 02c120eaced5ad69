Run r46: release 1.9 signed off
===============================

Run r46 lays out release 1.9, release 1.8 with two line lock repairs (33c30a9):

- The front end takes a blanking sample only from 176 to 304 codes and a sync tip sample only at
  96 codes or below. A camera change under a colour picture had put the new camera's bright picture
  into the blanking level after the old camera's last H sync. The slicing level then rose to about
  220 codes, the release level lay above blanking, the tip window took the back porch, and a dark
  part of the colour bars near the old grid's prediction was classed an H sync. The line lock
  accepted it on every line and never hunted again.
- A hunt restart's clear of the front end waits while the channel's next turn brings an H sync,
  and a relock drops it. A relock in the restart's turn, or in the turn after, had been followed by
  the clear, which withheld the next H sync's edge. A camera 1% off then missed the second check by
  about 46 samples and was relocked only ten lines later.

The changes add a compare of the low-passed level against three constants in the front end's third
stage, a port from the front end (``fe_ahead_hsync``, the H sync of stage 4) and a context bit
(``clear_pending``) in the resampler.

r46 is signed off. ``make signoff`` gave ``SIGNOFF PASS`` with all five goals: 104.57 mW on the
workload against 112.0 mW, 14.02 mW of clock power against 15.8 mW and setup +0.226 ns at slow
against 0.185 ns. Every own check passed. The release bars passed on its build, and
``releases/release_1_9.fingerprint`` was written from it. Release 1.9 rests on r46.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Run
     - Commit
     - Result
   * - r45
     - 33c30a9
     - ``make signoff`` in a clean clone with an empty build folder: stopped in the second ECO
       round with RSZ-0074; not signed off
   * - r46
     - d95c78b
     - ECO stage again with the second round's sizes and swaps and the third round, GDS,
       ``SIGNOFF PASS`` (29 checks passed, goals 5 of 5, ``record`` writing the figures), every own
       check passed; ``SIGNOFF PASS`` with ``--release`` on its build (30 checks, ``record`` 16 of
       16)

r45 was ``make signoff RUN_NAME=r45 SIGNOFF_FLAGS=--record`` in a clean clone at 33c30a9 with an
empty build folder, on the Makefile's 13 threads. Global routing, detailed routing and the first
ECO round ran through. The routed database had setup -0.019 ns at slow before the ECO, on the
chroma demodulator's burst accumulator (``g1_x[6]`` to ``context_ring[48]``). The first round's
repair reached 0.122 ns on its own estimate, after its buffering failed on three nets of that path
(RSZ-0075), and its extraction read 0.067 ns. The second round's setup repair then stopped the run:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout7965/X' and net 'net7964' at grid (831600, 1191600): found route to 1 pins, expected 4
   Error: eco_hold.tcl, 57 RSZ-0074

The path, read from the first round's database (``make stage-timing``, extracted): a fanout
buffer chain of three ``sg13g2_buf_2`` after the ``nand2_2`` ``_70838_``, and a long wire from the
``nor4_2`` ``_70835_`` through two wire buffers. It was the only path under 0.268 ns.

Trials on copies of r45's build, each from the first round's database:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Second and third rounds
     - Repair's estimate (ns)
     - Extracted (ns)
   * - Second round without buffer removal and cloning
     - 0.266
     - 0.143
   * - The same with a setup margin of 0.35 ns
     - 0.330
     - 0.144
   * - Second round as above, then a third in the same session
     - 0.262
     - -0.154 by the round's own report, 0.229 by ``make stage-timing``
   * - Second round as above, then a third in a session of its own (2 threads)
     - 0.262
     - 0.226

The extraction after the second round left the same endpoint, from ``context_ring[443]``, at 0.143
ns, where the repair had estimated its nets on global routes. d95c78b therefore keeps the second
round to sizes and pin swaps (``-skip_buffer_removal -skip_gate_cloning``) and adds a third round,
``flow/eco_setup.tcl``, in a session of its own, which repairs setup once more on the second
round's extraction when a path is under ``ECO_SETUP_MARGIN``. A session that has extracted routes
nothing more (doc/flow.rst), which the third trial's report shows.

r46 is ``make signoff RUN_NAME=r46 SIGNOFF_FLAGS=--record`` in a clean clone at d95c78b whose build
folder is a copy of r45's. Each stage reruns when the content of its inputs or settings changes,
and between the two commits only the ECO stage's scripts did, so synthesis to detailed routing
were kept and the ECO stage, the final stage and GDS ran again. The first round repeated r45's to the
digit (0.067 ns). The second round ran through at 0.266 ns on its estimate and 0.143 ns extracted,
and the third round then sized one cell and swapped one pin (0.262 ns on its estimate, the comb
now worst) and its extraction read 0.226 ns. The ECO stage took 38 minutes, the final stage 1 and
GDS 9. The final database has +0.226 ns at slow in func and bist, from the burst accumulator's
``context_ring[443]`` to ``context_ring[48]``, and hold +0.059 ns at fast. The sign-off command
took 95 minutes, and DRC with the kit's extra rules (863 rules) ended last, 5,596 s after it began,
slowed by the release run beside it. The layout own checks ran beside it, and EM, IR, the views
and the pad current after it.

The release bars ran on r46's build from the end of GDS, in a third clone at d95c78b whose build
folder is a link to r46's. Its ``runs/signoff.csv`` was written first by ``signoff run
signoff/ahlen_vdec.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record``. Then ``signoff run signoff/ahlen_vdec.toml --release`` gave ``SIGNOFF PASS``: 30 checks
passed, ``record`` compared 16 figures within 2%, and nothing is open. Its DRC ran 591 rules, since
the command leaves the kit's extra rules out of a release run of over 10,000 cells. The
fingerprint, ``make release-fingerprint FINGERPRINT_DIR=build/ahlen_vdec
FINGERPRINT=releases/release_1_9.fingerprint``, was written from r46's 6_final.gds and 6_final.def.
The committed ``runs/signoff.csv`` is the one that ``make signoff`` wrote in r46's clone. It equals
the one that the ``--only`` run wrote in the third clone.

Before and after
----------------

.. list-table:: r44 against r46, from report.json of each sign-off and the own checks' logs
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r44
     - r46
     - Change
   * - Power on the workload (mW)
     - 104.77
     - 104.57
     - -0.20
   * - Internal / switching (mW)
     - 63.89 / 40.86
     - 63.63 / 40.92
     - -0.26 / +0.06
   * - Sequential / combinational / clock (mW)
     - 39.55 / 13.04 / 14.26
     - 39.62 / 13.00 / 14.02
     - +0.07 / -0.04 / -0.24
   * - Pads / SRAMs (mW)
     - 28.80 / 9.12
     - 28.81 / 9.12
     - +0.01 / 0
   * - Synthesized cells
     - 57,539
     - 57,611
     - +72
   * - Registers on the scan chains
     - 11,489
     - 11,495
     - +6
   * - Placed cells, standard-cell area (um2)
     - 68,459, 1,297,878
     - 68,455, 1,293,861
     - -4, -4,017
   * - Utilization after the ECO
     - 59.8%
     - 59.7%
     - -0.1
   * - Wire length (um)
     - 3,857,937
     - 3,897,152
     - +39,215
   * - Setup at slow, func (ns)
     - +0.289
     - +0.226
     - -0.063
   * - Hold at slow / typical / fast (ns), worst mode
     - +0.235 / +0.147 / +0.067
     - +0.243 / +0.138 / +0.059
     -
   * - Register arrival spread at slow (ns), own check
     - 0.335
     - 0.247
     - -0.088
   * - SPI read at slow: valid, earliest change (ns)
     - 38.765, 28.295
     - 38.765, 28.294
     - 0, -0.001
   * - IR drop at 1.25x, EM at 1.25x
     - 0.35%, 30.9%
     - 0.35%, 30.4%
     -
   * - Bench, lines / branches, mutants
     - 12 runs (17 items); 99.5% / 98.8%; 93.3% and 90.0%
     - 12 runs (17 items); 99.4% / 98.6%; 93.3% and 90.0%
     -

The six new registers are the resampler's ``clear_pending`` bits. The power falls by 0.20 mW, most
of it in the clock network of a tree that the routed balance built again on a new placement. The
SRAM macros' 9.12 mW comes from the kit's typical model, so the power figures that include it are
estimates. The worst setup path moved from the comb to the burst accumulator, where the ECO rounds
stopped as the Runs section tells. Coverage fell by 0.1 point in lines and 0.2 in branches: the
twelve runs cover 2,445 of 2,459 lines and 762 of 773 branches.

Own checks
----------

Every own check of ``make signoff`` passed on r46's final database:

- scan shift: 8 chains, 11,495 flops, 366 to 1,763 bits, at 20 MHz
- four-state reset on the synthesized and the final netlists (29 control output bits known at all
  674 strobes)
- BIST at seeds 1 to 3, each stuck macro on its own bit, and the planted case
- trunk (59.9 um), layers, and clock routes (worst 134.6 um at global routing, 125.0 um routed)
- spares: 96 groups, 1.90%, farthest register 186.4 um
- loads (50 dummy loads and 1,152 spare cells drive nothing), spread (0.247 ns over 10,573
  registers), chroma, field and pinout
- ``check-soft-reset-clears``: 96 timed D pins, and 32 synchronizer first stages through clear arcs
- ``check-spi-timing``: valid 38.765 / 34.667 / 32.493 ns against 40 ns, earliest change 28.294 /
  24.482 / 22.600 ns against 18 ns, at slow / typical / fast
- EM: worst at 30.4% of the derated limit at 1.25 times the current
- IR: 0.35% at 1.25 times the workload's power (0.28% at the workload), VDD 3.82 mV, VSS 4.18 mV
- the views (10 read-back checks) and the pad current (each rail's six pads within 0.002% of the grid)

Stage timing of the final database (``make stage-timing STAGE_TIMING_STAGES=6_final``, one corner a
session, run on r46's build during its sign-off) is in ``runs/r46_stage_timing.txt``.

The bench cases
---------------

Both cases are parts of ``bist``, since the sign-off command takes twelve runs at most.

- The camera change part now shows the test chart on channels 4 and 5 (960H and 720H NTSC): black,
  eight 75% colour bars, black, a 90% block, a ramp, grey blocks and a 50% part. The changes, 209
  and 200 words after 0H to 1023 and 981 words into the line, put the chart's 90% block and ramp
  under the clamp window. The generator chose them as swaps that stay locked to the picture in the
  model without the level range. In 36 random swaps of the chart in the model without the range
  (5.4 to 6.0 us after 0H, the new camera 15 to 35 us into its line, 960H NTSC and 720H PAL), 2
  stayed locked to the picture. With the range, 30 of 30 relocked, and their first line in place
  started 11.5 to 11.7 lines after the change.
- The hunt relock part holds every channel at blanking, releases it, and lets a camera 1% off,
  with its subcarrier, appear about 1.5 lines before the wrap of the eighth missed line. The
  generator places each camera with the model, so that the channel relocks on its second full H
  sync in the turn of the restart (channels 0, 1 and 3), the turn after (channel 4) or either, by
  the release's turn (channels 2 and 5). It holds the ten or eleven lines after the relock to the
  camera's line timing, each start within 8.7 words.

On the RTL before the change (04b87fc) ``bist`` fails at channel 3 line 13, the line of its grey
camera change, which the level range changes too. With the range removed from the RTL alone, it
fails there as well. With the restart clear of 04b87fc in the RTL alone, it stops at the new
assertion (a sent clear belongs to a hunting channel) at 3.35 ms, in the hunt relock part. With the
range removed from the model, the generator's check of the camera change fails on channel 4 by 198
codes; with the old clear timing in the model, its check of the hunt relock fails on channel 0,
whose first line after the relock starts 161.8 words off the camera's line timing. Only ``bist``'s
expected lines changed; the other runs are written again byte for byte.

Still open
----------

- r46 is not an empty-build run: its stages up to detailed routing came from r45, which ran from
  an empty build folder at 33c30a9 with the same flow inputs.
- One mutant of the lane reset's repair survives: the tag clear while a lane is held. See
  verification, Mutants that no run catches.
- The increment repair's case shows the walk of the increment and a slow recovery. It never shows
  the lasting offset that the defect report describes.
- The case generator's lane reset rule expects a line whose start tag came before the hold and
  still waited for its line-start level, which the line store drops (verification, Generating the
  cases). Every run passes.
- The bench's twelve runs simulate 25.9 ms and took 62 s in r46's sign-off, above the 40 s that the
  command advises.
- The model takes a restart's clear before the second turn after the one that sent it, and the RTL
  at the head load two ring passes later. The RTL's look-ahead sees a skipped rotation as a turn
  without an H sync, the model the next valid turn. They agree unless a rotation is skipped in
  between, which the bench does only in ``formats`` (``afe_clk`` 500 ppm slow), where no hunt
  restarts.
- With the level range removed from the RTL, ``bist`` fails first at channel 3, and the test chart
  channels are not reached in that run; they are shown failing by the generator's own check.
