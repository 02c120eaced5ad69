Run r44: release 1.8 signed off
===============================

Run r44 lays out release 1.8, release 1.7 with the hunt restart that measures the camera again
(a4957f4). The clamp took its blanking level in turns 62 to 77 after an H sync from whatever the
input showed then, and the window that corrects the level opens only after an H sync. A camera
changed just after an H sync, with the new camera's picture under the window, put that picture
into the level (536 codes for a 60% grey picture). The slicing level then lay above the camera's
blanking, every sync pulse ran on into the picture and was classed broad, and the channel hunted
for good. Now every eighth line of a hunt restarts it and clears the channel's front end context as
a channel clear does, so the camera is measured again on the next full-width H sync and the loop
relocks on the one after, about ten lines after the change. The change adds a six-bit pulse from
the resampler to the front end and a term in the front end's head load.

The layout also runs on the workload of the specification again. Since release 1.7 its channels
sent nine lines. The workload now runs one NTSC line longer (1,001 us where it was 938 us), and
every channel sends ten lines (28b03a6), so r44's power, IR drop and EM are measured on ten lines
of six 960H channels.

r44 is signed off. ``make signoff`` gave ``SIGNOFF PASS`` with all five goals: 104.77 mW on the
workload against 112.0 mW, 14.26 mW of clock power against 15.8 mW and setup +0.289 ns at slow
against 0.185 ns. Every own check passed. The release bars passed on its build, and
``releases/release_1_8.fingerprint`` was written from it. Release 1.8 rests on r44.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Run
     - Commit
     - Result
   * - r44, flow to GDS
     - 28b03a6
     - Final database with setup +0.180 ns at slow, under the 0.185 ns goal; not signed off
   * - r44
     - 031651b
     - ECO stages again with a setup margin of 0.25 ns, GDS, ``SIGNOFF PASS`` (29 checks
       passed, goals 5 of 5, ``record`` writing 14 figures), every own check passed; ``SIGNOFF
       PASS`` with ``--release`` on its build (30 checks, ``record`` 16 of 16)

The flow ran first as ``make gds reports`` in a clean clone at 28b03a6 (the RTL of a4957f4 and the
longer workload) with an empty build folder and ``HOME``, on the Makefile's 13 threads, in 64
minutes (detailed routing 16, the ECO stages 30, GDS and fill 9). Its final database had setup
+0.180 ns at slow, from the comb's ``one_select[4]`` to ``two_mismatch[0][2]``. The ECO's second
round had repaired that path by two pin swaps to 0.215 ns on its own timing, and the final
extraction read 35 ps less. 031651b raises the routed ECO's setup margin from 0.2 to 0.25 ns.

r44 is then ``make signoff RUN_NAME=r44 SIGNOFF_FLAGS=--record`` in a clean clone at 031651b whose
build folder is the same. Each stage reruns when the content of its inputs or settings changes, and
between the two commits only the ECO's settings did, so the stages up to detailed routing were
kept and the ECO stages, the final stage and GDS ran again (33 minutes). The ECO's first round now
ends at +0.291 ns, and the final database has +0.289 ns. The sign-off command took 76
minutes, and DRC with the kit's extra rules (863 rules) ended last, 4,518 s after it began. The layout own checks ran
beside it, and EM, IR, the views and the pad current after it.

The release bars ran on r44's build while its sign-off was in DRC, in a third clone at 031651b
whose build folder is a link to r44's. Its ``runs/signoff.csv`` was written first by
``signoff run signoff/ahlen_vdec.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record``. Then ``signoff run signoff/ahlen_vdec.toml --release`` gave ``SIGNOFF PASS``: 30
checks passed, ``record`` compared 16 figures within 2%, and nothing is open. Its DRC ran 591
rules, since the command leaves the kit's extra rules out of a release run of over 10,000 cells.
The fingerprint, ``make release-fingerprint FINGERPRINT_DIR=build/ahlen_vdec
FINGERPRINT=releases/release_1_8.fingerprint``, was written from r44's 6_final.gds and 6_final.def.

The committed ``runs/signoff.csv`` is the one that ``make signoff`` wrote in r44's clone. It equals
the one that the ``--only`` run wrote in the third clone.

Before and after
----------------

