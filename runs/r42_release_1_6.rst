Run r42: release 1.6 signed off
===============================

Run r42 lays out release 1.6 with the front end's restart repair on top of the decoder repairs and
the per-channel comb and low-pass entries of r41 (record ``r41_release_1_6.rst``). A cleared or
paused front end context now loads its sync low-pass with the first sample of its first valid turn
(3eae4cb), where it started at the sync tip before and was still rising towards blanking when an H
sync came within about 1.1 us of the release. That change adds one bit to each of the front end's
six context registers and a multiplexer before its first low-pass stage.

r42 is signed off. ``make signoff`` gave ``SIGNOFF PASS`` with all five goals: 107.13 mW on the
workload against 112.0 mW, 14.26 mW of clock power against 15.8 mW and setup +0.300 ns at slow
against 0.185 ns. Every own check passed. The release bars passed on its build, and
``releases/release_1_6.fingerprint`` was written from it. Release 1.6 rests on r42.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Run
     - Commit
     - Result
   * - r42
     - 3eae4cb
     - GDS, ``SIGNOFF PASS`` (29 checks passed, goals 5 of 5, ``record`` writing 14 figures), every
       own check passed; ``SIGNOFF PASS`` with ``--release`` on its build (30 checks, ``record`` 16 of
       16)

r42 was ``make signoff RUN_NAME=r42 SIGNOFF_FLAGS=--record``, run in a clean clone at 3eae4cb with an
empty build folder and ``HOME``, on the Makefile's 13 threads. The flow's stages took 73 minutes
(detailed routing 22, the two ECO rounds 24, GDS and fill 12). The sign-off command took 92 minutes, of which DRC with the kit's extra rules (863 rules)
took 5,495 s. The layout own checks ran beside it, and EM, IR, the views and the pad current after it.

The release bars ran on r42's build while its sign-off was in DRC, in a second clone at 3eae4cb whose
build folder is a link to r42's. Its ``runs/signoff.csv`` was written first by
``signoff run signoff/ahlen_vdec.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record``, which measures the fourteen recorded figures. Then ``signoff run signoff/ahlen_vdec.toml --release`` gave ``SIGNOFF PASS``: 30 checks passed,
``record`` compared 16 figures within 2%, and nothing is open. Its DRC ran 591 rules: the command
leaves the kit's extra rules out of a release run of over 10,000 cells (its note), and ``make
signoff``'s run above had them. The fingerprint, ``make release-fingerprint
FINGERPRINT_DIR=build/ahlen_vdec FINGERPRINT=releases/release_1_6.fingerprint``, was written from r42's
6_final.gds and 6_final.def (59 lines).

The committed ``runs/signoff.csv`` is the one that ``make signoff`` wrote in r42's clone.
It equals the one that the ``--only`` run wrote in the second clone, figure for figure.

Before and after
----------------

.. list-table:: r41 against r42, from report.json of each sign-off and the own checks' logs
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r41
     - r42
     - Change
   * - Power on the workload (mW)
     - 107.27
     - 107.13
     - -0.14
   * - Internal / switching (mW)
     - 65.31 / 41.93
     - 65.21 / 41.90
     - -0.10 / -0.03
   * - Sequential / combinational / clock (mW)
     - 40.34 / 13.38 / 14.39
     - 40.36 / 13.34 / 14.26
     - +0.02 / -0.04 / -0.13
   * - Synthesized cells
     - 57,542
     - 57,668
     - +126
   * - Registers on the scan chains
     - 11,471
     - 11,477
     - +6
   * - Placed cells, standard-cell area (um2)
     - 68,485, 1,297,543
     - 68,553, 1,297,260
     - +68, -283
   * - Utilization after the ECO
     - 59.8%
     - 59.8%
     - 0
   * - Wire length (um)
     - 3,878,842
     - 3,856,435
     - -22,407
   * - Setup at slow, func (ns)
     - +0.236
     - +0.300
     - +0.064
   * - Hold at slow / typical / fast (ns), worst mode
     - +0.206 / +0.131 / +0.074
     - +0.238 / +0.124 / +0.056
     -
   * - Register arrival spread at slow (ns)
     - 0.279
     - 0.321
     - +0.042
   * - SPI read at slow: valid, earliest change (ns)
     - 38.774, 28.300
     - 39.035, 28.527
     - +0.261, +0.227
   * - IR drop at 1.25x, EM at 1.25x
     - 0.36%, 34.1%
     - 0.35%, 28.8%
     -
   * - Bench, lines / branches, mutants
     - 12 runs; 99.4% / 98.6%; 93.3% and 90.0%
     - 12 runs (17 items); 99.4% / 98.6%; 93.3% and 90.0%
     -

The SRAM macros' 9.40 mW comes from the kit's typical model, so the power figures that include it
are estimates.

Own checks
----------

Every own check of ``make signoff`` passed on r42's final database:

- scan shift: 8 chains, 11,477 flops, 366 to 1,760 bits, at 20 MHz
- four-state reset on the synthesized and the final netlists (5,272 registers with a clear)
- BIST at seeds 1 to 3, each stuck macro on its own bit, and the planted case
- trunk (59.9 um), layers, and clock routes (worst 105.8 um at global routing, 79.9 um routed)
- spares: 96 groups, 1.89%, farthest register 186.4 um
- loads (54 dummy loads and 1,152 spare cells drive nothing), spread (0.321 ns over 10,555
  registers), chroma, field and pinout
- ``check-soft-reset-clears``: 96 timed D pins, and 32 synchronizer first stages through clear arcs
- ``check-spi-timing``: valid 39.035 / 34.828 / 32.595 ns against 40 ns, earliest change 28.527 /
  24.614 / 22.682 ns against 18 ns, at slow / typical / fast
- EM: worst at 28.8% of the derated limit at 1.25 times the current
- IR: 0.35% at 1.25 times the workload's power (0.28% at the workload), VDD 3.90 mV, VSS 4.25 mV
- the views (10 read-back checks) and the pad current (each rail's six pads within 1% of the grid)

Stage timing of the final database (``make stage-timing STAGE_TIMING_STAGES=6_final``, one corner a
session, run on r42's build after its sign-off) is in ``runs/r42_stage_timing.txt``. The worst setup
path at slow is the SPI read data's launch to ``spi_miso`` (+0.300 ns); between ``core_clk``
registers the least is +0.377 ns, in the comb. Hold at fast is +0.056 ns, from channel 1's line
store to its output FIFO.

Still open
----------

- The relock edge after a reset is timed against the reset levels (sync tip 16, blanking 240
  codes), so a camera whose signal reaches the AFE at other codes relocks off by the difference in
  its slicing level, and the first check trims the step by eight times that error. Measuring the
  camera's levels on its first full H sync before the relock moves the relock to the second sync,
  and the hunting grid then runs long enough to send a line before it; that was tried on the model
  and the RTL and not kept. The integration notes list the limit.
- One mutant of the lane reset's repair survives: the tag clear while a lane is held. See
  verification, Mutants that no run catches.
- The increment repair's case shows the walk of the increment and a slow recovery. It never shows
  the lasting offset that the defect report describes.
- The bench's twelve runs took 50 s in r42's sign-off, above the 40 s that the command advises.
  ``resets_local`` is 2.91 ms now, with the relock part.
