Run r43: release 1.7 signed off
===============================

Run r43 lays out release 1.7, release 1.6 with the front end's level measurement (7a9817f). After
a clear the front end timed its relock edge against the reset levels, a sync tip of 16 and
blanking of 240 codes, so a camera whose signal reached the AFE at other codes relocked off by the
difference in its slicing level. A cleared context now measures the sync tip and blanking of its
first full H sync and passes on no edge or H sync until it has, so the channel relocks on the
second sync, sliced midway between the camera's own levels. The line store's count of held lines
waits for that first relock, so the grid that hunts meanwhile sends no line. The change adds one
bit to each of the front end's six context registers and a compare in its stage 3.

r43 is signed off. ``make signoff`` gave ``SIGNOFF PASS`` with all five goals: 103.73 mW on the
workload against 112.0 mW, 14.30 mW of clock power against 15.8 mW and setup +0.335 ns at slow
against 0.185 ns. Every own check passed. The release bars passed on its build, and
``releases/release_1_7.fingerprint`` was written from it. Release 1.7 rests on r43.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Run
     - Commit
     - Result
   * - r43
     - 7a9817f
     - GDS, ``SIGNOFF PASS`` (29 checks passed, goals 5 of 5, ``record`` writing 14 figures), every
       own check passed; ``SIGNOFF PASS`` with ``--release`` on its build (30 checks, ``record`` 16 of
       16)

r43 was ``make signoff RUN_NAME=r43 SIGNOFF_FLAGS=--record``, run in a clean clone at 7a9817f with an
empty build folder and ``HOME``, on the Makefile's 13 threads. The flow's stages took 79 minutes
(detailed routing 23, the ECO stages 30, GDS and fill 9). The sign-off command took 94 minutes,
of which DRC with the kit's extra rules (863 rules) took 5,518 s. The layout own checks ran beside
it, and EM, IR, the views and the pad current after it.

The release bars ran on r43's build while its sign-off was in DRC, in a second clone at 7a9817f
whose build folder is a link to r43's. Its ``runs/signoff.csv`` was written first by
``signoff run signoff/ahlen_vdec.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record``. Then ``signoff run signoff/ahlen_vdec.toml --release`` gave ``SIGNOFF PASS``: 30 checks
passed, ``record`` compared 16 figures within 2%, and nothing is open. Its DRC ran 591 rules, since
the command leaves the kit's extra rules out of a release run of over 10,000 cells. The fingerprint,
``make release-fingerprint FINGERPRINT_DIR=build/ahlen_vdec FINGERPRINT=releases/release_1_7.fingerprint``,
was written from r43's 6_final.gds and 6_final.def (59 lines).

The committed ``runs/signoff.csv`` is the one that ``make signoff`` wrote in r43's clone. It equals
the one that the ``--only`` run wrote in the second clone.

The cases at 7a9817f carry stream 0's older length in nine scripts, from earlier passes of the
generator. d748519 writes them as ``make check-cases`` does, and those nine runs pass on the bench
with them. The sign-off's bench ran the cases of 7a9817f.

Before and after
----------------