.. list-table:: r43 against r44, from report.json of each sign-off and the own checks' logs
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r43
     - r44
     - Change
   * - Power on the workload (mW)
     - 103.73 (nine lines)
     - 104.77 (ten lines)
     - +1.04
   * - Internal / switching (mW)
     - 63.34 / 40.37
     - 63.89 / 40.86
     - +0.55 / +0.49
   * - Sequential / combinational / clock (mW)
     - 39.25 / 12.83 / 14.30
     - 39.55 / 13.04 / 14.26
     - +0.30 / +0.21 / -0.04
   * - Pads / SRAMs (mW)
     - 28.34 / 9.01
     - 28.80 / 9.12
     - +0.46 / +0.11
   * - Synthesized cells
     - 57,579
     - 57,539
     - -40
   * - Registers on the scan chains
     - 11,483
     - 11,489
     - +6
   * - Placed cells, standard-cell area (um2)
     - 68,292, 1,295,937
     - 68,459, 1,297,878
     - +167, +1,941
   * - Utilization after the ECO
     - 59.7%
     - 59.8%
     - +0.1
   * - Wire length (um)
     - 3,912,596
     - 3,857,937
     - -54,659
   * - Setup at slow, func (ns)
     - +0.335
     - +0.289
     - -0.046
   * - Hold at slow / typical / fast (ns), worst mode
     - +0.245 / +0.146 / +0.070
     - +0.235 / +0.147 / +0.067
     -
   * - Register arrival spread at slow (ns)
     - 0.297
     - 0.335
     - +0.038
   * - SPI read at slow: valid, earliest change (ns)
     - 38.674, 28.246
     - 38.765, 28.295
     - +0.091, +0.049
   * - IR drop at 1.25x, EM at 1.25x
     - 0.35%, 37.8%
     - 0.35%, 30.9%
     -
   * - Bench, lines / branches, mutants
     - 12 runs (17 items); 99.4% / 98.6%; 93.3% and 90.0%
     - 12 runs (17 items); 99.5% / 98.8%; 93.3% and 90.0%
     -

The power rises by 1.04 mW because the workload is one line longer and every channel sends ten lines
where it sent nine. The two figures are therefore not of one workload either; r44's is the one that
the specification asks for. The SRAM macros' 9.12 mW comes from the kit's typical model, so the
power figures that include it are estimates.

The six new registers are the resampler's ``hunt_restart`` bits. The worst setup path at slow is
now in the comb (``one_select[4]`` to ``two_mismatch[0][2]``, +0.289 ns); the chroma mixer's path
that was worst in r43 is not among the ten worst. The spread grew from 0.297 to 0.335 ns with a
tree that the routed balance built again on a new placement, within the 0.55 ns bound.

Own checks
----------

Every own check of ``make signoff`` passed on r44's final database:

- scan shift: 8 chains, 11,489 flops, 366 to 1,762 bits, at 20 MHz
- four-state reset on the synthesized and the final netlists (29 control output bits known at all
  674 strobes)
- BIST at seeds 1 to 3, each stuck macro on its own bit, and the planted case
- trunk (59.9 um), layers, and clock routes (worst 32.0 um at global routing, 26.0 um routed)
- spares: 96 groups, 1.89%, farthest register 186.4 um
- loads (60 dummy loads and 1,152 spare cells drive nothing), spread (0.335 ns over 10,567
  registers), chroma, field and pinout
- ``check-soft-reset-clears``: 96 timed D pins, and 32 synchronizer first stages through clear arcs
- ``check-spi-timing``: valid 38.765 / 34.666 / 32.493 ns against 40 ns, earliest change 28.295 /
  24.482 / 22.599 ns against 18 ns, at slow / typical / fast
- EM: worst at 30.9% of the derated limit at 1.25 times the current
- IR: 0.35% at 1.25 times the workload's power (0.28% at the workload), VDD 3.88 mV, VSS 4.21 mV
- the views (10 read-back checks) and the pad current (each rail's six pads within 1% of the grid)

Stage timing of the final database (``make stage-timing STAGE_TIMING_STAGES=6_final``, one corner a
session, run on r44's build after its sign-off) is in ``runs/r44_stage_timing.txt``.

The bench case
--------------

The camera change is a part of ``bist``, since the sign-off command takes twelve runs at most. After
BIST every channel's camera gives way to a grey camera of its format on the same timing (60% with a
20% and a 75% part, no colour), and seven lines later each is replaced 5.4 to 6.0 us after 0H by the
same camera 15 to 35 us into its line. On the RTL before the change (51e6265) ``bist`` fails: channel
4's line 22, the first compared after its settle, arrives with another CRC. With the change it
passes. In the model the hunt restarts 8.9 lines after the change and the channels relock 10.5 to
10.8 lines after it. The case generator holds the lines after the settle to the grey lines before the
change within 3 to 5 codes; with the model's change reverted that check fails by 150 codes.

Still open
----------

- One mutant of the lane reset's repair survives: the tag clear while a lane is held. See
  verification, Mutants that no run catches.
- The increment repair's case shows the walk of the increment and a slow recovery. It never shows
  the lasting offset that the defect report describes.
- The case generator's lane reset rule expects a line whose start tag came before the hold and
  still waited for its line-start level, which the line store drops (verification, Generating the
  cases). Every run passes.
- The bench's twelve runs simulate 24.6 ms and took 47 s in r44's sign-off, above the 40 s that the
  command advises.
- The model applies a hunt restart two turns after the wrap, and the RTL at the head load two ring
  passes later. They agree unless a rotation is skipped in between, which the bench does only in
  ``formats`` (``afe_clk`` 500 ppm slow), where no hunt restarts.
- In the camera change part, F and V of the lines after the relock follow a vertical sync found
  while the channel hunted. They are held to the model, not to BT.656.
