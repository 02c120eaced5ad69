Run r41: release 1.6 with the per-channel comb and low-pass entries
===================================================================

Run r41 lays out release 1.6 again after one power repair. r39 and r40 (record
``r39_decoder_repairs.rst``) carry the decoder repairs and failed only on the power goal, 114.76 mW
against 112.0 mW. In r41 the comb's three histories and the chroma low-pass's delay lines are six
per-channel entries each. Each entry is read by the channel in the stage and written only on that
channel's pairs, through its own clock gate. Before, they were rings that shifted on every
``core_clk`` edge (fa72991, 0c664a9). The values read and written are the rings' values, so the
model, the cases and the twelve bench runs are unchanged, and they pass.

r41 is not signed off. Its sign-off gave ``SIGNOFF FAIL`` on one item, and every goal was met. The
pending list still held the row for the power goal, and the command fails a pending row under which
nothing fails ("nothing fails under the pending row ahlen_vdec:goals: remove the row"). The row was
not taken out of the run's checkout before the sign-off. It is now empty. The command's 28 other
checks passed, and so did the goals' five figures (below). The release bars were not run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Run
     - Commit
     - Result
   * - r41 (first start)
     - fa72991
     - Synthesis stopped in ``check -assert``. Yosys had collected the comb's per-channel arrays
       into memories with six write ports on six gated clocks, which it cannot map. Packed arrays
       give registers (0c664a9).
   * - r41
     - 0c664a9 (flow), 0765e4a (sign-off)
     - GDS and ``SIGNOFF FAIL``. 28 checks passed. ``goals`` failed only on the stale pending row:
       power 107.27 mW against 112.0, clock power 14.39 mW against 15.8, setup +0.236 ns at slow
       against 0.185 ns. Every own check passed.

r41 was ``make signoff RUN_NAME=r41 SIGNOFF_FLAGS=--record``, run in a clean clone at 0c664a9 with an
empty build folder and ``HOME``, on the Makefile's 13 threads. While the flow ran, the clone was
moved to 73b85b3 and then to 0765e4a. Those commits change no stage input. They hold the
specification's RTL freeze row, the core and die of r41, the pad table written from r41's
floorplan, and the earliest-change part of ``check-spi-timing``. The sign-off and the own checks ran
at 0765e4a. The flow took 63 minutes and the sign-off 98 minutes, of which DRC with the extra rules
took 5,716 s. The command wrote ``runs/signoff.csv`` in the clone. It is not committed, since the run
did not pass.

Before and after
----------------

.. list-table:: r40 (release 1.6 with the rings) against r41, from report.json of each sign-off
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r40
     - r41
     - Change
   * - Power on the workload (mW)
     - 114.76
     - 107.27
     - -7.49
   * - Internal / switching (mW)
     - 72.11 / 42.64
     - 65.31 / 41.93
     - -6.80 / -0.71
   * - Sequential / combinational / clock (mW)
     - 47.70 / 12.36 / 15.54
     - 40.34 / 13.38 / 14.39
     - -7.36 / +1.02 / -1.15
   * - Synthesized cells
     - 56,072
     - 57,542
     - +1,470
   * - Registers on the scan chains
     - 11,465
     - 11,471
     - +6
   * - Placed cells, standard-cell area (um2)
     - 66,321, 1,268,681
     - 68,485, 1,297,543
     - +2,164, +28,862
   * - Core rows, die (um)
     - 623, 2,847 x 3,096
     - 626, 2,847 x 3,108
     - +3 rows
   * - Utilization after the ECO
     - 59.5%
     - 59.8%
     - +0.3
   * - Setup at slow, func (ns)
     - +0.381
     - +0.236
     - -0.145
   * - Hold at slow / typical / fast (ns), worst mode
     - +0.242 / +0.135 / +0.070
     - +0.206 / +0.131 / +0.074
     -
   * - Register arrival spread at slow (ns)
     - 0.320
     - 0.279
     - -0.041
   * - Port register skew (ns), clock slew at typical (ps)
     - 0.435, 117.9
     - 0.370, 122.5
     -
   * - IR drop at 1.25x, EM at 1.25x
     - 0.37%, 33.9%
     - 0.36%, 34.1%
     -
   * - Bench, lines / branches, mutants
     - 12 runs; 99.4% / 98.6%; 93.3% and 90.0%
     - 12 runs (17 items); 99.4% / 98.6%; 93.3% and 90.0%
     -

The r40 column for the power groups and the cell counts is r39's. r40 repeated only the stages from
the ECO onward on r39's build, and its power was equal to r39's.

Power
-----

In r40's instance powers, the comb's three rings took 5.02 mW (792 registers) and the low-pass's
delay-line ring took 6.14 mW (942 registers). That is 6.2 to 6.8 uW a register, since every register
was clocked and reloaded on every edge. Registers behind a clock gate that is open one turn in six
took 1.2 to 1.9 uW in the same run. Sequential power fell by 7.36 mW and clock power by 1.15 mW. The
six-way read selects added 1,470 synthesized cells and 1.02 mW of combinational power. The total,
107.27 mW, is 4.73 mW under the goal. The SRAM macros' 9.40 mW comes from the kit's typical model,
so figures that include it are estimates.

Own checks
----------

Every own check of ``make signoff`` passed on r41's final database:

- scan shift: 8 chains, 11,471 flops, 366 to 1,759 bits
- four-state reset on the synthesized and the final netlists
- BIST at seeds 1 to 3, with the planted case
- trunk, layers and clock routes (125.8 um routed)
- spares: 96 groups, 1.89%
- loads, spread (0.279 ns over 10,549 registers), chroma, field and pinout
- ``check-soft-reset-clears``: 96 timed D pins, and 32 synchronizer first stages through clear arcs
- EM: 34.1% at 1.25 times the current
- IR: 0.36% at 1.25 times the power
- the views and the pad current

``check-spi-timing`` now holds both of the interface's SPI read figures:

.. list-table:: ``check-spi-timing`` on r41's final database, extracted in each session, ns
   :header-rows: 1

   * - Corner
     - Valid, at most 40
     - Earliest change, at least 18
   * - slow
     - 38.774
     - 28.300
   * - typical
     - 34.671
     - 24.484
   * - fast
     - 32.495
     - 22.601

Still open
----------

- A ``make signoff`` that passes, with the pending list empty. Then the release bars
  (``signoff run signoff/ahlen_vdec.toml --release``), the fingerprint and ``runs/signoff.csv``
  from that run.
- One mutant of the lane reset's repair survives: the tag clear while a lane is held. See
  verification, Mutants that no run catches.
- The increment repair's case shows the walk of the increment and a slow recovery. It never shows
  the lasting offset that the defect report describes.
- The bench's twelve runs took 55 s in r41's sign-off, above the 40 s that the command advises.