.. list-table:: r42 against r43, from report.json of each sign-off and the own checks' logs
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r42
     - r43
     - Change
   * - Power on the workload (mW)
     - 107.13
     - 103.73
     - -3.40
   * - Internal / switching (mW)
     - 65.21 / 41.90
     - 63.34 / 40.37
     - -1.87 / -1.53
   * - Sequential / combinational / clock (mW)
     - 40.36 / 13.34 / 14.26
     - 39.25 / 12.83 / 14.30
     - -1.11 / -0.51 / +0.04
   * - Pads / SRAMs (mW)
     - 29.76 / 9.40
     - 28.34 / 9.01
     - -1.42 / -0.39
   * - Synthesized cells
     - 57,668
     - 57,579
     - -89
   * - Registers on the scan chains
     - 11,477
     - 11,483
     - +6
   * - Placed cells, standard-cell area (um2)
     - 68,553, 1,297,260
     - 68,292, 1,295,937
     - -261, -1,323
   * - Utilization after the ECO
     - 59.8%
     - 59.7%
     - -0.1
   * - Wire length (um)
     - 3,856,435
     - 3,912,596
     - +56,161
   * - Setup at slow, func (ns)
     - +0.300
     - +0.335
     - +0.035
   * - Hold at slow / typical / fast (ns), worst mode
     - +0.238 / +0.124 / +0.056
     - +0.245 / +0.146 / +0.070
     -
   * - Register arrival spread at slow (ns)
     - 0.321
     - 0.297
     - -0.024
   * - SPI read at slow: valid, earliest change (ns)
     - 39.035, 28.527
     - 38.674, 28.246
     - -0.361, -0.281
   * - IR drop at 1.25x, EM at 1.25x
     - 0.35%, 28.8%
     - 0.35%, 37.8%
     -
   * - Bench, lines / branches, mutants
     - 12 runs (17 items); 99.4% / 98.6%; 93.3% and 90.0%
     - 12 runs (17 items); 99.4% / 98.6%; 93.3% and 90.0%
     -

Most of the power's fall is in the pads (-1.42 mW) and the registers (-1.11 mW). The workload changed
with this release: since the first line after the power-up lock now comes a line later and the
hunting grid sends no line, its channels send 9 lines in its 0.94 ms where they sent 10 or 11
(expected lines in ``tests/cases/workload``). Less activity over the same time is the likely
cause. We did not measure r43's layout on r42's workload, so the two power figures are not of one
workload. The SRAM macros' 9.01 mW comes from the kit's typical model, so the power figures that
include it are estimates.

The six new registers are the ``measured`` bits. The worst setup path at slow moved from the SPI read
data to ``spi_miso`` in r42 to the chroma mixer's channel register into the chroma filter
(+0.335 ns); the SPI output path now has +0.660 ns.

Own checks
----------

Every own check of ``make signoff`` passed on r43's final database:

- scan shift: 8 chains, 11,483 flops, 366 to 1,761 bits, at 20 MHz
- four-state reset on the synthesized and the final netlists (5,272 registers with a clear)
- BIST at seeds 1 to 3, each stuck macro on its own bit, and the planted case
- trunk (68.7 um), layers, and clock routes (worst 163.4 um at global routing, 152.8 um routed)
- spares: 96 groups, 1.90%, farthest register 186.4 um
- loads (66 dummy loads and 1,152 spare cells drive nothing), spread (0.297 ns over 10,561
  registers), chroma, field and pinout
- ``check-soft-reset-clears``: 96 timed D pins, and 32 synchronizer first stages through clear arcs
- ``check-spi-timing``: valid 38.674 / 34.613 / 32.461 ns against 40 ns, earliest change 28.246 /
  24.450 / 22.579 ns against 18 ns, at slow / typical / fast
- EM: worst at 37.8% of the derated limit at 1.25 times the current
- IR: 0.35% at 1.25 times the workload's power (0.28% at the workload), VDD 4.03 mV, VSS 4.24 mV
- the views (10 read-back checks) and the pad current (each rail's six pads within 1% of the grid)

Stage timing of the final database (``make stage-timing STAGE_TIMING_STAGES=6_final``, one corner a
session, run on r43's build after its sign-off) is in ``runs/r43_stage_timing.txt``.

Still open
----------

- One mutant of the lane reset's repair survives: the tag clear while a lane is held. See
  verification, Mutants that no run catches.
- The increment repair's case shows the walk of the increment and a slow recovery. It never shows
  the lasting offset that the defect report describes.
- The case generator's lane reset rule expects a line whose start tag came before the hold and
  still waited for its line-start level, which the line store drops (verification, Generating the cases).
  Every run passes.
- The bench's twelve runs simulate 22.7 ms and took 59 s in r43's sign-off, above the 40 s that the
  command advises.
